# Fallback switch constraints

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The layout flow leaves it unset
# and runs mode layout: func50 with scan_en left free, so that placement and
# repair see the shift paths too. The flow's shift round of the ECO runs
# mode layout_shift: shift, with the client pins left to the partitions as
# in mode layout (see "Port clocks").
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {layout layout_shift func50 func25 shift}} {
  error "fallback_switch.sdc: unknown mode $mode"
}
set client_pins_free [expr {$mode in {layout layout_shift}}]
if {$mode eq "layout_shift"} {
  set mode shift
}

source /opt/signoff/sdc.tcl

# Periods and uncertainty, ps
# Setup uncertainty is 3% of each period, rounded up to 0.1 ps, and hold
# uncertainty 8 ps.
set core_period 888.9
set cfg_period [expr {2 * $core_period}]
set port_a_period 1280.0
set port_b_period 2560.0
set scan_period 10000.0
set hold_uncertainty 8.0
set ports {0 1 2 3 4 5 6 7}
proc setup_uncertainty {period} {
  expr {ceil(0.03 * $period * 10.0 - 1e-6) / 10.0}
}

# Core clock
# The chip PLL runs in every mode. In shift the core clock mux passes
# scan_clk, so there core_clk reaches no register.
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# Configuration clock
# The divider's register toggles on core_clk, and the test mux after it
# carries cfg_clk. The clock is created on the mux's output pin, because the
# tree builder fails on a generated clock at a register's own output. In
# shift the mux passes scan_clk.
proc clock_mux_output {mux net_name} {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $mux/*] -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {![string match $mux/* [get_full_name $load]]} {
        return $pin
      }
    }
  }
  # Synthesis reads the mux as one module, whose output drives the named net.
  set drivers [get_pins -quiet -of_objects [get_nets -quiet $net_name] -filter "direction == output"]
  if {![llength $drivers]} {
    error "fallback_switch.sdc: no output found for $mux"
  }
  return [lindex $drivers 0]
}
if {$mode ne "shift"} {
  create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [clock_mux_output u_cfg_divider.u_test_mux cfg_clk]
  set_clock_uncertainty -setup [setup_uncertainty $cfg_period] [get_clocks cfg_clk]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks cfg_clk]
}

# The layout flow loads both corners in one session, which gives cfg_clk the
# slow corner's latency up to the divider at the fast corner as well. Hold
# repair from cfg_clk into core_clk therefore keeps the difference, 50 ps,
# in hand. Sign-off times one corner at a time and keeps the plain margin.
if {$mode eq "layout"} {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + 50.0}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
}

# Port clocks
# Both legs of every port run in every mode. Each is asynchronous to
# core_clk and to the clocks of the other ports, and reaches only its
# partition's pins.
foreach port $ports {
  create_clock -name port${port}_clk_a -period $port_a_period [get_ports port${port}_clk_a]
  create_clock -name port${port}_clk_b -period $port_b_period [get_ports port${port}_clk_b]
  set_clock_uncertainty -setup [setup_uncertainty $port_a_period] [get_clocks port${port}_clk_a]
  set_clock_uncertainty -setup [setup_uncertainty $port_b_period] [get_clocks port${port}_clk_b]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks "port${port}_clk_a port${port}_clk_b"]
}

# Scan clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [setup_uncertainty $scan_period] [get_clocks scan_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks scan_clk]

# Clock muxes
# The mux cells are built free of glitches, so the timer passes both inputs
# to the output whatever the select. The input that test_mode leaves out is
# disabled at each mux: scan_clk in the functional modes, and in shift
# core_clk at the core mux and the divided clock at the divider's mux.
proc source_port {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port]} {
      return [get_full_name [lindex $port 0]]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set inputs [get_pins -quiet -of_objects [get_cells -quiet -of_objects $driver] -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $inputs] != 1} {
      return ""
    }
    set pin $inputs
  }
  return ""
}
# Only cells of more than one input count as the mux: the layout puts
# buffers and delay chains before and behind it under the same name, and
# in shift a chain behind the divider's mux, which traces to no port, was
# disabled as an unselected leg, which left the configuration registers
# without a clock.
proc unselected_mux_pins {mux select kept} {
  set pins {}
  foreach cell [get_cells -quiet $mux/*] {
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] < 2} continue
    foreach pin $inputs {
      if {[source_port $pin] ni [list $select $kept]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
if {$mode eq "shift"} {
  set unselected [concat [unselected_mux_pins u_core_clock_mux test_mode scan_clk] \
    [unselected_mux_pins u_cfg_divider.u_test_mux test_mode scan_clk]]
} else {
  set unselected [concat [unselected_mux_pins u_core_clock_mux test_mode core_clk] \
    [unselected_mux_pins u_cfg_divider.u_test_mux test_mode ""]]
}
if {[llength $unselected]} {
  set_disable_timing $unselected
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories and register files have a typical view only, so they get 10%.
set typical_only_macros [get_lib_cells -quiet \
  {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late -cell_delay 1.10 $typical_only_macros

# Test mode
# test_mode selects scan_clk in the core clock mux, in the divider's test mux
# and in every partition, so it is held at 0 in the functional modes and the
# layout mode, and at 1 in shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# scan_en selects the scan input of every register. It is held in the
# sign-off modes and left free in the layout mode.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "layout"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Client interfaces
# Each port's pins go straight to its partition, whose registers sit next to
# them. The shim keeps 65% of the port period, counted from the port clock
# of the mode. In shift every port has half the scan period.
foreach port $ports {
  set client_inputs [get_ports "port${port}_rx_* port${port}_tx_slot_*"]
  set client_outputs [get_ports "port${port}_tx_valid port${port}_tx_client* port${port}_tx_header* port${port}_tx_data*"]
  if {$mode in {layout func50}} {
    set client_clock port${port}_clk_a
    set client_budget [expr {0.65 * $port_a_period}]
  } elseif {$mode eq "func25"} {
    set client_clock port${port}_clk_b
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
}

# The budgets count from the mean clock arrival at the partitions' port
# registers, which the partitions' timing views hide behind 420 ps of their
# own tree, so the top times these pins from the clock pin. The layout
# modes leave them to the partitions and to flat timing, and repair only
# their slew and load.
if {$client_pins_free} {
  foreach port $ports {
    set_false_path -from [get_ports "port${port}_rx_* port${port}_tx_slot_*"]
    set_false_path -to [get_ports "port${port}_tx_valid port${port}_tx_client* port${port}_tx_header* port${port}_tx_data*"]
  }
}

# AXI4-Lite
# The master runs on core_clk and moves only at the rising edges of cfg_clk,
# so the slave's pins keep 45% of the cfg_clk period outside.
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* \
  s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready \
  s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
if {$mode eq "shift"} {
  set axi_clock scan_clk
  set axi_budget [expr {0.50 * $scan_period}]
} else {
  set axi_clock cfg_clk
  set axi_budget [expr {0.45 * $cfg_period}]
}
set axi_arrival [at_mean_arrival $axi_clock]
set_input_delay {*}$axi_arrival -max $axi_budget $axi_inputs
set_input_delay {*}$axi_arrival -min 0.0 $axi_inputs
set_output_delay {*}$axi_arrival -max $axi_budget $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0 $axi_outputs

# cfg_phase leaves a core_clk register and is sampled by the master on
# every core_clk edge, so it keeps 45% of the core period outside.
if {$mode eq "shift"} {
  set phase_clock scan_clk
  set phase_budget [expr {0.50 * $scan_period}]
} else {
  set phase_clock core_clk
  set phase_budget [expr {0.45 * $core_period}]
}
set phase_arrival [at_mean_arrival $phase_clock]
set_output_delay {*}$phase_arrival -max $phase_budget [get_ports cfg_phase]
set_output_delay {*}$phase_arrival -min 0.0 [get_ports cfg_phase]

# Scan interface
# In shift the tester strobes every chain at half the scan period.
if {$mode eq "shift"} {
  set scan_arrival [at_mean_arrival scan_clk]
  set scan_inputs [get_ports {scan_in* scan_en test_mode}]
  set_input_delay {*}$scan_arrival -max [expr {0.50 * $scan_period}] $scan_inputs
  set_input_delay {*}$scan_arrival -min 0.0 $scan_inputs
  set_output_delay {*}$scan_arrival -max [expr {0.50 * $scan_period}] [get_ports scan_out*]
  set_output_delay {*}$scan_arrival -min 0.0 [get_ports scan_out*]
}

# In the other modes scan_en is low and the tester samples nothing, so the
# chain pins have no budget there. They are bounded by the shift budget
# instead, counted from the pin.
if {$mode ne "shift"} {
  set scan_bound [expr {0.50 * $scan_period}]
  set_max_delay $scan_bound -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay $scan_bound -ignore_clock_latency -to [get_ports scan_out*]
  # Hold is not checked on pins that nothing samples in these modes.
  set_false_path -hold -from [get_ports scan_in*]
  set_false_path -hold -to [get_ports scan_out*]
}

# scan_en is static in functional operation and is signed off in shift. The
# layout mode leaves it free, and untimed, so that repair does not chase its
# paths into registers of unrelated clocks.
if {$mode eq "layout"} {
  set_false_path -from [get_ports scan_en]
}

# Asynchronous inputs and crossings
# Every bound below is one core period, the shortest period on either side.
set crossing_bound $core_period

# core_rst_n and cfg_rst_n are asynchronous to every clock and enter the
# top's reset synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# Hold is not checked where the synchronizer resolves the change.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# The bound of a crossing into a partition holds up to the first stage of
# the partition's synchronizer, and the partition's constraints take the
# whole period from its pin as well. The top keeps the period less a share
# for the partition's part. On the third pass flat timing added 860 ps at
# the top to 130 ps inside u_port7 for time_gray, 136 ps over the bound, and
# on the fourth pass's second build 716 ps to 134 ps for core_rst_n into
# u_port0, 3 ps over.
set partition_crossing_share 250.0
set top_crossing_bound [expr {$crossing_bound - $partition_crossing_share}]

# The partitions take core_rst_n and their own port reset raw, and
# synchronize both inside.
set partition_resets [get_pins {u_port*/core_rst_n u_port*/port_rst_n}]
set_max_delay $top_crossing_bound -ignore_clock_latency -to $partition_resets
# A bound from a port outranks one to a pin, so core_rst_n into the
# partitions names both ends.
set_max_delay $top_crossing_bound -ignore_clock_latency -from [get_ports core_rst_n] -to $partition_resets
# Hold is not checked into the partitions' reset synchronizers.
set_false_path -hold -to $partition_resets

# The partition's view times switch_ready and time_gray against its port
# clock pin alone, with a setup value that credits the port clock tree (about
# -230 ps at the slow corner), so the top's bound to the pin admits that much
# more. Their share covers the credit as well as the path inside. On the
# fourth pass the 639 ps bound let time_gray reach u_port7's pin at 778 ps,
# and flat timing found the whole path 15 ps over the period.
set partition_port_crossing_share 400.0
set top_port_crossing_bound [expr {$crossing_bound - $partition_port_crossing_share}]

# switch_ready leaves a core_clk register and each partition synchronizes
# it into its port clock.
set_max_delay $top_port_crossing_bound -ignore_clock_latency -to [get_pins u_port*/switch_ready]
# Hold is not checked into the partitions' synchronizers.
set_false_path -hold -to [get_pins u_port*/switch_ready]

# time_gray is the Gray-coded time base, synchronized bit by bit into each
# port clock. One bit changes at a time, once in 8 core cycles.
set_max_delay $top_port_crossing_bound -ignore_clock_latency -to [get_pins u_port*/time_gray*]
# Hold is not checked into the partitions' synchronizers.
set_false_path -hold -to [get_pins u_port*/time_gray*]
