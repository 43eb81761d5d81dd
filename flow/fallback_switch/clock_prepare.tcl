# Clock tree preparation of the top

source [file join [file dirname [info script]] .. common clock_tools.tcl]

# The flow sources this file inside a procedure, so what the clock tree
# finish shares with it lives in the global namespace.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the roots of the core and configuration trees
set core_mux [get_cells u_core_clock_mux/*]
set cfg_mux [get_cells u_cfg_divider.u_test_mux/*]
if {![llength $core_mux] || ![llength $cfg_mux]} {
  error "clock preparation: core clock mux or divider test mux not found"
}
set ::core_clock_root [mux_output_net $core_mux]
set ::cfg_clock_root [mux_output_net $cfg_mux]

# Make the core clock mux SLVT in the clock trial
# Its cells are the one stage that the top's registers and the partitions
# share, and synthesis chose them by the mux's data timing.
if {[clock_trial]} {
  foreach cell $core_mux {
    set inst [sta::sta_to_db_inst $cell]
    set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "_ASAP7_75t_$::env(CORE_MUX_VT)"]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
      error "clock preparation: no cell $name for the core clock mux"
    }
    $inst swapMaster $master
  }
}

# Find the partitions
set ::partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fallback_port"} {
    lappend ::partitions [$inst getName]
  }
}
set ::partitions [lsort -dictionary $::partitions]
if {[llength $::partitions] != 8} {
  error "clock preparation: found [llength $::partitions] partitions, not 8"
}

# Middle of a pin, in microns
proc pin_middle {name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set units [$block getDbUnitsPerMicron]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $units}] [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
}

# Name of the net that a new buffer drives
# insert_buffer appends a number to the net name that it is given.
proc buffer_output_net {buffer} {
  get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}

# Input pins on a net whose instances pass a test
proc net_loads {net_name test} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {[apply $test [$pin instance]]} {
      lappend loads $pin
    }
  }
  return $loads
}
set is_partition {{inst} {expr {[get_property $inst ref_name] eq "fallback_port"}}}
set is_any {{inst} {expr 1}}

# Buffer the clock pins
# Each clock pin meets one buffer at the pin, which the sign-off's port
# check asks for and buffer_ports leaves out. The port clock legs get the
# same cell, so that they stay alike.
set clock_pins [list core_clk scan_clk]
foreach port [get_ports port*_clk_*] {
  lappend clock_pins [get_full_name $port]
}
foreach name $clock_pins {
  set loads [net_loads $name $is_any]
  set buffer [insert_buffer -buffer_cell $::env(PIN_BUFFER_CELL) -load_pins $loads \
    -buffer_name ${name}_buffer -net_name ${name}_buffered -location [pin_middle $name]]
  set buffered($name) [buffer_output_net $buffer]
}
puts "Buffered [llength $clock_pins] clock pins"

# Find where the core clock mux stands
set mux_driver [get_pins -of_objects [get_nets $::core_clock_root] -filter "direction == output"]
lassign [[sta::sta_to_db_inst [$mux_driver instance]] getLocation] mux_x mux_y
set mux_location [list [expr {double($mux_x) / $units}] [expr {double($mux_y) / $units}]]
set ::mux_location $mux_location
set ::cfg_mux_cells $cfg_mux

# Find the divider's register and the cells between it and the test mux
set divider_pins {}
set divider_cells {}
foreach pin [get_pins -of_objects $cfg_mux -filter "direction == input"] {
  set path {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set clock_pin [get_pins -quiet [get_full_name [$driver instance]]/CLK]
    if {[llength $clock_pin]} {
      lappend divider_pins $clock_pin
      lappend divider_cells {*}$path [$driver instance]
      break
    }
    lappend path [$driver instance]
    set pin [get_pins -of_objects [$driver instance] -filter "direction == input"]
    if {[llength $pin] != 1} break
  }
}
set divider_pins [lsort -unique $divider_pins]
if {[llength $divider_pins] != 1} {
  error "clock preparation: found [llength $divider_pins] divider registers, not 1"
}

# Gather the divider at the core clock mux
# Placement puts the divider by the configuration registers, far from the
# mux, and the tap's wire and the divided clock's then took 300 ps. The
# divider's register, the gates after it and the test mux stand by the core
# clock mux instead, and an inverter there is sized up, because the smallest
# one took 75 ps into the mux.
set row 2
foreach cell [concat [lsort -unique $divider_cells] $cfg_mux] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(DIVIDER_INVERTER_CELL)]
  }
  place_near $inst [lindex $mux_location 0] [expr {[lindex $mux_location 1] - $row * 0.27}]
  incr row
}

# Gather the logic in front of the divider's register as well
# reset_seen and reset_seen_late find the cycle after the core reset's
# release and feed the divider's register, which sits on the early tap.
# Placed by the reset synchronizer, they reached it from the late end of the
# register tree over a chain of buffers, and missed setup by 104 ps once the
# top's registers followed the partitions' later clock. The register's data
# cone, up to the registers that start it, stands by the mux too.
set divider_name [get_full_name [$divider_pins instance]]
set cone_cells {}
set frontier [get_pins $divider_name/D]
for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
  set next {}
  foreach pin $frontier {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set name [get_full_name [$driver instance]]
    if {$name eq $divider_name || $name in $cone_cells} continue
    if {[[[sta::sta_to_db_inst [$driver instance]] getMaster] isBlock]} continue
    lappend cone_cells $name
    if {![llength [get_pins -quiet $name/CLK]]} {
      lappend next {*}[get_pins -of_objects [$driver instance] -filter "direction == input"]
    }
  }
  set frontier $next
}
foreach name $cone_cells {
  place_near [sta::sta_to_db_inst [get_cells $name]] [lindex $mux_location 0] \
    [expr {[lindex $mux_location 1] - $row * 0.27}]
  incr row
}
puts "Divider: [llength $cone_cells] cells of its data cone gathered at the core clock mux"

# Give the divided clock a strong register with its own output
# The register's output also feeds its own next state, cfg_phase and the
# scan chain, whose wires took 260 ps from the smallest scan flop. Those
# loads go behind a buffer, and the register is the largest scan flop.
set divider [sta::sta_to_db_inst [$divider_pins instance]]
$divider swapMaster [[ord::get_db] findMaster [regsub {x[0-9]+_} [[$divider getMaster] getName] {x4_}]]
set divider_output [get_pins -of_objects [$divider_pins instance] -filter "direction == output"]
set clock_cells [lmap cell [concat $divider_cells $cfg_mux] {get_full_name $cell}]
set data_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects $divider_output] -filter "direction == input"] {
  if {[get_full_name [$pin instance]] ni $clock_cells} {
    lappend data_loads $pin
  }
}
insert_buffer -buffer_cell $::env(PIN_BUFFER_CELL) -load_pins $data_loads \
  -buffer_name cfg_divider_data_buffer -net_name cfg_divider_data -location $mux_location

# Split the core clock at the mux
# The top's registers, the partitions' core_clk pins and the divider's
# register each get a branch of their own, whose buffer stands at the mux,
# so that each can be delayed to its own insertion and the mux drives short
# wires only. The partitions' scan_clk pins get a branch at the scan clock
# pin, which is delayed in step with the partitions' core branch for shift.
set buffer [insert_buffer -buffer_cell $::env(BRANCH_BUFFER_CELL) -load_pins [net_loads $::core_clock_root $is_partition] \
  -buffer_name partition_core_clk_buffer -net_name partition_core_clk -location $mux_location]
set ::partition_core_net [buffer_output_net $buffer]
set buffer [insert_buffer -buffer_cell $::env(BRANCH_BUFFER_CELL) -load_pins [net_loads $buffered(scan_clk) $is_partition] \
  -buffer_name partition_scan_clk_buffer -net_name partition_scan_clk -location [pin_middle scan_clk]]
set ::partition_scan_net [buffer_output_net $buffer]
set ::scan_clock_net $buffered(scan_clk)
insert_buffer -buffer_cell $::env(PIN_BUFFER_CELL) -load_pins $divider_pins \
  -buffer_name cfg_divider_clk_buffer -net_name cfg_divider_clk -location $mux_location
puts "Divider on an early tap: [get_full_name $divider_pins]"

# Take the memories off the core clock
disconnect_macro_clock_pins [list $::core_clock_root] fallback_port

# Put the top's registers behind a branch buffer of their own
set is_register {{inst} {regexp {^(SDF|DFF)} [get_property $inst ref_name]}}
set buffer [insert_buffer -buffer_cell $::env(BRANCH_BUFFER_CELL) -load_pins [net_loads $::core_clock_root $is_register] \
  -buffer_name top_core_clk_buffer -net_name top_core_clk -location $mux_location]
set ::top_core_net [buffer_output_net $buffer]

# Buffer the mux's output
# The mux is a compound gate, which took 170 ps into the four branch
# buffers, so it drives one small buffer beside it.
set left [net_loads $::core_clock_root $is_any]
insert_buffer -buffer_cell $::env(MUX_BUFFER_CELL) -load_pins $left \
  -buffer_name core_clk_mux_buffer -net_name core_clk_mux -location $mux_location
puts "Core clock root [get_full_name [get_nets $::core_clock_root]]: [llength $left] branches"

# Build the partitions' trunks
# The tree builder gave the eight core_clk pins 6 to 9 levels and 440 to 514
# ps over the 1,000 um row. Each trunk is a binary tree of strong buffers
# instead, with a repeater on every edge longer than TRUNK_SPAN, so that all
# eight pins see the same levels and wire. The core trunk runs in the band
# just north of the partitions, and the scan trunk in the south margin,
# where their scan_clk pins are.
proc trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRUNK_BUFFER_CELL)] $name]
  place_near $inst $x $y
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lappend ::trunk_nets [$net getName]
  return $net
}

# Join a point to a driven net, with repeaters on a long edge
proc trunk_edge {name from_x from_y to_x to_y net} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil($length / $::env(TRUNK_SPAN))) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set net [trunk_buffer ${name}_repeater$index [expr {$from_x + ($to_x - $from_x) * $share}] \
      [expr {$from_y + ($to_y - $from_y) * $share}] $net]
  }
  return $net
}

# Build a trunk from a root net to one pin of each partition
proc build_trunk {root_name pin_name trunk_y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set root [$block findNet $root_name]
  set root_x ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] root_x root_y
    }
  }
  set nodes {}
  foreach name $::partitions {
    set iterm [[$block findInst $name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    lappend nodes [list [expr {double($x) / $units}] [expr {double($y) / $units}] [list $iterm]]
  }
  set nodes [lsort -real -index 0 $nodes]

  # Pair neighbours until one node is left
  # Each node is {x y pins}. Its pins are joined once its driver exists, so
  # the tree is made from the root down.
  set levels [list $nodes]
  while {[llength $nodes] > 1} {
    set next {}
    foreach {left right} $nodes {
      lappend next [list [expr {([lindex $left 0] + [lindex $right 0]) / 2}] $trunk_y [list $left $right]]
    }
    set nodes $next
    lappend levels $nodes
  }

  # Drive each node from its parent
  set stack [list [list [lindex $nodes 0] $root [expr {double($root_x) / $units}] [expr {double($root_y) / $units}] ${pin_name}_trunk]]
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item node net from_x from_y name
    lassign $node x y children
    set net [trunk_edge $name $from_x $from_y $x $y $net]
    if {[llength $children] == 1 && [string match *ITerm* [lindex $children 0]]} {
      [lindex $children 0] connect $net
      continue
    }
    set net [trunk_buffer $name $x $y $net]
    foreach child $children side {w e} {
      lappend stack [list $child $net $x $y ${name}_$side]
    }
  }
  puts [format "Trunk of %s: %d levels to %s pins" $root_name [expr {[llength $levels] - 1}] $pin_name]
}

# Build the configuration tree
# The tree builder gave the 96 configuration registers four levels behind a
# 200 um root wire from the divider's mux, 477 ps against 420. They sit in
# one cluster by the AXI slave, so a chain of trunk buffers takes the clock
# there, and one buffer of CFG_LEAF_SIZE registers or fewer drives each
# group, the groups cut by place. On the first pass's placement that gave
# 427 ps.
proc build_cluster_tree {root_name name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set root [$block findNet $root_name]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [expr {double($x) / $units}] [expr {double($y) / $units}] $iterm]
      $iterm disconnect
    }
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] root_x root_y
    }
  }
  set count [llength $sinks]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / $count}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]

  # Cut the sinks into groups, first in columns by x, then by y
  set groups [expr {int(ceil(double($count) / $::env(CFG_LEAF_SIZE)))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil(double($count) / $columns))}]
  set leaves {}
  set sorted [lsort -real -index 0 $sinks]
  for {set first 0} {$first < $count} {incr first $per_column} {
    set column [lsort -real -index 1 [lrange $sorted $first [expr {$first + $per_column - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start $::env(CFG_LEAF_SIZE)} {
      lappend leaves [lrange $column $start [expr {$start + $::env(CFG_LEAF_SIZE) - 1}]]
    }
  }

  # Take the clock to the cluster and drive each group
  # The mux drives one buffer beside it, as the tree builder's root did.
  set from_x [expr {double($root_x) / $units}]
  set from_y [expr {double($root_y) / $units}]
  set net [trunk_buffer ${name}_root $from_x $from_y $root]
  set net [trunk_edge $name $from_x $from_y $centre_x $centre_y $net]
  set net [trunk_buffer $name $centre_x $centre_y $net]
  set index 0
  foreach leaf $leaves {
    set leaf_x [expr {[tcl::mathop::+ {*}[lmap sink $leaf {lindex $sink 0}]] / [llength $leaf]}]
    set leaf_y [expr {[tcl::mathop::+ {*}[lmap sink $leaf {lindex $sink 1}]] / [llength $leaf]}]
    set leaf_net [trunk_buffer ${name}_leaf$index $leaf_x $leaf_y $net]
    foreach sink $leaf {
      [lindex $sink 2] connect $leaf_net
    }
    incr index
  }
  puts [format "Tree of %s: %d sinks in %d groups around (%.1f, %.1f)" $root_name $count $index $centre_x $centre_y]
}

# Gather the configuration reset synchronizer at the configuration registers
# Placement put its two flops by the cfg_rst_n pin, 250 um from the AXI
# slave's cluster, and the cluster tree hung them on a leaf there, whose wire
# gave their clock pins 96 ps of slew against 60. Beside the cluster they
# share its leaves, and the asynchronous reset takes the long wire instead.
set cfg_sinks {}
foreach iterm [[$block findNet $::cfg_clock_root] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend cfg_sinks [list [$iterm getInst] [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
}
set reset_flops {}
set others {}
foreach sink $cfg_sinks {
  if {[string match u_cfg_reset_sync.* [[lindex $sink 0] getName]]} {
    lappend reset_flops [lindex $sink 0]
  } else {
    lappend others $sink
  }
}
if {[llength $reset_flops] != 2} {
  error "clock preparation: found [llength $reset_flops] flops of u_cfg_reset_sync on cfg_clk, not 2"
}
set others_x [lsort -real [lmap sink $others {lindex $sink 1}]]
set others_y [lsort -real [lmap sink $others {lindex $sink 2}]]
set middle [expr {[llength $others] / 2}]
set row 0
foreach inst $reset_flops {
  place_near $inst [lindex $others_x $middle] [expr {[lindex $others_y $middle] + $row * 0.27}]
  incr row
}
puts [format "Configuration reset synchronizer gathered at (%.1f, %.1f)" [lindex $others_x $middle] [lindex $others_y $middle]]

# Put the cfg_phase register by its pin
# The register stood by the divider, 470 um from the pin, and its output
# took twelve repeaters to the port, which keeps only 55% of the core period
# inside. Its data path from the divider has the whole period.
set phase_x [lindex [pin_middle cfg_phase] 0]
set phase_y [expr {[lindex [pin_middle cfg_phase] 1] - $::env(PHASE_REGISTER_INSET)}]
set pin [get_pins -of_objects [get_nets -of_objects [get_ports cfg_phase]] -filter "direction == output"]
set moved {}
while {[llength $pin] == 1} {
  set cell [$pin instance]
  lappend moved [get_full_name $cell]
  place_near [sta::sta_to_db_inst $cell] $phase_x [expr {$phase_y - [llength $moved] * 0.27}]
  if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
    break
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} {
    error "clock preparation: [get_full_name $cell] on the cfg_phase path is neither a register nor a buffer"
  }
  set pin [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
}
if {![llength [get_pins -quiet [lindex $moved end]/CLK]]} {
  error "clock preparation: no register found behind cfg_phase"
}
puts "cfg_phase: [llength $moved] cells put by the pin, the last [lindex $moved end]"

set ::trunk_nets {}
build_cluster_tree $::cfg_clock_root cfg_clk_tree
set partition_top [expr {$::env(PARTITION_SOUTH) + [[[$block findInst [lindex $::partitions 0]] getMaster] getHeight] / double($units)}]
build_trunk $::partition_core_net core_clk [expr {$partition_top + $::env(TRUNK_BAND_OFFSET)}]
build_trunk $::partition_scan_net scan_clk [expr {$::env(PARTITION_SOUTH) / 2}]
global_connect

# Route the trunks wide
# At the least width a trunk's wire took about 60 ps an edge at both
# corners, while the top's tree is mostly cells and is twice as fast at the
# fast corner. The partitions' pins then came 159 ps after the top's
# registers there, though they matched at the slow corner. Wires of the
# next width that the layers allow bring the trunks nearer the cells' scale.
# The last edges, into the partitions' pins among their dense rows of
# signal pins, keep the least width: wide, they left shorts at two pins.
create_ndr -name clock_trunk -width $::env(TRUNK_WIDTHS)
foreach net_name $::trunk_nets {
  set into_block 0
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set into_block 1
    }
  }
  if {!$into_block} {
    assign_ndr -ndr clock_trunk -net $net_name
  }
}

# Legalize the moved and new cells
detailed_placement
check_placement

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Build the trees
# The trunks and the configuration tree are left out, so that the tree
# builder does not buffer them again.
set roots [list $::top_core_net]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $roots]]
puts "Clock tree roots: $roots"
