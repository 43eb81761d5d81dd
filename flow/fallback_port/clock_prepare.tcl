# Clock tree preparation of the port partition

source [file join [file dirname [info script]] .. common clock_tools.tcl]

# The flow sources this file inside a procedure, so what the clock tree
# finish shares with it lives in the global namespace.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 0.27
set core_bottom [expr {double([$core yMin]) / $units}]

# Find the port clock mux
set gates {}
foreach leg {0 1} {
  lappend gates [lindex [get_cells "u_clock_mux.g_leg*${leg}*.u_gate/*"] 0]
}
set leg_mux [get_cells u_clock_mux.u_leg_mux/*]
set test_mux [get_cells u_clock_mux.u_test_mux/*]
if {[llength $gates] != 2 || ![llength $leg_mux] || ![llength $test_mux]} {
  error "clock preparation: port clock mux not found"
}

# Find the nets of the merged leg clock and of the port clock
# The leg mux drives the test mux, and the test mux the port clock tree.
set ::port_leg_clock [mux_output_net $leg_mux]
set ::port_clock_root [mux_output_net $test_mux]

# Find the middle of a pin in x, in microns
proc port_pin_x {name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}
}

# Gather the port clock mux at the south edge
# Placement leaves the mux in the middle of the core, where the leg clocks
# from the south pins cross half the die to reach it and the merged clock
# crosses it again to the test mux. Each leg gate stands over its own pin, the
# leg mux between them and the test mux toward the scan_clk pin, so that both
# legs see the same short wires.
set leg_x [list [port_pin_x port_clk_a] [port_pin_x port_clk_b]]
set merge_x [expr {([lindex $leg_x 0] + [lindex $leg_x 1]) / 2}]
set scan_x [port_pin_x scan_clk]
foreach cell $gates x $leg_x {
  place_near [sta::sta_to_db_inst $cell] $x [expr {$core_bottom + 2 * $row_height}]
}
foreach cell $leg_mux {
  place_near [sta::sta_to_db_inst $cell] $merge_x [expr {$core_bottom + 4 * $row_height}]
}
foreach cell $test_mux {
  place_near [sta::sta_to_db_inst $cell] [expr {($merge_x + $scan_x) / 2}] [expr {$core_bottom + 6 * $row_height}]
}

# Put each leg's own registers behind a buffer of their own
# The leg pins then drive only their gate and that buffer, both legs alike,
# and the synchronizers, dividers and falling-edge enables of a leg sit by its
# gate.
foreach pin_name {port_clk_a port_clk_b} gate $gates x $leg_x side {-1 1} {
  set net [get_nets $pin_name]
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name [$load instance]] ne [get_full_name $gate]} {
      lappend loads $load
    }
  }
  set buffer_x [expr {$x + $side * 1.0}]
  set buffer [insert_buffer -buffer_cell $::env(LEG_BUFFER_CELL) -load_pins $loads \
    -buffer_name ${pin_name}_leg_buffer -net_name ${pin_name}_leg \
    -location [list $buffer_x $core_bottom]]
  set register_x [expr {$x + $side * 3.0}]
  set row 1
  foreach load $loads {
    set inst [$load instance]
    place_near [sta::sta_to_db_inst $inst] $register_x [expr {$core_bottom + $row * $row_height}]
    if {[string match INV* [[[sta::sta_to_db_inst $inst] getMaster] getName]]} {
      set inverted [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      foreach register [get_pins -of_objects $inverted -filter "direction == input"] {
        place_near [sta::sta_to_db_inst [$register instance]] $register_x [expr {$core_bottom + ($row + 1) * $row_height}]
      }
    }
    incr row 2
  }
  puts "Leg $pin_name: [llength $loads] loads behind [get_full_name $buffer]"
}

# Buffer the scan clock pin
# The pin would otherwise drive two inputs of the test mux gate directly, and
# buffer_ports leaves clock pins alone. The constraints find the test mux by
# name, so that its clock stop stays on the mux.
set scan_loads [get_pins -of_objects [get_nets scan_clk] -filter "direction == input"]
set scan_buffer [insert_buffer -buffer_cell $::env(LEG_BUFFER_CELL) -load_pins $scan_loads \
  -buffer_name scan_clk_buffer -net_name scan_clk_buffered \
  -location [list $scan_x $core_bottom]]
puts "Scan clock: [llength $scan_loads] loads behind [get_full_name $scan_buffer]"

# Take the register files off the clock nets
disconnect_macro_clock_pins [list core_clk $::port_clock_root]

# Legalize the moved cells
detailed_placement
check_placement

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Build trees on the core clock and behind the test mux
# The tree builder stops at the leg gates and the muxes, so the port clock
# tree is named by the net behind the test mux. The leg buffers' nets need no
# tree of their own.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [list core_clk $::port_clock_root]]]
puts "Clock tree roots: core_clk $::port_clock_root"
