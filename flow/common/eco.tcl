# Timing ECO on the routed database

# Read the database and the constraints of one mode
# The caller names the mode in SIGNOFF_MODE and runs one session for each,
# because constraints read over those of another mode leave some of theirs
# in force.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set mode [expr {[env_var_exists_and_non_empty SIGNOFF_MODE] ? $::env(SIGNOFF_MODE) : "layout"}]

# Read the routed wires
# A folder of parasitics, one SPEF a corner, stands in for the layout tool's
# own extraction, so that a round repairs what sign-off's extraction sees.
# The report after a round extracts the changed layout itself, since the
# folder holds no wires of the new cells. Extracted parasitics reach the
# timer only through a SPEF file.
proc read_routed_parasitics {source} {
  if {$source eq "folder"} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner [file join $::env(ECO_PARASITICS) $corner.spef]
    }
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_OUTPUT).spef
    read_spef $::env(ECO_OUTPUT).spef
  }
}
set parasitics [expr {[env_var_exists_and_non_empty ECO_PARASITICS] ? "folder" : "own"}]
read_routed_parasitics $parasitics

# Report what misses
proc report_misses {title} {
  set misses [dict create \
    setup [worst_slack -max] \
    hold [worst_slack -min] \
    limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
      + [sta::max_fanout_violation_count]}]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew, capacitance or fanout violations" \
    $title [dict get $misses setup] [total_negative_slack -max] [dict get $misses hold] [dict get $misses limits]]
  return $misses
}
set misses [report_misses "Routed, mode $mode, $parasitics parasitics"]

# Decide on a round
# A round runs on hand edits, on a setup or hold miss, or on a broken limit.
# Hold counts as missed under the margin that the level keeps for the top.
set edits [expr {[env_var_exists_and_non_empty ECO_EDITS] && [file exists $::env(ECO_EDITS)]}]
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
if {!$edits && [dict get $misses setup] >= 0 && [dict get $misses hold] >= $hold_margin \
  && ![dict get $misses limits]} {
  puts "Nothing to repair in mode $mode"
} else {
  # Take out the fillers and open the routes to edits
  remove_fillers
  global_route -start_incremental

  # Apply hand edits
  if {$edits} {
    puts "Hand edits from $::env(ECO_EDITS)"
    source $::env(ECO_EDITS)
  }

  # Repair limits, then setup and hold
  # A mode of ECO_HOLD_MODES repairs hold alone and downsizes nothing,
  # because its setup checks leave out the functional paths that run through
  # the same cells.
  if {[dict get $misses limits]} {
    repair_design_helper
  }
  if {$mode in [expr {[env_var_exists_and_non_empty ECO_HOLD_MODES] ? $::env(ECO_HOLD_MODES) : {}}]} {
    repair_timing -hold -hold_margin $hold_margin -skip_size_down -verbose
  } else {
    repair_timing_helper
  }
  detailed_placement
  check_placement -verbose

  # Route the changed nets again
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$mode.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc_$mode.rpt -verbose 1
  if {![design_is_routed]} {
    error "ECO: nets are left unrouted in mode $mode"
  }

  # Fill the rows again and join the new cells to the supplies
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  read_routed_parasitics own
  report_misses "After the ECO, mode $mode, own parasitics"
}

# Write the database
write_db $::env(ECO_OUTPUT).odb
