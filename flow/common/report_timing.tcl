# Worst paths at the slow corner

# Read the slow corner and the placed database
foreach library $::env(LEVEL_LIBS) {
  read_liberty $library
}
read_db $::env(LEVEL_DB)
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Check the constraints
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Report slack, then the worst paths of each clock
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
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
