# Macro placement of the port partition

# The flow sources this file inside a procedure, so what the procedure
# below shares lives in the global namespace.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::macro_units $units
set ::macro_core [lmap edge {xMin xMax yMin yMax} {expr {double([$core $edge]) / $units}}]

# Find the macros by what they connect to
# The assembly RAM is the only 128x64 register file. Of the two FIFOs, the
# ingress FIFO is read on core_clk and the egress FIFO written on it.
set assembly ""
set ingress ""
set egress ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set assembly $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    if {[[[$inst findITerm rclk] getNet] getName] eq "core_clk"} {
      set ingress $inst
    } elseif {[[[$inst findITerm wclk] getNet] getName] eq "core_clk"} {
      set egress $inst
    }
  }
}
foreach {role inst} [list "assembly RAM" $assembly "ingress FIFO" $ingress "egress FIFO" $egress] {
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

# Egress FIFO north-east, under the cell read pins, pins to the west
place_register_file $egress northeast R0

# Halos
# Rows are cut 2 um around each macro, and the placer keeps the same halo.
set halo [expr {round($::env(MACRO_HALO) * $units)}]
foreach inst [list $assembly $ingress $egress] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
