# Scan chain stitching by location

source [file join [file dirname [info script]] scan_roots.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Place roughly first
# With every pin fixed in the floorplan the flow skips its first global
# placement, and the chains need the registers' places.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Collect the scan flops of each clock root
# A synchronizer's first stage goes with its second stage as one unit, so
# that a chain never ends on the first stage and the first stage never feeds
# another register.
# A root of "-" marks a chain that this level does not stitch, such as the
# chains that run through a hardened partition.
set roots [lsort -unique [lsearch -all -inline -not -exact $::env(SCAN_CHAIN_ROOTS) -]]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set first_stages [dict create]
foreach inst $scan_flops {
  set base [lindex [split [$inst getName] $] 0]
  if {[string match *.stage1* $base]} {
    dict set first_stages $base $inst
  }
}
set paired [dict create]
set followers [dict create]
foreach inst $scan_flops {
  set base [lindex [split [$inst getName] $] 0]
  set first [string map {.stage2 .stage1} $base]
  if {[string match *.stage2* $base] && [dict exists $first_stages $first]} {
    dict set paired [[dict get $first_stages $first] getName] $inst
    dict set followers [$inst getName] 1
  }
}
set units_of [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  set chains [scan_chains_of $inst]
  if {[dict exists $followers $name] || ![llength $chains]} continue
  set members [list $inst]
  if {[dict exists $paired $name]} {
    lappend members [dict get $paired $name]
  }
  lassign [$inst getLocation] x y
  set root [lindex $::env(SCAN_CHAIN_ROOTS) [lindex $chains 0]]
  dict lappend units_of $root [list [expr {double($x) / $units}] [expr {double($y) / $units}] $members]
}

# Order one group by a snake of columns
# An even number of columns, up the first and down the next, starts and ends
# the chain at the south edge, where the scan pins are.
proc snake_order {group} {
  set xs [lmap unit $group {lindex $unit 0}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * round(($right - $left) / 12.0))}]
  set width [expr {max(1e-3, ($right - $left) / $columns)}]
  set keyed {}
  foreach unit $group {
    lassign $unit x y
    set column [expr {min($columns - 1, int(($x - $left) / $width))}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Split each root's units by x among its chains, then order each chain
set chain_units [dict create]
foreach root $roots {
  set chains {}
  set index 0
  foreach pattern $::env(SCAN_CHAIN_ROOTS) {
    if {$pattern eq $root} {
      lappend chains $index
    }
    incr index
  }
  set all [lsort -real -index 0 [dict get $units_of $root]]
  set count [llength $all]
  set part 0
  foreach chain $chains {
    set first [expr {$count * $part / [llength $chains]}]
    set last [expr {$count * ($part + 1) / [llength $chains] - 1}]
    dict set chain_units $chain [snake_order [lrange $all $first $last]]
    incr part
  }
}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[[$iterm getInst] getName]_scan_out"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch
# SDFH has only QN, so every register of a chain inverts the shifted data.
dict for {chain units} $chain_units {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  set length 0
  foreach unit $units {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN]]
      incr length
    }
  }

  # Replace the tie cell on scan_out by the chain's last register
  set old [$scan_out getNet]
  foreach iterm [$old getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
  set last [lindex [lindex [lindex $units end] 2] end]
  puts [format "Scan chain %d: %d registers on %s, last %s" $chain $length \
    [lindex $::env(SCAN_CHAIN_ROOTS) $chain] [$last getName]]
}
