# Partitions and pins of the top

# The flow sources this file inside a procedure, so what the procedures
# below share lives in the global namespace.
set block [ord::get_db_block]
set ::top_units [$block getDbUnitsPerMicron]
set ::top_die [$block getDieArea]
set ::top_grid 0.432
set units $::top_units
set die_width [expr {double([$::top_die dx]) / $units}]

# Find the partitions
# They are the instances of the block fallback_port, ordered by the number
# in their name, u_port0 in the west.
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fallback_port"} {
    lappend names [$inst getName]
  }
}
set partitions [lmap name [lsort -dictionary $names] {$block findInst $name}]
if {[llength $partitions] != 8} {
  error "partition placement: found [llength $partitions] partitions, not 8"
}

# Space them evenly along the south edge
# No channel, the two at the ends included, may be wider than
# PARTITION_CHANNEL_MAX. The channels between neighbours are equal, in whole
# steps of the grid, and the ends take what is left.
set master [[lindex $partitions 0] getMaster]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set spare [expr {$die_width - 8 * $width}]
set channel [expr {floor($spare / 9 / $::top_grid + 1e-6) * $::top_grid}]
set west_end [expr {floor(($spare - 7 * $channel) / 2 / $::top_grid + 1e-6) * $::top_grid}]
set east_end [expr {$spare - 7 * $channel - $west_end}]
foreach gap [list $channel $west_end $east_end] {
  if {$gap > $::env(PARTITION_CHANNEL_MAX) + 1e-6 || $gap < 0} {
    error [format "partition placement: a channel of %.3f um for partitions %.3f um wide; choose the die anew" \
      $gap $width]
  }
}
set south $::env(PARTITION_SOUTH)
set index 0
foreach inst $partitions {
  set x [expr {$west_end + $index * ($width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $south] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "Placed 8 partitions of %.3f x %.3f um at y %.3f, channels %.3f um, ends %.3f and %.3f um" \
  $width $height $south $channel $west_end $east_end]

# Nearest free track of a pin layer
# Tracks already taken on the same edge are skipped.
set ::top_taken {}
proc free_track {layer_name edge x} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set units $::top_units
  set best ""
  foreach track [[$block findTrackGrid $layer] getGridX] {
    if {[dict exists $::top_taken $edge,$layer_name,$track]} continue
    if {$best eq "" || abs($track - $x * $units) < abs($best - $x * $units)} {
      set best $track
    }
  }
  dict set ::top_taken $edge,$layer_name,$best 1
  return [expr {double($best) / $units}]
}

# Put one top port on an edge
proc place_top_pin {name layer edge x} {
  set y [expr {$edge eq "north" ? double([$::top_die yMax]) / $::top_units : double([$::top_die yMin]) / $::top_units}]
  set track [free_track $layer $edge $x]
  place_pin -pin_name $name -layer $layer -location [list $track $y] -force_to_die_boundary
}

# Client, port clock, reset and scan pins under each partition
# A top port that drives or reads exactly one partition pin on the
# partition's south edge gets its pin on the die's south edge right below
# it, on the same layer. Shared test inputs are left for the north edge.
set south_pins 0
foreach inst $partitions {
  set origin_x [lindex [$inst getOrigin] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || [llength [$net getITerms]] != 1} continue
    set mterm [$iterm getMTerm]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] != 0} continue
        set x [expr {double($origin_x + ([$box xMin] + [$box xMax]) / 2) / $units}]
        place_top_pin [[lindex $bterms 0] getName] [[$box getTechLayer] getName] south $x
        incr south_pins
        break
      }
    }
  }
}
puts "Placed $south_pins pins on the south edge under the partitions"

# Spread a group of ports along the north edge
# x_from and x_to are in microns. Ports that have a pin already are
# skipped, and each of the others takes the free M5 track nearest its even
# share of the span.
proc place_north_row {patterns x_from x_to} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      if {[[$block findBTerm $name] getFirstPinPlacementStatus] eq "NONE"} {
        lappend names $name
      }
    }
  }
  set count [llength $names]
  set index 0
  foreach name $names {
    place_top_pin $name M5 north [expr {$x_from + ($x_to - $x_from) * ($index + 0.5) / $count}]
    incr index
  }
  puts [format "Placed %d pins on the north edge from %.1f to %.1f um" $count $x_from $x_to]
}

# Core clock, resets and test pins, north centre
# They lie over the memory row, where the core tree and the reset and
# scan enable trees start.
set centre [expr {$die_width / 2}]
place_north_row {core_clk core_rst_n cfg_rst_n test_mode scan_en scan_clk} \
  [expr {$centre - 6}] [expr {$centre + 6}]
place_north_row {scan_in* scan_out*} [expr {$centre + 6}] [expr {$centre + 14}]

# AXI and cfg_phase, north-east
# The AXI slave, the registers and the divider sit at the north edge east
# of the memory, over about a fifth of the die.
place_north_row {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* cfg_phase} \
  [expr {0.68 * $die_width}] [expr {0.88 * $die_width}]

# Check that every port has its pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
