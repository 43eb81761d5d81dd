# Port partition abstract

# Read the partition at one corner
# Each corner has a session of its own, because with several corners loaded
# every view gets the slow corner's clock-to-output.
foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DB)

# Read the partition's constraints in the abstract's mode
# The copy has no set_driving_cell, which would otherwise be counted into
# every arc of the model.
set stage $::env(ABSTRACT_STAGE)
set tree_built [expr {$stage in {cts routed eco final}}]
set routed [expr {$stage in {routed eco final}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Take the wires as the stage has them
# Extracted parasitics reach the timer only through a SPEF file.
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ABSTRACT_SPEF)
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Write the core clock insertion for the top's tree
# The top delays each partition's core_clk pin by what the partition's own
# tree leaves of the core insertion target.
set latency [open $::env(ABSTRACT_LATENCY) w]
if {$tree_built} {
  puts $latency [format "core_clk %.1f" [mean_clock_arrival core_clk]]
} else {
  puts $latency "core_clk 0.0"
}
close $latency

# Write the timing view
# The model counts source latency into its arcs, so none is set.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_LIBRARY) -cell_name [[ord::get_db_block] getName] \
  $::env(ABSTRACT_LIB)
puts "Wrote $::env(ABSTRACT_LIB) from $::env(ABSTRACT_DB)"

# Write the physical view once
# Every layer that the partition uses is blocked over its whole area, so the
# top reaches it only at its pins and crosses it on M7 and above.
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "Wrote $::env(ABSTRACT_LEF)"
}
