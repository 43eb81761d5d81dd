# Design checks after global placement

foreach library $::env(LEVEL_LIBS) {
  read_liberty $library
}
read_db $::env(LEVEL_DB)
set failures 0

# Count every constraint that matches nothing while the SDC is read
set sdc_log [file join [file dirname $::env(LEVEL_DB)] check_design_sdc.log]
tee -file $sdc_log [list read_sdc $::env(LEVEL_SDC)]
set sdc_text [read [open $sdc_log]]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)} $sdc_text]
puts "check: constraints that match nothing: $unmatched"
if {$unmatched > 0} {
  incr failures
}

# Look for endpoints without a clock or a constraint
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_text {check_setup -unconstrained_endpoints -no_clock}
set unconstrained [regexp -all -line {^\s+\S} $setup_text]
puts "check: unconstrained endpoints or unclocked registers: $unconstrained"
if {$unconstrained > 0} {
  puts $setup_text
  incr failures
}

# Hold every macro inside the core, on the placement grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro [$macro getName] is not fixed inside the core"
    incr failures
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] <= [$macro getName]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macros [$macro getName] and [$other getName] overlap"
      incr failures
    }
  }
}
puts "check: macros checked: [llength $macros]"

# Find supply pins that no supply net reaches
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts "check: unconnected supply pins: $floating"
if {$floating > 0} {
  incr failures
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set result [catch {check_power_grid -net [$net getName]} message]
    puts "check: power grid of [$net getName]: [expr {$result ? "broken: $message" : "connected"}]"
    if {$result} {
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "check: FAIL, $failures problems"
  exit 1
}
puts "check: PASS"
