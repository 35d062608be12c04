# scan chains by location, now that the flops are placed
source $::env(SCAN_SCRIPT)
set chains [scan_stitch -chains $::env(SCAN_CHAINS) -clock clk \
  -report $::env(REPORTS_DIR)/scan_chains.rpt]
if {$chains != $::env(SCAN_CHAINS)} {
  error "scan: $chains chains stitched, $::env(SCAN_CHAINS) wanted"
}
estimate_parasitics -placement
