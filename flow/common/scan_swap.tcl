# Scan flop swap

source [file join [file dirname [info script]] scan_roots.tcl]

# Swap each rising-edge flop of a chain clock for its scan twin
# The platform's flops have no scan twin that takes the same pins, so each
# twin is a new instance with the old name and the old D, CLK and QN nets.
# SE goes to scan_en, and SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[123]_ASAP7_75t_[A-Z]+)$} $master {SDFH\1} twin]} {
    continue
  }
  if {![llength [scan_chains_of $inst]]} {
    incr left
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $left rising-edge flops off the chains"
