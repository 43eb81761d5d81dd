# Taps in short rows

# Index the taps by row height
set block [ord::get_db_block]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Stop on a row segment without a tap
# The rows in the channels and in the gaps of the slice pairs are short, and
# the tap step has been seen to skip rows under 14 um beside a macro.
set bare {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      lassign $span left right
      if {$left >= [$box xMin] && $right <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    lappend bare [$row getName]
  }
}
puts "Rows without a tap: [llength $bare] of [llength [$block getRows]]"
if {[llength $bare]} {
  error "rows without a tap: [lrange $bare 0 9]"
}
