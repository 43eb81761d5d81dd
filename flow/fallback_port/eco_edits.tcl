# Hand edits of the partition's first ECO round

# Buffer leg B's enable
# The enable of leg B drives the leg A request synchronizer, the leg mux
# select and leg B's gate across the clock mux. Case analysis holds it in
# every mode, so the repair leaves its slew alone, and the inverter after the
# enable register gave 332 ps at the slow corner against 320 ps. A strong
# buffer next to that inverter takes over the loads.
set enable_pin [get_pins {u_clock_mux.g_leg[0].u_request_sync.stage1[0]$_DFF_P_/D}]
set enable_net [get_nets -of_objects $enable_pin]
set driver [get_pins -of_objects $enable_net -filter "direction == output"]
set driver_cell [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
set location [$driver_cell getLocation]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr {double([lindex $location 0]) / $units}]
set y [expr {double([lindex $location 1]) / $units}]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_full_name $enable_net] -location [list $x $y] \
  -buffer_name leg_enable_buffer -net_name leg_enable_buffered
puts "leg B enable: BUFx4f_ASAP7_75t_R after [get_full_name $driver] at ($x, $y)"
