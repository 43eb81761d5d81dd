# Timing gate before detailed routing

# Detailed routing takes most of the run and repairs neither setup nor hold,
# so the flow stops here when global routing leaves them short. Global
# routing already stops on overflow.
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "Global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $setup [total_negative_slack -max] $hold]
report_design_area
if {$setup < -$::env(ROUTE_SETUP_MISS) || $hold < 0} {
  error [format "setup misses by more than %s ps or hold misses at global route, so detailed routing is not started" \
    $::env(ROUTE_SETUP_MISS)]
}
