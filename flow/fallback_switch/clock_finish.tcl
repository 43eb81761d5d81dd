# Clock tree finish of the top

source [file join [file dirname [info script]] .. common clock_tools.tcl]

# Hang the memories on the register tree
# They were taken off the mux's output, and their leaves are sought in the
# tree of the top's registers, not on the divider's tap.
set ::macro_clock_pins [lmap entry $::macro_clock_pins {lreplace $entry 2 2 $::top_core_net}]
hang_macro_clock_pins

# Move each memory's clock buffer beside the leaf buffers that share its input
# The buffers stand at the memories' pins, up to 60 um from the leaf net that
# drives them, and that wire gave their inputs slews of up to 747 ps. Beside
# the leaf buffers they drive the long wire themselves.
set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set parent [[$buffer findITerm A] getNet]
  set best ""
  foreach load [$parent getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || $inst eq $buffer || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  if {$best ne ""} {
    $buffer setLocation {*}$best
  }
}

# Make the top's register tree SLVT in the clock trial
# The tree builder takes the flow's buffers, which are RVT. Every buffer and
# inverter from the branch buffer down to the registers takes the SLVT cell
# of the same size, so that the top's registers scale between the corners
# as the partitions' SLVT trunks do. The memories' clock buffers are SLVT
# already.
if {[clock_trial]} {
  set swapped 0
  set nets [list [[ord::get_db_block] findNet $::top_core_net]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_SL]
      if {$name ne [$master getName]} {
        set slvt [[ord::get_db] findMaster $name]
        if {$slvt eq "NULL" || $slvt eq ""} {
          error "clock finish: no SLVT cell $name"
        }
        $inst swapMaster $slvt
        incr swapped
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "Top register tree: $swapped cells made SLVT"
}

# Time with the built trees
# The trees were built with clock wires priced as M5. The delay chains are
# set with the platform's clock wire values, which the reports use too: on
# the second pass the configuration tree came out 14 ps later than the M5
# pricing had it.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Allow for the routing of the trunks and the top's tree
# The routed trunks reach the partitions' pins later than this step's
# estimate, and the top's tree differs from it too (config.mk gives the
# figures of the fifth pass, taken with the open extractor's parasitics,
# which sign-off uses). At the slow corner, where the core clock's
# insertion is set, the core pins' arrivals count CORE_TRUNK_ROUTING_SLOW
# in, which also holds what the partition's own view leaves out of its
# insertion behind a driven pin, and the top's registers count
# TOP_TREE_ROUTING_SLOW. At the fast corner, where the scan pins are
# balanced with the core pins, the core pins count CORE_TRUNK_ROUTING_FAST
# and the scan pins SCAN_TRUNK_ROUTING_FAST.
set ::trunk_routing [dict create \
  core_clk [dict create slow $::env(CORE_TRUNK_ROUTING_SLOW) fast $::env(CORE_TRUNK_ROUTING_FAST)] \
  scan_clk [dict create slow $::env(SCAN_TRUNK_ROUTING_SLOW) fast $::env(SCAN_TRUNK_ROUTING_FAST)]]

# Mean arrival of a clock at a pin of every partition
proc partition_arrival {pin clock corner} {
  set total 0.0
  foreach name $::partitions {
    set total [expr {$total + [pin_arrival $name/$pin $clock $corner]}]
  }
  set routing [expr {[dict exists $::trunk_routing $pin $corner] \
    ? [dict get $::trunk_routing $pin $corner] : 0.0}]
  expr {$total / [llength $::partitions] + $routing}
}

set balance_corner $::env(CLOCK_BALANCE_CORNER)

# Sample the registers of the configuration and core trees
# The lists are taken before the roots are delayed, since taking out a trial
# delay buffer can rename a root net.
proc register_clock_pins {root step} {
  set pins {}
  set index 0
  foreach leaf [clock_leaf_nets $root] {
    foreach pin [get_pins -of_objects [get_nets [[lindex $leaf 0] getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        if {$index % $step == 0} {
          lappend pins $pin
        }
        incr index
      }
    }
  }
  return $pins
}
proc mean_pin_arrival {pins clock corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $clock $corner]}]
  }
  expr {$total / [llength $pins]}
}
set cfg_pins [register_clock_pins $::cfg_clock_root 1]
set core_pins [register_clock_pins $::top_core_net 50]

