# Pin placement of the port partition

# The flow sources this file inside a procedure, so what the procedure
# below shares lives in the global namespace.
set block [ord::get_db_block]
set ::pin_units [$block getDbUnitsPerMicron]
set ::pin_die [$block getDieArea]
set ::pin_layer M5
set ::pin_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $::pin_layer]] getGridX]
set ::pin_taken {}

# Place a row of pins
# The ports are spread evenly from one share of the die width to another,
# each on the free M5 track nearest its place.
proc place_pin_row {edge patterns from to} {
  set units $::pin_units
  set die_width [expr {double([$::pin_die dx]) / $units}]
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  set count [llength $names]
  set y [expr {double($edge eq "north" ? [$::pin_die yMax] : [$::pin_die yMin]) / $units}]
  set index 0
  foreach name $names {
    set x [expr {($from + ($to - $from) * ($index + 0.5) / $count) * $die_width}]
    set best ""
    foreach track $::pin_tracks {
      if {[dict exists $::pin_taken $edge,$track]} continue
      if {$best eq "" || abs($track - $x * $units) < abs($best - $x * $units)} {
        set best $track
      }
    }
    dict set ::pin_taken $edge,$best 1
    place_pin -pin_name $name -layer $::pin_layer -location [list [expr {double($best) / $units}] $y] \
      -force_to_die_boundary
    incr index
  }
  puts "Placed $count pins on the $edge edge from [expr {round(100 * $from)}]% to [expr {round(100 * $to)}]%"
}

# Cell write, north-west
place_pin_row north {cell_wr_valid cell_wr_ready cell_wr_data*} 0.01 0.45

# Core clock, resets, time base, dequeue and register bus, north middle
place_pin_row north {core_clk core_rst_n switch_ready time_gray* deq_slot deq_valid deq_client* \
  reg_req reg_write reg_addr* reg_wdata* reg_done reg_error reg_rdata*} 0.45 0.55

# Cell read, north-east
place_pin_row north {cell_rd_valid cell_rd_empty cell_rd_data*} 0.55 0.99

# Client receive and transmit slots, south-west
place_pin_row south {rx_valid rx_client* rx_header* rx_data* tx_slot_valid tx_slot_client*} 0.02 0.42

# Port clocks, port reset and scan, south middle
place_pin_row south {port_clk_a port_clk_b port_rst_n scan_clk test_mode scan_en scan_in* scan_out*} 0.42 0.58

# Client transmit, south-east
place_pin_row south {tx_valid tx_client* tx_header* tx_data*} 0.58 0.98

# Check that every port has its pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
