# Bump feed points of the top

# Place the feed points under the bumps
# Each rail has a bump every 50 um in both directions, the two rails offset
# by half that diagonally. A pad is 16 um wide, so every M9 strap of its
# net under the pad takes a feed point at the pad's centre.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set bump_pitch 50.0
set pad_width 16.0
set sources {}
foreach net_name {VDD VSS} first {25.0 50.0} {
  set points {}
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
      }
    }
  }
  for {set y $first} {$y <= $die_height - $pad_width / 2} {set y [expr {$y + $bump_pitch}]} {
    for {set x $first} {$x <= $die_width - $pad_width / 2} {set x [expr {$x + $bump_pitch}]} {
      foreach strap [lsort -real -unique $straps] {
        if {abs($strap - $x) <= $pad_width / 2} {
          lappend points [format {["M9", %.3f, %.3f]} $strap $y]
        }
      }
    }
  }
  lappend sources "sources.$net_name = \[[join $points {, }]\]"
  puts "Feed points of $net_name: [llength $points] on M9"
}

# Write them as sources of the IR analysis
set feed_file [open $::env(RESULTS_DIR)/feed_points.toml w]
puts $feed_file "\[power\]\n[join $sources \n]"
close $feed_file
