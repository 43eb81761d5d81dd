# Port partition constraints

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The layout flow leaves it unset
# and runs mode layout: func50 with scan_en left free, so that placement and
# repair see the shift paths too.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {layout func50 func25 shift}} {
  error "fallback_port.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Periods and uncertainty, ps
# Setup uncertainty is 3% of each period, rounded up to 0.1 ps, and hold
# uncertainty 8 ps.
set core_period 888.9
set port_a_period 1280.0
set port_b_period 2560.0
set scan_period 10000.0
set hold_uncertainty 8.0
proc setup_uncertainty {period} {
  expr {ceil(0.3 * $period - 1e-6) / 10.0}
}

# Core clock
# In shift the top drives scan_clk into the core_clk pin, so there the pin
# carries the scan clock.
if {$mode ne "shift"} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks core_clk]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]
}

# Port clocks
# Both legs run in every mode, because the mux's own synchronizers and the
# stopped-clock detector sit on the raw leg clocks.
create_clock -name port_clk_a -period $port_a_period [get_ports port_clk_a]
create_clock -name port_clk_b -period $port_b_period [get_ports port_clk_b]
set_clock_uncertainty -setup [setup_uncertainty $port_a_period] [get_clocks port_clk_a]
set_clock_uncertainty -setup [setup_uncertainty $port_b_period] [get_clocks port_clk_b]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {port_clk_a port_clk_b}]