# Read the partition's own core clock insertion
# The abstract's session writes it at each corner as the mean arrival at
# the partition's registers from its core_clk pin.
set corner $::env(CLOCK_TARGET_CORNER)
set latency_file [open $::env(PARTITION_LATENCY)]
set partition_insertion ""
foreach line [split [read $latency_file] \n] {
  if {[lindex $line 0] eq "core_clk"} {
    set partition_insertion [lindex $line 1]
  }
}
close $latency_file
if {![string is double -strict $partition_insertion]} {
  error "clock finish: no core_clk insertion in $::env(PARTITION_LATENCY)"
}

# Find the cells of a delay chain
proc chain_cells {name} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${name}* [lindex [split [$inst getName] /] end]]
        && [[$inst getMaster] getName] eq $::env(CLOCK_DELAY_CELL)} {
      lappend chain [$inst getName]
    }
  }
  lsort -dictionary $chain
}

# Delay a net in up to three passes
# The first buffer of a chain changes the load of the net's driver as well,
# so it moves the clock more or less than the later ones, and each pass
# times a buffer afresh. In the clock trial the buffers go in at one place,
# and each pass legalizes them before the chain is timed again: spread over the rows, the
# 31 buffers of the configuration tree's scan chain took about 90 ps more
# than where they stood on top of each other, in the trial's second build.
# A pass only adds buffers, so in the trial, where the chain has come out
# more than half a buffer's delay over its target, buffers come out again
# one at a time. In the first build seven buffers left the configuration
# tree 24 ps over its target. A pass that leaves no buffer has taken its trial buffer
# out again, which can rename the root net, so the passes end there.
proc delay_in_passes {root name target measure} {
  if {![clock_trial]} {
    for {set pass 1} {$pass <= 3} {incr pass} {
      set before [uplevel #0 $measure]
      delay_net $root ${name}$pass $target $measure
      if {abs([uplevel #0 $measure] - $before) < 0.1} {
        break
      }
    }
    return
  }
  set start [uplevel #0 $measure]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set before [uplevel #0 $measure]
    set count [llength [chain_cells $name]]
    delay_net $root ${name}$pass $target $measure
    if {[llength [chain_cells $name]] == $count} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    if {abs([uplevel #0 $measure] - $before) < 0.1} {
      break
    }
  }
  set chain [chain_cells $name]
  set now [uplevel #0 $measure]
  while {[llength $chain]} {
    set step [expr {($now - $start) / [llength $chain]}]
    if {$now - $target <= $step / 2} {
      break
    }
    remove_buffers [get_cells [lindex $chain end]]
    set chain [lrange $chain 0 end-1]
    estimate_parasitics -placement
    set now [uplevel #0 $measure]
  }
  puts [format "%s: %d delay buffers in all, %.1f ps against %.1f ps" $name [llength $chain] $now $target]
}

# Give a branch buffer an input net of its own
# A delay chain behind the branch buffer drove the branch's long root wire
# from its last small buffer, which took 76 ps for one step at the slow
# corner and much less at the fast one. Ahead of the branch buffer each step
# is a cell's delay, which follows the corners as the trees do.
proc branch_input {root name} {
  set driver [get_pins -of_objects [get_nets $root] -filter "direction == output"]
  set branch [get_cells -of_objects $driver]
  set input [get_pins -of_objects $branch -filter "direction == input"]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $input \
    -buffer_name ${name}_tap -net_name ${name}_tap -location $::mux_location]
  buffer_output_net $buffer
}

# Delay the partitions' core pins so that their registers meet the target
set target $::env(CORE_CLOCK_INSERTION)
delay_in_passes [branch_input $::partition_core_net partition_core_clk] partition_core_clk_delay \
  [expr {$target - $partition_insertion}] \
  [list partition_arrival core_clk core_clk $corner]

# Delay the top's registers to the partitions' registers
# Where the partitions' branch comes out later than the target, the top's
# registers follow it, so that the core clock stays balanced across the
# hierarchy.
proc top_arrival {corner} {
  expr {[mean_clock_arrival core_clk $corner] + ($corner eq "slow" ? $::env(TOP_TREE_ROUTING_SLOW) : 0.0)}
}
set partition_registers [expr {[partition_arrival core_clk core_clk $corner] + $partition_insertion}]
delay_in_passes [branch_input $::top_core_net top_core_clk] top_core_clk_delay [expr {max($target, $partition_registers)}] \
  [list top_arrival $corner]

# Delay the configuration tree up to its own target
delay_in_passes $::cfg_clock_root cfg_clk_delay $::env(CFG_CLOCK_INSERTION) [list mean_clock_arrival cfg_clk $corner]

# Balance the configuration registers with the core registers for shift
# In shift the scan clock reaches the configuration tree through the
# divider's test mux, past the divider, and came 237 ps before the core
# registers at the fast corner. Hold repair in shift then put up to 40
# buffers on the paths from the AXI slave into the register router. A delay
# chain on the mux's scan input brings the two trees level. The layout mode
# passes no scan clock through the muxes, so each tree's shift arrival is
# its scan input's arrival plus the tree behind the mux, as in func.
# Synthesis builds each mux as one OA222 gate, in which the scan clock
# enters two inputs (A2 and C1). The chain drives both: on the third pass it
# drove A2 alone, C1 still took the undelayed scan clock, and the
# configuration registers came 325 ps before the core registers in shift.
proc mux_inputs {cells net_name} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_full_name [get_nets -of_objects $pin]] eq $net_name} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "clock finish: no input of [get_full_name [lindex $cells 0]] on $net_name"
  }
  return $pins
}
proc net_driver {net_name} {
  get_pins -of_objects [get_nets $net_name] -filter "direction == output"
}
set core_mux_cells [get_cells u_core_clock_mux/*]
set core_tree [expr {[mean_pin_arrival $core_pins core_clk $balance_corner] \
  - [pin_arrival [net_driver $::core_clock_root] core_clk $balance_corner]}]
set cfg_tree [expr {[mean_pin_arrival $cfg_pins cfg_clk $balance_corner] \
  - [pin_arrival [net_driver $::cfg_clock_root] cfg_clk $balance_corner]}]
set core_scan_input [lindex [mux_inputs $core_mux_cells $::scan_clock_net] 0]
set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [mux_inputs $::cfg_mux_cells $::scan_clock_net] \
  -buffer_name cfg_scan_clk_buffer -net_name cfg_scan_clk -location $::mux_location]
set cfg_scan_pins [mux_inputs $::cfg_mux_cells [buffer_output_net $buffer]]
if {[llength $cfg_scan_pins] != [llength [mux_inputs $core_mux_cells $::scan_clock_net]]} {
  error "clock finish: the scan clock enters the two muxes on different numbers of pins"
}
set cfg_scan_input [lindex $cfg_scan_pins 0]
delay_in_passes [buffer_output_net $buffer] cfg_scan_clk_delay \
  [expr {[pin_arrival $core_scan_input scan_clk $balance_corner] + $core_tree - $cfg_tree \
    - $::env(CFG_SCAN_ROUTING_FAST)}] \
  [list pin_arrival $cfg_scan_input scan_clk $balance_corner]

# Keep the chain as it is
# The layout mode passes no clock through the mux's scan inputs, so the
# chain is data to the repairs: on the third pass and the fourth's first
# build the repair below took all its buffers out again. The chain's cells
# and the nets that they drive are kept from every later change.
set chain 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *cfg_scan_clk* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr chain
  }
}
puts "Configuration scan chain: $chain cells kept"

# Lead the partitions' core pins with their scan pins for shift
# In shift the scan clock reaches each partition's core registers through
# the core clock mux and its port registers through its scan_clk pin, and
# the partition balances the two from equal pin arrivals. The core pins'
# arrival from core_clk stands for the scan clock's through the mux, at the
# fast corner, where hold binds. The scan pins come SCAN_CLOCK_LEAD ps
# earlier, for the derates that the top's two trunks add to the hold of the
# paths from core-clock to port-clock registers; the paths the other way
# start from the port clock's longer tree, with about 100 ps to spare.
delay_in_passes [branch_input $::partition_scan_net partition_scan_clk] partition_scan_clk_delay \
  [expr {[partition_arrival core_clk core_clk $balance_corner] - $::env(SCAN_CLOCK_LEAD)}] \
  [list partition_arrival scan_clk scan_clk $balance_corner]

# Legalize the delay buffers
detailed_placement

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the trees
estimate_parasitics -placement
foreach name $::partitions {
  puts [format "%s core_clk %.1f ps, scan_clk %.1f ps at the pins (%s)" $name \
    [pin_arrival $name/core_clk core_clk $corner] [pin_arrival $name/scan_clk scan_clk $corner] $corner]
}
puts [format "Top registers: core_clk %.1f ps, cfg_clk %.1f ps (%s); partition insertion %.1f ps" \
  [mean_clock_arrival core_clk $corner] [mean_clock_arrival cfg_clk $corner] $corner $partition_insertion]
puts [format "At the %s corner: top registers %.1f ps, partitions' core_clk pins %.1f ps, scan_clk pins %.1f ps" \
  $balance_corner [mean_pin_arrival $core_pins core_clk $balance_corner] \
  [partition_arrival core_clk core_clk $balance_corner] [partition_arrival scan_clk scan_clk $balance_corner]]
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
