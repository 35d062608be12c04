# scan flops in place of plain ones, ahead of the fences, which hold instances
# that scan_swap would otherwise replace behind their back
source $::env(SCAN_SCRIPT)
scan_swap -enable $::env(SCAN_ENABLE) -exclude $::env(SCAN_EXCLUDE) \
  -report $::env(REPORTS_DIR)/scan_swap.rpt

source $::env(TOP_FLOW_DIR)/floorplan.tcl
