# Flat timing of the hierarchy

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set summary [open $::env(FLAT_SUMMARY) w]
set start [clock seconds]
proc note {line} {
  puts $::summary $line
  flush $::summary
  puts "$line ([expr {[clock seconds] - $::start}] s)"
}
note "Session $mode $corner"

# Read the libraries of one corner
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# Link the netlists
# A cell that no netlist or library defines stops the session, where the
# link would otherwise leave an empty box that is never timed.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
  error "flat_timing: $::env(FLAT_TOP) does not link from the netlists and libraries"
}
set blocks {}
if {$::env(FLAT_BLOCK) ne ""} {
  set blocks [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *]
  if {![llength $blocks]} {
    error "flat_timing: no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
  }
}
set block_names [lmap block $blocks {get_full_name $block}]
note "Linked $::env(FLAT_TOP) with [llength $blocks] partitions: $block_names"

# Read the parasitics of each level
# Every copy of the partition takes the partition's own file under its
# instance path. The files are read before the constraints, so that the
# port budgets count from the registers' arrival with wires.
read_spef $::env(FLAT_SPEF)
foreach name $block_names {
  read_spef -path $name $::env(FLAT_BLOCK_SPEF)
}

# Read the top's constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Apply the partition's constraints in each copy
# The partition's own SDC holds the case analysis of its clock mux and the
# bounds of its crossings, which the top's SDC leaves out. Each copy sources
# it under current_instance with the commands on ports and clocks dropped,
# because the top's SDC sets clocks, derates, uncertainty and the partition
# pins' budgets. A clock that the partition's SDC names is mapped to the top
# clock that reaches the copy's pin of the same name. Path exceptions are
# held back until the copy's SDC has ended, because each one would have the
# timer trace every clock again at the SDC's next query of a pin's clocks.
set port_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_timing_derate set_input_delay set_output_delay set_driving_cell set_load}
set path_commands {set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing}
set wrapped [concat $port_commands $path_commands get_ports all_inputs all_outputs get_clocks]

proc pin_clocks {pin_path} {
  set clocks {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $pin_path] -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  lsort -unique $clocks
}

proc block_port {args} {
  set patterns [lindex [lsearch -all -inline -not -glob $args -*] end]
  lmap pattern $patterns {string cat port: $pattern}
}

proc block_clock {args} {
  set options [lsearch -all -inline -glob $args -*]
  set patterns [lindex [lsearch -all -inline -not -glob $args -*] end]
  set names [lmap pattern $patterns {
    expr {[dict exists $::clock_map $pattern] ? [dict get $::clock_map $pattern] : $pattern}
  }]
  ::flat_get_clocks {*}$options $names
}

proc block_create_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set found {}
  foreach port [lindex $args end] {
    lappend found {*}[pin_clocks [string range $port 5 end]]
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "flat_timing: clock $name of the partition meets top clocks {$found} at $::current_block"
  }
  dict set ::clock_map $name [lindex $found 0]
}

proc block_path_command {command args} {
  set from [lsearch -exact $args -from]
  if {$command in {set_false_path set_max_delay} && $from >= 0
      && [llength [lsearch -all -inline -glob $args *port:*]] == 1
      && [string match port:* [lindex $args [expr {$from + 1}] 0]]} {
    lappend ::block_port_exceptions [list $command $args]
  } elseif {[string match *port:* $args]} {
    incr ::block_dropped
  } elseif {$command in {set_case_analysis set_disable_timing}} {
    ::flat_$command {*}$args
  } else {
    lappend ::block_exceptions [list ::flat_$command {*}$args]
  }
}

proc source_block_sdc {block sdc} {
  set ::clock_map {}
  set ::block_exceptions {}
  set ::block_port_exceptions {}
  set ::block_dropped 0
  foreach command $::wrapped {
    rename ::$command ::flat_$command
  }
  foreach command $::port_commands {
    proc ::$command {args} {incr ::block_dropped}
  }
  proc ::create_clock {args} {
    incr ::block_dropped
    block_create_clock {*}$args
  }
  foreach command $::path_commands {
    interp alias {} ::$command {} block_path_command $command
  }
  interp alias {} ::get_ports {} block_port
  proc ::all_inputs {args} {return port:*}
  proc ::all_outputs {args} {return port:*}
  interp alias {} ::get_clocks {} block_clock

  # The port budgets of the copy are dropped, so at_mean_arrival need not
  # measure its registers.
  set ::clock_tree_built 0
  set ::current_block $block
  current_instance $block
  set result [catch {uplevel #0 [list source $sdc]} message options]
  foreach exception $::block_exceptions {
    if {!$result} {
      set result [catch {{*}$exception} message options]
    }
  }
  current_instance
  set ::clock_tree_built 1

  foreach command $::wrapped {
    rename ::$command {}
    rename ::flat_$command ::$command
  }

  # Apply the bounds and hold waivers from the partition's inputs
  # Through the copy's pins they reach the flat paths from the top, which
  # the top's own exceptions to those pins do not, because a flat path only
  # passes through them.
  foreach exception $::block_port_exceptions {
    if {$result} {
      break
    }
    lassign $exception command arguments
    set from [lsearch -exact $arguments -from]
    set pins [get_pins [lmap port [lindex $arguments [expr {$from + 1}]] {
      string cat $block/ [string range $port 5 end]
    }]]
    set result [catch {$command {*}[lreplace $arguments $from [expr {$from + 1}] -through $pins]} message options]
  }
  if {$result} {
    return -options $options $message
  }
  note [format "Partition constraints %s: %d exceptions, %d from its inputs, %d commands dropped, clocks %s" $block \
    [llength $::block_exceptions] [llength $::block_port_exceptions] $::block_dropped \
    [join [lmap {name clock} $::clock_map {string cat $name=$clock}] " "]]
}

foreach name $block_names {
  source_block_sdc $name $::env(FLAT_BLOCK_SDC)
}

# Check the constraints and the parasitics
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $text
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    note "Check setup: $warning"
  }
}
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "flat_timing: report_parasitic_annotation printed '$text'"
}
note "Parasitics: $unannotated unannotated drivers, $partial partially unannotated"

