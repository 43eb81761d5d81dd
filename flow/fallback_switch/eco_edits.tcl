# Hand edits of the top's first ECO round

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Delay the scan inputs
# Each scan input is timed in shift from 0 ps against the mean scan clock
# arrival, and the first flop of a chain on the top or in a partition can be
# clocked later than that mean. A buffer at each scan input port takes part
# of the hold that the shift rounds insert. Those rounds repair to just under
# 0 on the open extractor's parasitics, where sign-off found 14 scan inputs
# up to 5.1 ps short at the fast corner, so the last round adds a second
# buffer (eco_last_edits.tcl).
foreach port [get_ports scan_in*] {
  set port_name [get_full_name $port]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set x [expr {double(min(max([$box xMin], [$core xMin]), [$core xMax] - $units)) / $units}]
  set y [expr {double(min(max([$box yMin], [$core yMin]), [$core yMax] - $units)) / $units}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $port]] \
    -location [list $x $y] -buffer_name scan_in_delay -net_name scan_in_delay_net
}
puts "[llength [get_ports scan_in*]] scan inputs: a delay buffer each"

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
