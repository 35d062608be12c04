# banks on the register tree and the SDC again, as in the partition, but with
# the repair held back until the partitions are balanced: hold buffers placed
# before then would serve skews that balancing changes
rename repair_timing_helper vu_repair_timing_helper
proc repair_timing_helper {args} {}
source $::env(ROOT_DIR)/flow/common/post_cts.tcl
rename repair_timing_helper {}
rename vu_repair_timing_helper repair_timing_helper

source $::env(TOP_FLOW_DIR)/balance.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
