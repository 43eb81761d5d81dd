# Synthesis of one level

# The make include passes the level through the environment.
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set stages $::env(SYNTH_STAGES)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(NUM_CORES)

# Read libraries, slow corner
# The first file sets the units, so the macros' own Liberty comes last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_WIRE_RC)

# Keep cells that have no scan twin out
# DFFHQx4 is the only flop with a Q pin and no scan twin. The fractional
# drive strengths are barred by the platform to ease routing.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW) -per_port

# Keep every register of the RTL
# Registers keep their names and polarity, so that the layout scripts and the
# constraints find them and the equivalence check pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the clock wrappers whole
# Their gates stay single cells at the head of the clock trees, and are not
# merged into the logic around them. The top has no clock gate, and a name
# that is missing stops synthesis where a pattern that fits none only warns.
set_keep_hierarchy clock_mux2 clock_and2*

# Read the RTL
# The macros are cells of their Liberty, and their models are never read.
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Read the constraints of the layout mode
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Drop the clocks that the mode deselects
# Synthesis passes every clock through a clock mux whatever the case analysis
# holds, so registers behind the mux would be timed against the deselected
# clocks too. The few registers on those clocks alone go untimed here.
foreach clock $::env(SYNTH_IDLE_CLOCKS) {
  delete_clock [get_clocks $clock]
}

# Build
synthesize -stages $stages

# Write netlist and reports
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