# Report slack, then the worst paths of each group
note [format "Timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
set paths [open $::env(FLAT_PATHS) w]
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
}
puts $paths $text
with_output_to_variable text {
  report_checks -path_delay min -group_path_count 5 -digits 1
}
puts $paths $text
close $paths

# Report the partitions' clock pins
# Each clock that reaches a partition's core_clk or scan_clk pin is given at
# the pin's earliest load inside the partition, in every mode, so that the
# top's trunks can be compared with the partition's own balance (in shift
# the scan clock reaches both pins).
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}
foreach name $block_names {
  foreach pin_name {core_clk scan_clk} {
    set pin_path $name/$pin_name
    set loads [get_pins -quiet -of_objects [get_nets -quiet $pin_path] -filter "direction == input"]
    foreach clock [pin_clocks $pin_path] {
      set times {}
      foreach pin $loads {
        set arrival [clock_arrival $pin $clock]
        if {$arrival ne ""} {
          lappend times $arrival
        }
      }
      if {[llength $times]} {
        note [format "Pin %s %s %s: %.1f ps" $pin_path $clock $corner [tcl::mathfunc::min {*}$times]]
      }
    }
  }
}

# Measure the clock trees
# Each register's clock arrives midway between its early and late arrival.
# A port clock counts from the partition's pin, where it arrives at the
# pin's first loads inside the partition. Macros, named in FLAT_MACROS
# because the session reads no LEF, are no sinks. Neither are the registers
# that are clocked ahead of the tree on purpose: those of FLAT_DIVIDER_REGISTERS
# or with a clock on their output, for every clock, and those of
# FLAT_LEG_REGISTERS, which sit on the raw leg clocks ahead of the port clock
# mux, for the port clocks.
if {$::env(FLAT_CLOCKS) ne "1"} {
  note "End of session"
  close $summary
  exit
}

# Find where each port clock enters its level
set groups [expr {[llength $block_names] ? $block_names : [list $::env(FLAT_TOP)]}]
set references {}
foreach group $groups {
  foreach pin_name $::env(FLAT_CLOCK_PINS) {
    set pin_path [expr {[llength $block_names] ? "$group/$pin_name" : $pin_name}]
    foreach clock [pin_clocks $pin_path] {
      set times {}
      foreach pin [get_pins -of_objects [get_nets $pin_path] -filter "direction == input"] {
        set arrival [clock_arrival $pin $clock]
        if {$arrival ne ""} {
          lappend times $arrival
        }
      }
      if {[llength $times]} {
        dict set references $group $clock [list $pin_path [tcl::mathfunc::min {*}$times]]
      }
    }
  }
}

proc range_text {times offset} {
  if {![llength $times]} {
    return 0
  }
  format "%d at %.1f/%.1f" [llength $times] [expr {[tcl::mathfunc::min {*}$times] - $offset}] \
    [expr {[tcl::mathfunc::max {*}$times] - $offset}]
}

# Sort the clock pins by level and kind
proc group_of {name} {
  foreach block $::block_names {
    if {[string first $block/ $name] == 0} {
      return [list $block [string range $name [string length $block/] end]]
    }
  }
  list $::env(FLAT_TOP) $name
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks {}
  set leg {}
  set dividers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    lassign [group_of [get_full_name $cell]] group local
    set arrival [clock_arrival $pin $clock_name]
    if {$arrival eq ""} continue
    if {[get_property $cell ref_name] in $::env(FLAT_MACROS)} {
      dict lappend macros $group $arrival
    } elseif {[string match $::env(FLAT_DIVIDER_REGISTERS) $local]
              || 1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      dict lappend dividers $group $arrival
    } elseif {[dict exists $references $group $clock_name] && [string match $::env(FLAT_LEG_REGISTERS) $local]} {
      dict lappend leg $group $arrival
    } else {
      dict lappend sinks $group [list $arrival [get_full_name $cell]]
    }
  }

  # Report each clock in each level
  foreach group [lsort -unique [concat [dict keys $sinks] [dict keys $leg] [dict keys $dividers] [dict keys $macros]]] {
    set from source
    set offset 0.0
    if {[dict exists $references $group $clock_name]} {
      lassign [dict get $references $group $clock_name] from offset
    }
    set others [lmap kind {leg dividers macros} {
      range_text [expr {[dict exists [set $kind] $group] ? [dict get [set $kind] $group] : {}}] $offset
    }]
    set head [format "Clock %s %s %s: from %s at %.1f ps" $clock_name $group $corner $from $offset]
    if {![dict exists $sinks $group]} {
      note [format "%s, registers 0, leg %s, dividers %s, macros %s" $head {*}$others]
      continue
    }
    set items [lsort -real -index 0 [dict get $sinks $group]]
    set times [lmap item $items {expr {[lindex $item 0] - $offset}}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note [format "%s, registers %d, mean %.1f, min %.1f, max %.1f, spread %.1f, leg %s, dividers %s, macros %s, first %s, last %s" \
      $head [llength $times] $mean [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] \
      {*}$others [lindex $items 0 1] [lindex $items end 1]]
  }
}
note "End of session"
close $summary
