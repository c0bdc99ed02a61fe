# SLEW AFTER HOLD REPAIR
# The step repairs slew before hold, and its hold repair can leave delay cells driving macro
# write-data wires. Slew is repaired once more, with every delay cell left untouched. That
# repair can still resize a driver on a path that hold repair has just passed, such as the
# inverter that fans the trie write data out to six banks, so hold is checked after it and
# repaired again where it fell under the margin. Hold repair is held to three iterations here,
# since it otherwise goes on padding ends that already meet the margin.
set hold_margin $::env(HOLD_SLACK_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  set hold_cells [get_cells -filter "ref_name =~ HB*"]
  set_dont_touch $hold_cells
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_slew.rpt
  unset_dont_touch $hold_cells

  estimate_parasitics -global_routing
  set hold [worst_slack -min]
  puts [format "Hold after slew repair, round %d: %.2f ps" $round $hold]
  if {$hold >= $hold_margin || $round == 3} {
    break
  }
  global_route -start_incremental
  repair_timing_helper -hold -max_iterations 3
  detailed_placement
  global_route -end_incremental
}
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
