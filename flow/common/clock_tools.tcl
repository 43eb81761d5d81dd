# Clock tree procedures

# Find the clock net behind a mux
proc mux_output_net {cells} {
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 1} {
        return [get_full_name $net]
      }
    }
  }
  error "clock tree: no clock net behind [get_full_name [lindex $cells 0]]"
}

# Place one instance near a point, to be legalized later
proc place_near {inst x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}

# Take macro clock pins off the clock nets
# The tree builder puts macros on a tree of their own, which clocked them
# well apart from the registers that they talk to. Their clock pins go back
# onto the register trees once these are built. Blocks whose master is
# named in skip stay on their nets.
proc disconnect_macro_clock_pins {nets {skip {}}} {
  set ::macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $skip} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} continue
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "Disconnected [llength $::macro_clock_pins] macro clock pins"
}

# Find the leaf nets of a tree
# The walk goes from the root through buffers and inverters, and returns
# each net that clocks a rising-edge scan flop with the root's polarity, as
# {net x y driver} with the driver's place in database units. The tree
# builder also uses the clock inverters (CKINVDC), which the walk passes
# only in the clock trial (CLOCK_TRIAL=1), so that the landing layout builds
# as it was signed off: in the trial's first build the walk stopped at two
# of them, and the top's ten cell memories all hung on one leaf net, the
# last 812 ps late.
proc clock_trial {} {
  expr {[info exists ::env(CLOCK_TRIAL)] && $::env(CLOCK_TRIAL) eq "1"}
}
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
        set inverter [expr {[string match INV* $master] || ([clock_trial] && [string match CKINV* $master])}]
        if {[string match BUF* $master] || $inverter} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$inverted ^ $inverter}]]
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

# Hang the macro clock pins on the register trees
# Each macro clock pin gets a buffer of its own beside the leaf buffers of the
# nearest leaf net of its old tree, driven from the same net as they are. A
# leaf buffer that drives the macro's 25 fF as well gave slews of over 100 ps
# and a clock some 100 ps later than the registers'.
proc hang_macro_clock_pins {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set leaves_of [dict create]
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root
    if {![dict exists $leaves_of $root]} {
      dict set leaves_of $root [clock_leaf_nets $root]
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "clock tree: $inst_name/$pin_name has no pin shape"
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
      error "clock tree: no leaf net of $root for $inst_name/$pin_name"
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
}

# Measure a clock's arrival at a pin, midway between early and late
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock tree: no arrival of $clock at $pin"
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
