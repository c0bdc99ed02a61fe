# SLEW AFTER HOLD REPAIR
# The step repairs slew before hold, and its hold repair can leave delay cells driving macro
# write-data wires. Slew is repaired once more, with every delay cell left untouched.
set hold_cells [get_cells -filter "ref_name =~ HB*"]
set_dont_touch $hold_cells
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_slew.rpt
unset_dont_touch $hold_cells
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
