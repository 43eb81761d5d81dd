# Macro placement of the top

# The flow sources this file inside a procedure, so what the procedures
# below share lives in the global namespace.
set block [ord::get_db_block]
set ::macro_units [$block getDbUnitsPerMicron]
set ::macro_grid 0.432
set ::macro_placed {}
set units $::macro_units
set die_width [expr {double([[$block getDieArea] dx]) / $units}]

# Find the memories and register files by name
# The cell memory's macros carry their group and slice in the names of the
# generate blocks, whose brackets the database may escape. The link memory is the only 128x64 register file, and the
# two 64x64 ones are the free lists of groups 0 and 1.
set slices [dict create]
set free_lists {}
set link ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master]} {
    if {![regexp {g_group\\?\[([01])\\?\]} $name -> group]} {
      error "macro placement: no group in the name of $name"
    }
    if {[regexp {g_slice\\?\[([0-9]+)\\?\]} $name -> slice]} {
      dict set slices payload$slice $group $inst
    } else {
      dict set slices header $group $inst
    }
  } elseif {$master eq "fakeregfile_128x64"} {
    set link $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend free_lists [list $name $inst]
  }
}
set free_lists [lmap item [lsort -dictionary -index 0 $free_lists] {lindex $item 1}]
if {[dict size $slices] != 5 || $link eq "" || [llength $free_lists] != 2} {
  error "macro placement: found [dict size $slices] slices, link memory '$link', [llength $free_lists] free lists"
}

# Place one macro on the grid
proc place_on_grid {inst x y orientation} {
  set grid $::macro_grid
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend ::macro_placed $inst
  puts [format "Placed %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

proc macro_width {inst} {
  expr {double([[$inst getMaster] getWidth]) / $::macro_units}
}

# Memory row
# It starts one bus band above the partitions, whose tops are all level.
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fallback_port"} {
    set partition_top [expr {max($partition_top, double([[$inst getBBox] yMax]) / $units)}]
  }
}
set row_bottom [expr {ceil(($partition_top + $::env(BUS_BAND)) / $::macro_grid) * $::macro_grid}]

# Slice pairs across the middle of the die
# Every fakeram pin lies on the west edge. The group 0 macro is mirrored
# (MY) so that its pins face east, toward the group 1 macro, whose pins face
# west. The slice's write register and read mux fill the gap between them.
# The header pair stands in the middle.
set pair_order {payload0 payload1 header payload2 payload3}
set gap $::env(PAIR_GAP)
set spacing $::env(PAIR_SPACING)
set pair_widths [lmap slice $pair_order {
  expr {[macro_width [dict get $slices $slice 0]] + $gap + [macro_width [dict get $slices $slice 1]]}
}]
set span [expr {[tcl::mathop::+ {*}$pair_widths] + ([llength $pair_order] - 1) * $spacing}]
set x [expr {($die_width - $span) / 2}]
set memory_west $x
foreach slice $pair_order pair_width $pair_widths {
  set west [dict get $slices $slice 0]
  set east [dict get $slices $slice 1]
  place_on_grid $west $x $row_bottom MY
  place_on_grid $east [expr {$x + [macro_width $west] + $gap}] $row_bottom R0
  set x [expr {$x + $pair_width + $spacing}]
}
set memory_east [expr {$x - $spacing}]
puts [format "Memory row from %.1f to %.1f um, %.1f um wide, at y %.3f" \
  $memory_west $memory_east [expr {$memory_east - $memory_west}] $row_bottom]

# Queue manager's register files west of the pairs
# They stand on the memory row, out of the bus band at the widest cut. Each
# is mirrored so that its pins face east, with room for its logic between it
# and the next macro. The link memory is nearest the pairs.
set x [expr {$memory_west - $spacing}]
foreach inst [list $link [lindex $free_lists 1] [lindex $free_lists 0]] {
  set x [expr {$x - $gap - [macro_width $inst]}]
  place_on_grid $inst $x $row_bottom MY
}

# Halos
# The placer keeps cells this far from each macro, and the rows are cut as
# far around it.
set halo [expr {round($::env(MACRO_HALO) * $units)}]
foreach inst $::macro_placed {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
