# PORT BUDGETS AND REPAIR
# The constraints are read again now that the tree stands, so that port delays count from the
# mean arrival at the registers.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The input pins count from the port registers' mean arrival, about 800 ps at SS, and the 5%
# derates set its early and late edges 80 ps apart. Every input bit then needs hold delay,
# which is more than the resizer's default share of new buffers.
repair_timing_helper -max_buffer_percent 60
source [file join [file dirname $::env(POST_CTS_TCL)] .. ipp_port reset_removal.tcl]
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
