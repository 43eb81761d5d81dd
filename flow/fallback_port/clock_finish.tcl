# Clock tree finish of the port partition

source [file join [file dirname [info script]] .. common clock_tools.tcl]

# Hang the register files on the register trees
hang_macro_clock_pins

# Time with the built trees
# The constraints are read again so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the core clock up to its insertion target
set corner $::env(CLOCK_TARGET_CORNER)
delay_net core_clk core_clk_delay $::env(CORE_CLOCK_INSERTION) [list mean_clock_arrival core_clk $corner]

# Balance the port tree with the core tree for shift
# In shift the scan clock reaches the core registers through the core_clk
# pin and the port registers through the test mux, and the paths between
# the trees are timed. Buffers behind the test mux delay the port tree up to
# the core tree, at the fast corner, where hold binds. The port tree from the
# scan pin is taken as the port clock's insertion behind the test mux input.
set test_mux_input ""
foreach pin [get_pins -of_objects [get_nets $::port_leg_clock] -filter "direction == input"] {
  if {[string match u_clock_mux.u_test_mux/* [get_full_name [$pin instance]]]} {
    set test_mux_input [get_full_name $pin]
  }
}
set balance_corner $::env(CLOCK_BALANCE_CORNER)
delay_net $::port_clock_root port_clk_tree_delay [mean_clock_arrival core_clk $balance_corner] [list apply {{pin corner} {
  expr {[mean_clock_arrival port_clk_a $corner] - [pin_arrival $pin port_clk_a $corner]}
}} $test_mux_input $balance_corner]

# Delay the port clock up to its insertion target ahead of the test mux
# The chain between the leg mux and the test mux times the functional clock
# alone. With all of the port clock's delay behind the test mux the trees
# stood 150 ps apart in shift, and the core-side outputs missed hold by 94 ps
# against the mean arrival.
delay_net $::port_leg_clock port_clk_delay $::env(PORT_CLOCK_INSERTION) [list mean_clock_arrival port_clk_a $corner]

# Legalize the delay buffers
detailed_placement

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the trees
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
