# Layout tool settings of the top's global routing
# Sourced before global routing.

# Keep the core clock trunk on the upper layers
# On the fourth pass's second build the router took the core trunk's long
# nets, in the crowded bus band over the partitions, onto M2 to M4, and the
# partitions' core_clk pins came 70 to 75 ps later than on the third pass.
# The trunk's nets keep to M5 to M7, as far as the pins allow.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match core_clk_trunk* [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
if {![llength $trunk_nets]} {
  error "global route hook: no core trunk nets found"
}
set_net_routing -layers M5-M7 [get_nets $trunk_nets]
puts "Core trunk: [llength $trunk_nets] nets kept to M5-M7"
