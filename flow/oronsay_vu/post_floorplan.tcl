# scan flops in place of plain ones, ahead of the fences, which hold instances
# that scan_swap would otherwise replace behind their back
source $::env(SCAN_SCRIPT)
scan_swap -enable $::env(SCAN_ENABLE) -exclude $::env(SCAN_EXCLUDE) \
  -report $::env(REPORTS_DIR)/scan_swap.rpt

# The swap ties every SE pin to the scan_en port's own net, behind the port
# buffers, and the placement's repair leaves a net that a port drives alone
# (2,839 pins and 65 ns of slew in the first routed top). A buffer at the
# port gives the repair a driver to grow a tree from.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $::env(SCAN_ENABLE)] \
  -buffer_name scan_enable_buffer

source $::env(TOP_FLOW_DIR)/floorplan.tcl
