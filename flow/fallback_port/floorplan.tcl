# Core size of the port partition

# Sum the cell area of the netlist
# Flops that take a scan twin count at the twin's area, because the core must
# hold the netlist as it stands after the scan swap.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQNx([123])_} $name {SDFHx\1_} twin]} {
    set scan_master [$db findMaster $twin]
    if {$scan_master ne "NULL"} {
      set master $scan_master
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a square core on the 2.16 um grid
# 2.16 um is a whole number of rows (0.27 um), sites (0.054 um) and M4 and
# M5 tracks (0.048 um), so macros flush with the core edge sit on tracks.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set grid 2.16
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set side [expr {ceil($side / $grid) * $grid}]
set margin $::env(CORE_MARGIN)
set die [expr {$side + 2 * $margin}]
puts [format "Core for %.0f um2 of cells and %.0f um2 of macros at %.0f%%: %.2f um square" \
  $cell_area $macro_area [expr {100 * $utilization}] $side]

# Hand the size to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die $die]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
unset ::env(CORE_UTILIZATION)
