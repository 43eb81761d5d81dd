# Clock tree finish of the port partition

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the leaf nets of a tree
# The walk goes from the root through buffers and inverters, and returns
# each net that clocks a rising-edge scan flop with the root's polarity, as
# {net x y driver} with the driver's place in database units.
proc clock_leaf_nets {root} {
  set leaves {}
  set front [list [list [[ord::get_db_block] findNet $root] 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$inverted ^ [string match INV* $master]}]]
          }
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr sinks
        }
      }
      if {$sinks && !$inverted} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend leaves [list $net $x $y [$iterm getInst]]
          }
        }
      }
    }
    set front $next
  }
  return $leaves
}

# Hang the register files on the register trees
# Each macro clock pin gets a buffer of its own beside the leaf buffers of the
# nearest leaf net of its old tree, driven from the same net as they are. A
# leaf buffer that drives the macro's 25 fF as well gave slews of over 100 ps
# and a clock some 100 ps later than the registers'.
set leaves_of [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [clock_leaf_nets $root]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "clock finish: $inst_name/$pin_name has no pin shape"
  }
  set best ""
  foreach leaf [dict get $leaves_of $root] {
    lassign $leaf net x y driver
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock finish: no leaf net of $root for $inst_name/$pin_name"
  }
  set parent ""
  foreach driver_pin [$best getITerms] {
    if {[$driver_pin isInputSignal] && [$driver_pin getNet] ne "NULL"} {
      set parent [$driver_pin getNet]
    }
  }
  $iterm connect $parent
  set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER_CELL) -load_pins [get_pins $inst_name/$pin_name] \
    -buffer_name ${pin_name}_macro_clock -net_name ${pin_name}_macro_clock \
    -location [list [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units}]]]
  puts [format "Clocked %s/%s from %s through %s, beside %s" $inst_name $pin_name [$parent getName] \
    [get_full_name $buffer] [$best getName]]
}

# Time with the built trees
# The constraints are read again so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure a clock's arrival at a pin, midway between early and late
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock finish: no arrival of $clock at $pin"
  }
  expr {($early + $late) / 2}
}

# Delay a net up to a target
# The delay goes in as a chain of buffers behind the net's driver, which
# every register of the tree behind it shares, so that skew stays as built.
# One buffer is timed first, and the rest of the chain is counted from it.
# The trial buffer comes out again if it overshoots by more than it closes.
# The measure is a script that returns the time that the chain moves.
proc delay_net {root name target measure} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set net [$block findNet $root]
  set box ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
  }
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $units)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $units)}]
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]

  set before [uplevel #0 $measure]
  set count 0
  if {$before < $target} {
    set trial [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net $root -location $location \
      -buffer_name $name -net_name ${name}_net]
    estimate_parasitics -placement
    set step [expr {[uplevel #0 $measure] - $before}]
    set count [expr {round(($target - $before) / $step)}]
    # Name the trial buffer alone, because remove_buffers without an
    # instance strips every buffer of the design.
    if {$count < 1 && [llength $trial] == 1} {
      remove_buffers $trial
    }
    for {set index 1} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net $root -location $location \
        -buffer_name $name -net_name ${name}_net
    }
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay buffers, %.1f ps before, %.1f ps after, %.1f ps target" \
    $name $count $before [uplevel #0 $measure] $target]
}

# Delay the core clock up to its insertion target
set corner $::env(CLOCK_TARGET_CORNER)
delay_net core_clk core_clk_delay $::env(CORE_CLOCK_INSERTION) [list mean_clock_arrival core_clk $corner]

# Balance the port tree with the core tree for shift
# In shift the scan clock reaches the core registers through the core_clk
# pin and the port registers through the test mux, and the paths between
# the trees are timed. Buffers behind the test mux delay the port tree up to
# the core tree, at the fast corner, where hold binds. The port tree from the
# scan pin is taken as the port clock's insertion behind the test mux input.
set test_mux_input ""
foreach pin [get_pins -of_objects [get_nets $::port_leg_clock] -filter "direction == input"] {
  if {[string match u_clock_mux.u_test_mux/* [get_full_name [$pin instance]]]} {
    set test_mux_input [get_full_name $pin]
  }
}
set balance_corner $::env(CLOCK_BALANCE_CORNER)
delay_net $::port_clock_root port_clk_tree_delay [mean_clock_arrival core_clk $balance_corner] [list apply {{pin corner} {
  expr {[mean_clock_arrival port_clk_a $corner] - [pin_arrival $pin port_clk_a $corner]}
}} $test_mux_input $balance_corner]

# Delay the port clock up to its insertion target ahead of the test mux
# The chain between the leg mux and the test mux times the functional clock
# alone. With all of the port clock's delay behind the test mux the trees
# stood 150 ps apart in shift, and the core-side outputs missed hold by 94 ps
# against the mean arrival.
delay_net $::port_leg_clock port_clk_delay $::env(PORT_CLOCK_INSERTION) [list mean_clock_arrival port_clk_a $corner]

# Legalize the delay buffers
detailed_placement

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the trees
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
