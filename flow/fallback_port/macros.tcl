# Macro placement of the port partition

# The flow sources this file inside a procedure, so what the procedure
# below shares lives in the global namespace.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::macro_units $units
set ::macro_core [lmap edge {xMin xMax yMin yMax} {expr {double([$core $edge]) / $units}}]

# Find the macros by their clocks
# The assembly RAM is the register file with neither port on core_clk. The
# ingress FIFO is read on core_clk, and the egress buffer, one or two macros,
# is written on it.
set assembly ""
set ingress ""
set egress {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set read_clock [[[$inst findITerm rclk] getNet] getName]
  set write_clock [[[$inst findITerm wclk] getNet] getName]
  if {$read_clock eq "core_clk"} {
    set ingress $inst
  } elseif {$write_clock eq "core_clk"} {
    lappend egress $inst
  } else {
    set assembly $inst
  }
}
foreach {role inst} [list "assembly RAM" $assembly "ingress FIFO" $ingress "egress buffer" [lindex $egress 0]] {
  if {$inst eq ""} {
    error "macro placement: no $role found"
  }
}

# Place one macro, flush with two core edges
# Every pin of a register file lies on its west edge: MY turns them to the
# east.
proc place_register_file {inst corner orientation} {
  lassign $::macro_core core_left core_right core_bottom core_top
  set units $::macro_units
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  if {[string match *west $corner]} {
    set x $core_left
  } else {
    set x [expr {$core_right - $width}]
  }
  if {[string match south* $corner]} {
    set y $core_bottom
  } else {
    # Macro pins sit on M4 tracks when the macro's origin lies on the
    # 0.048 um track grid, so a macro against the top edge is pushed down
    # by less than one track.
    set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Placed %s (%s) at %.3f %.3f %s" [$inst getName] [$master getName] $x $y $orientation]
}

# Assembly RAM south-west, beside the receive pins, pins to the east
place_register_file $assembly southwest MY

# Ingress FIFO north-west, under the cell write pins, pins to the east
place_register_file $ingress northwest MY

# Egress buffer north-east, under the cell read pins, pins to the west
# A second macro stands beside the first, its pins also to the west.
place_register_file [lindex $egress 0] northeast R0
if {[llength $egress] > 1} {
  set first [lindex $egress 0]
  set second [lindex $egress 1]
  set gap [expr {2 * $::env(MACRO_HALO) + 1.0}]
  set x [expr {double([[$first getBBox] xMin]) / $units - $gap - double([[$second getMaster] getWidth]) / $units}]
  set y [expr {double([[$first getBBox] yMin]) / $units}]
  place_macro -macro_name [$second getName] -location [list $x $y] -orientation R0 -exact
  $second setPlacementStatus FIRM
  puts [format "Placed %s (%s) at %.3f %.3f R0" [$second getName] [[$second getMaster] getName] $x $y]
}

# Halos
# Rows are cut 2 um around each macro, and the placer keeps the same halo.
set halo [expr {round($::env(MACRO_HALO) * $units)}]
foreach inst [list $assembly $ingress {*}$egress] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
