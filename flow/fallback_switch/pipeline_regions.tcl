# Regions of the top's pipeline registers

# Hold each pipeline stage where its longest wire is shortest
# A register between a source and far sinks adds no wire length anywhere
# between them, so placement left the side repeaters by the die's centre,
# 480 um from the end partitions, and their far wires took that distance in
# one cycle. Each group of PIPELINE_GROUPS (a name, its cells' name
# prefixes, its anchors and its width in um) is held in a region of the bus
# band, from PIPELINE_REGION_SOUTH um above the partitions to the band's top
# less PIPELINE_REGION_MARGIN um, centred on the middle of its anchors'
# span, so that the wires before and after it are about as long.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Band above the partitions
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fallback_port"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set margin [expr {round($::env(PIPELINE_REGION_MARGIN) * $units)}]
set south [expr {$partition_top + round($::env(PIPELINE_REGION_SOUTH) * $units)}]
set north [expr {$partition_top + round($::env(BUS_BAND) * $units) - $margin}]

# Members of each group, by name prefix
set groups {}
foreach {name prefixes anchors width} $::env(PIPELINE_GROUPS) {
  dict set groups $name {}
}
foreach inst [$block getInsts] {
  set inst_name [string map [list "\\" ""] [$inst getName]]
  foreach {name prefixes anchors width} $::env(PIPELINE_GROUPS) {
    foreach prefix [split $prefixes ,] {
      if {[string first $prefix $inst_name] == 0} {
        dict lappend groups $name $inst
        set ::group_of($inst_name) $name
        break
      }
    }
  }
}

# Cells that belong to a stage
# Synthesis leaves the logic in front of a register (an enable mux, the
# AND-OR of a pair) and the inverter behind its QN outside the register's
# name. A cell whose outputs load only a group's cells joins that group, as
# does a one-input cell that a group's cell drives alone, up to
# PIPELINE_DEPTH cells deep.
proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  return $net
}
proc joins_group {inst} {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  if {![llength $outputs]} {
    return {}
  }
  # Exclusive fan-in: every load of every output is in one group
  set owner {}
  set exclusive 1
  foreach net $outputs {
    if {[llength [$net getBTerms]]} {
      set exclusive 0
      break
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set name [string map [list "\\" ""] [[$load getInst] getName]]
      if {![info exists ::group_of($name)] || ($owner ne {} && $::group_of($name) ne $owner)} {
        set exclusive 0
        break
      }
      set owner $::group_of($name)
    }
  }
  if {$exclusive && $owner ne {}} {
    return $owner
  }
  # A one-input cell behind a group's cell, on a net that it alone loads
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set net [lindex $inputs 0]
    set loads 0
    set owner {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set name [string map [list "\\" ""] [[$iterm getInst] getName]]
        if {[info exists ::group_of($name)]} {
          set owner $::group_of($name)
        }
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$owner ne {} && $loads == 1} {
      return $owner
    }
  }
  return {}
}
for {set depth 0} {$depth < $::env(PIPELINE_DEPTH)} {incr depth} {
  set joined {}
  foreach inst [$block getInsts] {
    set inst_name [string map [list "\\" ""] [$inst getName]]
    if {[info exists ::group_of($inst_name)]} continue
    set owner [joins_group $inst]
    if {$owner ne {}} {
      lappend joined $inst_name $owner $inst
    }
  }
  foreach {inst_name owner inst} $joined {
    set ::group_of($inst_name) $owner
    dict lappend groups $owner $inst
  }
  puts "Pipeline regions: [expr {[llength $joined] / 3}] cells joined at depth $depth"
}

# Find the centres
# Each group names its anchors: partitions, whose span counts, other
# groups, whose centre counts, and "centre", the die's centre, where the
# memories and the queue logic stand. A group goes to the middle of its
# anchors' span. A group's centre counts for its neighbours, so the centres
# are found in a few passes.
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach {name prefixes anchors width} $::env(PIPELINE_GROUPS) {
  dict set anchors_of $name [split $anchors ,]
  set width_of($name) [expr {round($width * $units)}]
  set centre($name) $die_centre
}
for {set pass 0} {$pass < 20} {incr pass} {
  dict for {name anchors} $anchors_of {
    set low {}
    set high {}
    foreach anchor $anchors {
      if {$anchor eq "centre"} {
        set span [list $die_centre $die_centre]
      } elseif {[info exists centre($anchor)]} {
        set span [list $centre($anchor) $centre($anchor)]
      } else {
        set inst [$block findInst $anchor]
        if {$inst eq "NULL"} {
          error "pipeline regions: anchor $anchor of group $name is neither a cell nor a group"
        }
        set box [$inst getBBox]
        set span [list [$box xMin] [$box xMax]]
      }
      set low [expr {$low eq {} ? [lindex $span 0] : min($low, [lindex $span 0])}]
      set high [expr {$high eq {} ? [lindex $span 1] : max($high, [lindex $span 1])}]
    }
    set next($name) [expr {($low + $high) / 2}]
  }
  array set centre [array get next]
}

# Spans of the regions
# Neighbours that would overlap meet halfway between their centres.
set order [lmap item [lsort -real -index 0 [lmap name [dict keys $groups] {list $centre($name) $name}]] {lindex $item 1}]
foreach name $order {
  set half [expr {$width_of($name) / 2}]
  set x [expr {min(max($centre($name), [$die xMin] + $half), [$die xMax] - $half)}]
  set left($name) [expr {$x - $half}]
  set right($name) [expr {$x + $half}]
}
set gap [expr {round($::env(PIPELINE_REGION_MARGIN) * $units)}]
for {set i 1} {$i < [llength $order]} {incr i} {
  set a [lindex $order [expr {$i - 1}]]
  set b [lindex $order $i]
  if {$right($a) + $gap > $left($b)} {
    set boundary [expr {($centre($a) + $centre($b)) / 2}]
    set right($a) [expr {min($right($a), $boundary - $gap / 2)}]
    set left($b) [expr {max($left($b), $boundary + $gap / 2)}]
  }
}

# One region for each group
dict for {name members} $groups {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left($name) $south $right($name) $north
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells in x %.1f to %.1f um" $name [llength $members] \
    [expr {double($left($name)) / $units}] [expr {double($right($name)) / $units}]]
}
