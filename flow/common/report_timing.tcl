# Worst paths of a stage

# Read the libraries and the database
# A stage after placement is timed at every corner that LEVEL_CORNERS names,
# the placed database at the slow corner alone.
if {[info exists ::env(LEVEL_CORNERS)]} {
  define_corners {*}$::env(LEVEL_CORNERS)
  foreach corner $::env(LEVEL_CORNERS) {
    foreach library $::env(LEVEL_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library $::env(LEVEL_LIBS) {
    read_liberty $library
  }
}
read_db $::env(LEVEL_DB)

# Read the constraints
# Behind the clock tree the port budgets count from the registers' mean
# clock arrival, and the clocks are propagated.
set stage [expr {[info exists ::env(LEVEL_STAGE)] ? $::env(LEVEL_STAGE) : "placed"}]
set tree_built [expr {$stage in {cts routed eco final}}]
set routed [expr {$stage in {routed eco final}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Take the wires as the stage has them
# Extracted parasitics reach the timer only through a SPEF file.
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(LEVEL_SPEF)
  read_spef $::env(LEVEL_SPEF)
} else {
  estimate_parasitics -placement
}

# Check the constraints
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Report slack, then the worst paths of each clock
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(LEVEL_CORNERS)]} {
  foreach corner $::env(LEVEL_CORNERS) {
    puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# List crossings that no exception bounds
# A path between two clocks that reports under a clock's own path group is
# timed as if the clocks were related.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} continue
    with_output_to_variable text {report_checks -from $launch -to $capture -path_delay max}
    if {[regexp {Path Group: ([^\n]+)} $text -> group] && $group ni {{path delay} asynchronous}} {
      regexp {Startpoint: (\S+)} $text -> start
      regexp {Endpoint: (\S+)} $text -> end
      puts "Unbounded crossing [get_name $launch] -> [get_name $capture]: $start to $end"
    }
  }
}
