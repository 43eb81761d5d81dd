# Hand edits of the top's last ECO round

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Delay the scan inputs again
# The shift rounds leave the scan inputs just under 0 ps of hold on the open
# extractor's parasitics, and sign-off read up to 2.8 ps less at the fast
# corner on the layout that had only the first round's buffers. A second
# buffer at each port, after those rounds, gives about 10 ps, against more
# than 4 ns of setup in shift.
foreach port [get_ports scan_in*] {
  set port_name [get_full_name $port]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set x [expr {double(min(max([$box xMin], [$core xMin]), [$core xMax] - $units)) / $units}]
  set y [expr {double(min(max([$box yMin], [$core yMin]), [$core yMax] - $units)) / $units}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $port]] \
    -location [list $x $y] -buffer_name scan_in_margin -net_name scan_in_margin_net
}
puts "[llength [get_ports scan_in*]] scan inputs: a second delay buffer each"

# Delay the cfg_phase output
# The register stands by its pin, and flat timing of both levels, which
# counts the output's hold from the mean clock arrival over both levels,
# found it 11.4 ps short at the fast corner, where the register is clocked
# about 90 ps before that mean. Two buffers at the pin give about 25 ps,
# and the path from the register to the port holds only two other cells,
# so setup at the slow corner can spare them.
set phase_box [[lindex [[$block findBTerm cfg_phase] getBPins] 0] getBBox]
set x [expr {double([$phase_box xMin]) / $units}]
set y [expr {double(min([$phase_box yMin], [$core yMax] - $units)) / $units}]
foreach name {cfg_phase_delay cfg_phase_margin} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects [get_ports cfg_phase]]] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
}
puts "cfg_phase: two delay buffers at ($x, $y)"