# Scan clock
if {$mode eq "shift"} {
  create_clock -name scan_clk -period $scan_period [get_ports {scan_clk core_clk}]
} else {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
}
set_clock_uncertainty -setup [setup_uncertainty $scan_period] [get_clocks scan_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they get 10%.
set typical_only_macros [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late -cell_delay 1.10 $typical_only_macros

# Test mode
# test_mode selects scan_clk for every register of the port clock, so it is
# held at 0 in the functional modes and the layout mode, and at 1 in shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# scan_en selects the scan input of every register. It is held in the
# sign-off modes and left free in the layout mode, where shift paths then get
# hold repair on the functional clocks.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "layout"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port clock mux
# rate_select is written only while the port is held in reset, so each mode
# holds the two leg enables of the glitch-free mux as that mode sets them. In
# shift the test mux deselects both legs, and they are held as in func50.
# Mapped enable registers drive QN, which reads inverted.
proc hold_register_output {pattern value} {
  set inverted [get_pins -quiet $pattern/QN]
  if {[llength $inverted]} {
    set_case_analysis [expr {1 - $value}] $inverted
  } else {
    set_case_analysis $value [get_pins $pattern/Q]
  }
}
set leg_b_selected [expr {$mode eq "func25"}]
hold_register_output {u_clock_mux.g_leg*0*.enable*} [expr {!$leg_b_selected}]
hold_register_output {u_clock_mux.g_leg*1*.enable*} $leg_b_selected

# Port clock test mux
# The mux is found by its instance name, because the scan_clk pin reaches it
# through a buffer once the clock tree is prepared. Its gate is the one cell
# with more than one input, since the flow names buffers on the mux's nets
# inside the mux, the scan_clk buffer among them. Synthesis reads the mux as
# one module and gives the module's own output.
set test_mux_output {}
foreach cell [get_cells -quiet u_clock_mux.u_test_mux/*] {
  if {[llength [get_pins -of_objects $cell -filter "direction == input"]] > 1} {
    lappend test_mux_output {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
if {![llength $test_mux_output]} {
  set test_mux_output [get_pins u_clock_mux.u_test_mux/clk_out]
}

# The test mux keeps a consensus term for glitch-free switching, through
# which the timer would pass the deselected clock in spite of the case
# analysis. The deselected clocks are stopped at the mux output.
if {$mode eq "shift"} {
  set_sense -type clock -stop_propagation -clocks [get_clocks {port_clk_a port_clk_b}] $test_mux_output
} else {
  set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] $test_mux_output
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Client interface
# The slicing shim drives and samples the client pins without a register, so
# 65% of the port period lies outside. In shift every port has half the scan
# period.
set client_inputs [get_ports {rx_* tx_slot_*}]
set client_outputs [get_ports {tx_valid tx_client* tx_header* tx_data*}]
if {$mode in {layout func50}} {
  set client_clock port_clk_a
  set client_budget [expr {0.65 * $port_a_period}]
} elseif {$mode eq "func25"} {
  set client_clock port_clk_b
  set client_budget [expr {0.65 * $port_b_period}]
} else {
  set client_clock scan_clk
  set client_budget [expr {0.50 * $scan_period}]
}
set client_arrival [at_mean_arrival $client_clock]
set_input_delay {*}$client_arrival -max $client_budget $client_inputs
set_input_delay {*}$client_arrival -min 0.0 $client_inputs
set_output_delay {*}$client_arrival -max $client_budget $client_outputs
set_output_delay {*}$client_arrival -min 0.0 $client_outputs

# Core interface
# Every core-side port leaves or enters a register on each side. Of a
# flop-to-flop path at the top, the top keeps 650 ps for its wires, repeaters,
# setup and clock-to-output, and the partition keeps 239 ps (27% of the
# period) for its own register and the wire to the pin, uncertainty included.
set core_inputs [get_ports {cell_wr_ready deq_slot cell_rd_* reg_req reg_write reg_addr* reg_wdata*}]
set core_outputs [get_ports {cell_wr_valid cell_wr_data* deq_valid deq_client* reg_done reg_error reg_rdata*}]
if {$mode eq "shift"} {
  set core_clock scan_clk
  set core_budget [expr {0.50 * $scan_period}]
} else {
  set core_clock core_clk
  set core_budget 650.0
}
set core_arrival [at_mean_arrival $core_clock]
set_input_delay {*}$core_arrival -max $core_budget $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max $core_budget $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# Scan interface
# Chains 0 and 1 run on core_clk and chains 2 and 3 on the port clock. The
# tester strobes at half the scan period in shift. In the other modes the
# scan ports carry nothing that is sampled, and get half of their chain's
# functional period.
if {$mode eq "shift"} {
  set scan_arrival [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_arrival -max [expr {0.50 * $scan_period}] [get_ports {scan_in* scan_en}]
  set_input_delay {*}$scan_arrival -min 0.0 [get_ports {scan_in* scan_en}]
  set_output_delay {*}$scan_arrival -max [expr {0.50 * $scan_period}] [get_ports scan_out*]
  set_output_delay {*}$scan_arrival -min 0.0 [get_ports scan_out*]
} else {
  set scan_core_arrival [at_mean_arrival core_clk]
  set scan_port_arrival [at_mean_arrival $client_clock]
  set scan_core_budget [expr {0.50 * $core_period}]
  set scan_port_budget [expr {0.50 * [get_property [get_clocks $client_clock] period]}]
  set_input_delay {*}$scan_core_arrival -max $scan_core_budget [get_ports {scan_in[0] scan_in[1]}]
  set_input_delay {*}$scan_core_arrival -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
  set_input_delay {*}$scan_port_arrival -max $scan_port_budget [get_ports {scan_in[2] scan_in[3]}]
  set_input_delay {*}$scan_port_arrival -min 0.0 [get_ports {scan_in[2] scan_in[3]}]
  set_output_delay {*}$scan_core_arrival -max $scan_core_budget [get_ports {scan_out[0] scan_out[1]}]
  set_output_delay {*}$scan_core_arrival -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
  set_output_delay {*}$scan_port_arrival -max $scan_port_budget [get_ports {scan_out[2] scan_out[3]}]
  set_output_delay {*}$scan_port_arrival -min 0.0 [get_ports {scan_out[2] scan_out[3]}]
}

# scan_en is static in functional operation and is signed off in shift. The
# layout mode leaves it free, and untimed, so that repair does not chase its
# paths into registers of unrelated clocks.
if {$mode eq "layout"} {
  set_false_path -from [get_ports scan_en]
}

# Asynchronous inputs and crossings
# A Gray count, a toggle or an asynchronous input is bounded by one core
# period, the shorter clock on either side, so that it settles within one
# period of its reader. Data that a synchronized pointer, toggle or enable
# qualifies is bounded by one period of its reader.
if {$mode eq "func25"} {
  set port_period $port_b_period
} else {
  set port_period $port_a_period
}

# The asynchronous inputs get a zero delay on the core clock, from which
# the bounds below start.
set asynchronous_inputs [get_ports {core_rst_n port_rst_n switch_ready time_gray*}]
set_input_delay 0.0 -clock $core_clock $asynchronous_inputs

# The resets are asynchronous to every clock and enter reset synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}]
# Hold is not checked where the reader's own synchronizer resolves the change.
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}]

# switch_ready comes from a core_clk register of the top and is synchronized
# into the port clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports switch_ready]
# Hold is not checked into the synchronizer.
set_false_path -hold -from [get_ports switch_ready]

# time_gray is the top's Gray-coded time base, synchronized bit by bit into
# the port clock. One bit changes at a time, once in 8 core cycles.
set_max_delay $core_period -ignore_clock_latency -from [get_ports time_gray*]
# Hold is not checked into the synchronizers.
set_false_path -hold -from [get_ports time_gray*]

# Gray pointers, request, release and arrival toggles, client enables and
# the rate select cross between core_clk and the leg and port clocks through
# two-flop synchronizers. Each first stage is bounded from every clock but
# its own, so that the path from its own reset keeps the normal check.
set synchronizers [get_cells {*.stage1*}]
foreach capture [all_clocks] {
  set inputs {}
  foreach cell $synchronizers {
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    if {$capture in [get_property $clock_pin clocks]} {
      lappend inputs {*}[get_pins -of_objects $cell -filter "name == D"]
    }
  }
  set launch [lsearch -all -inline -not -exact [all_clocks] $capture]
  if {![llength $inputs] || ![llength $launch]} continue
  set_max_delay $core_period -ignore_clock_latency -from $launch -to $inputs
  # Hold is not checked into the synchronizers.
  set_false_path -hold -from $launch -to $inputs
}

# The leg dividers and leg enables take asynchronous clears from core_clk
# registers, which change only in reset or while that leg's clock stands.
set leg_clears [get_cells {u_clock_mux.toggle_clear* u_clock_mux.g_leg*.stopped*}]
set_max_delay $core_period -ignore_clock_latency -from $leg_clears -to [get_clocks {port_clk_a port_clk_b}]
# Hold and removal are not checked on the leg clears.
set_false_path -hold -from $leg_clears -to [get_clocks {port_clk_a port_clk_b}]

# The remaining crossings carry data that stays still while the other side
# reads it. In shift both sides run on scan_clk and only the scan inputs of
# the registers are timed.
if {$mode ne "shift"} {
  set port_clock $client_clock

  # The ingress FIFO's headers are read on core_clk only for cells that the
  # synchronized commit pointer shows.
  set ingress_headers [get_cells {u_ingress_path.u_fifo.header_array*}]
  set_max_delay $core_period -ignore_clock_latency -from $ingress_headers -to [get_clocks core_clk]
  # Hold is not checked on the qualified ingress headers.
  set_false_path -hold -from $ingress_headers -to [get_clocks core_clk]

  # The egress FIFO's slot entries are read on the port clock only for slots
  # that the synchronized arrival toggle shows.
  set egress_entries [get_cells {u_egress_fifo.entry_*}]
  set_max_delay $port_period -ignore_clock_latency -from $egress_entries -to [get_clocks $port_clock]
  # Hold is not checked on the qualified egress entries.
  set_false_path -hold -from $egress_entries -to [get_clocks $port_clock]

  # A counter read holds its selection from before the request toggle until
  # the acknowledge, and the answer from the acknowledge until the next read.
  set counter_select [get_cells {u_port_registers.counter_select*}]
  set_max_delay $port_period -ignore_clock_latency -from $counter_select -to [get_clocks $port_clock]
  # Hold is not checked on the held counter selection.
  set_false_path -hold -from $counter_select -to [get_clocks $port_clock]
  set counter_data [get_cells {u_client_counters.read_data*}]
  set_max_delay $core_period -ignore_clock_latency -from $counter_data -to [get_clocks core_clk]
  # Hold is not checked on the held counter answer.
  set_false_path -hold -from $counter_data -to [get_clocks core_clk]

  # Client queue, delay, lead and poll change only while the client's enable
  # is clear, and the enable itself is synchronized.
  set client_settings [get_cells {u_port_registers.client_queue* u_port_registers.client_delay*
    u_port_registers.client_lead* u_port_registers.client_poll*}]
  set_max_delay $port_period -ignore_clock_latency -from $client_settings -to [get_clocks $port_clock]
  # Hold is not checked on the static client settings.
  set_false_path -hold -from $client_settings -to [get_clocks $port_clock]
}
