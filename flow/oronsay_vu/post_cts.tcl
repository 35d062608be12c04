# Banks onto the register tree as in the partition, wide leaves split
# (leaf_split.tcl), then the balance of
# clock_balance.tcl, and only then the constraints with the tree counted as
# built and the repair: hold buffers placed before the balance would serve
# skews that it changes, and the port budgets follow the balanced mean.
set ::vu_hang_only 1
source $::env(ROOT_DIR)/flow/common/post_cts.tcl
set ::vu_hang_only 0

source $::env(TOP_FLOW_DIR)/leaf_split.tcl
source $::env(TOP_FLOW_DIR)/clock_balance.tcl

set ::clock_tree_built 1
source $::env(VU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
