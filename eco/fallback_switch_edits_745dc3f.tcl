# Hand edits of the top's first ECO round

# Delay cfg_phase
# cfg_phase leaves a register on the divider's early tap, about 180 ps
# before the mean core clock arrival at the fast corner, and the master
# samples it on every core_clk edge. Flat timing counts that mean over the
# registers of both levels, which the top's own timing cannot see behind
# the partitions' views, and on the fourth pass's second build it found the
# output's hold 33.8 ps short at the fast corner. Four delay cells at the
# port give it about 50 ps at that corner. In the clock trial, whose
# partitions' registers come level with the top's, the fourth cell cost the
# output 12.6 ps of setup at the slow corner, so three go in.
set port_net [get_nets -of_objects [get_ports cfg_phase]]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set box [[lindex [[$block findBTerm cfg_phase] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {double(min(max([$box xMin], [$core xMin]), [$core xMax] - $units)) / $units}]
set y [expr {double(min(max([$box yMin], [$core yMin]), [$core yMax] - $units)) / $units}]
set cells [expr {[info exists ::env(CLOCK_TRIAL)] && $::env(CLOCK_TRIAL) eq "1" ? 3 : 4}]
for {set index 0} {$index < $cells} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $port_net] -location [list $x $y] \
    -buffer_name cfg_phase_delay -net_name cfg_phase_delay_net
}
puts "cfg_phase: $cells delay cells at ($x, $y)"

# Delay the read answer into u_port4
# Flat timing of the layout round of the egress share found the read answer
# bit 525 from the east repeater 1.8 ps short of hold into u_port4's
# dequeue requester at the fast corner, where the top's timing through the
# partition's view met it. The path has over 400 ps of setup at the slow
# corner, so one buffer above the partition's pin on its north edge takes
# the hold.
set answer_pin [get_pins {u_port4/cell_rd_data[525]}]
set box [[$block findITerm [get_full_name $answer_pin]] getBBox]
set x [expr {double([$box xMin]) / $units}]
set y [expr {double([$box yMax]) / $units + 2.0}]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $answer_pin -location [list $x $y] \
  -buffer_name read_answer_delay -net_name read_answer_delay_net
puts "[get_full_name $answer_pin]: a delay buffer at ($x, $y)"
