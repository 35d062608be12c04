# The flow repairs timing right after this hook and before its own dont-use
# list is set: set the list here, and swap in the scan flops first, so that
# the repair sizes the flops that the layout keeps.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] pins.tcl]

# scan flops in place of plain ones
source $::env(SCAN_SCRIPT)
scan_swap -enable $::env(SCAN_ENABLE) -exclude $::env(SCAN_EXCLUDE) \
  -report $::env(REPORTS_DIR)/scan_swap.rpt
