# Regions of the side repeaters

# Keep each side's repeaters halfway out
# Placement put the west and east repeaters and time bases by the centre,
# since a register anywhere between its four partitions' pins adds nothing
# to the wire length of its outputs, and the far partition was then 490 um
# away. Each side's registers stay in a region REPEATER_OFFSET um from the
# die's centre, so that both legs of a wire are about as long.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set offset [expr {round($::env(REPEATER_OFFSET) * $units)}]
set half_width [expr {round($::env(REPEATER_REGION_WIDTH) * $units / 2)}]
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fallback_port"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set margin [expr {round($::env(REPEATER_REGION_MARGIN) * $units)}]
set south [expr {$partition_top + $margin}]
set north [expr {$partition_top + round($::env(BUS_BAND) * $units) - $margin}]
foreach side {west east} sign {-1 1} {
  set x [expr {$centre + $sign * $offset}]
  set region [odb::dbRegion_create $block ${side}_repeaters]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$x - $half_width}] $south [expr {$x + $half_width}] $north
  set group [odb::dbGroup_create $region ${side}_repeaters]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach prefix [list u_read_repeater_$side. u_register_repeater_$side. u_time_base_$side.] {
      if {[string first $prefix $name] == 0} {
        $group addInst $inst
        incr count
      }
    }
  }
  if {!$count} {
    error "regions: no cell of the $side repeaters found"
  }
  puts [format "Region %s_repeaters: %d cells in x %.1f to %.1f um" $side $count \
    [expr {double($x - $half_width) / $units}] [expr {double($x + $half_width) / $units}]]
}
