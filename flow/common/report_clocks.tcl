# Clock tree report

# Read the stage at every corner
define_corners {*}$::env(LEVEL_CORNERS)
foreach corner $::env(LEVEL_CORNERS) {
  foreach library $::env(LEVEL_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LEVEL_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the wires as the stage has them
if {$::env(LEVEL_STAGE) in {routed eco final}} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(LEVEL_SPEF)
  read_spef $::env(LEVEL_SPEF)
} else {
  estimate_parasitics -placement
}
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "layout"}]

# Collect the registers on port paths
set port_registers [dict create]
set data_inputs {}
foreach port [all_inputs] {
  if {![string match *clk [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if {![get_property $pin is_port] && ![get_property $pin is_register_clock]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

# Measure the clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Report the insertion delay and spread of each clock
set farthest [dict create]
puts [format "Clock trees of stage %s in mode %s" $::env(LEVEL_STAGE) $mode]
puts [format "%-12s %-7s %6s %8s %8s %8s %8s %8s %8s %s" Clock Corner Sinks Mean Min Max Spread Tree Ports Macros]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  foreach corner $::env(LEVEL_CORNERS) {
    set registers {}
    set port_offsets {}
    set macros {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $name $corner]
      if {$arrival eq ""} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $arrival
      } else {
        lappend registers [list $arrival [get_full_name [$pin instance]]]
      }
    }
    if {![llength $registers]} continue
    set times [lmap item $registers {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set tree {}
    foreach time $times {
      if {$time >= $mean / 2} {
        lappend tree $time
      }
    }
    set port_offset 0.0
    set port_worst ""
    foreach item $registers {
      lassign $item arrival inst_name
      if {[dict exists $port_registers $inst_name] && abs($arrival - $mean) > $port_offset} {
        set port_offset [expr {abs($arrival - $mean)}]
        set port_worst $inst_name
      }
    }
    if {$port_worst ne ""} {
      dict set farthest $name $port_worst
    }
    set macro_text [join [lmap time $macros {format %.1f $time}] /]
    puts [format "%-12s %-7s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %s" $name $corner [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
      [expr {[tcl::mathfunc::max {*}$tree] - [tcl::mathfunc::min {*}$tree]}] $port_offset \
      [expr {$macro_text eq "" ? "-" : $macro_text}]]
  }
}
puts "Tree: the spread without registers clocked ahead of the tree, under half the mean, such as a leg's own synchronizers"
puts "Ports: the largest distance of a register on a port path from the mean"
dict for {name inst_name} $farthest {
  puts "Farthest port register of $name: $inst_name"
}

# Find the slowest edge at a clock pin, over all corners
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "Clock pin slew: %.1f ps at %s" $worst $worst_pin]

# Report the skew between registers that share paths
report_clock_skew -digits 1
