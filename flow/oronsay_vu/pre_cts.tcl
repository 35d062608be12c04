# Cube banks and partitions both come off the tree. The banks go back on it
# as in the partition. The partitions get a trunk of their own in
# clock_plan.tcl, because on the tree builder's macro tree they shared one
# leaf (83 ps of slew at their pins) and waited for the top's registers.
source $::env(ROOT_DIR)/flow/common/pre_cts.tcl

set ::vu_fold_clock_pins {}
set banks {}
set block [ord::get_db_block]
foreach entry $::vu_macro_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  if {[[$inst getMaster] getName] eq "vu_fold"} {
    lappend ::vu_fold_clock_pins $entry
  } else {
    lappend banks $entry
  }
}
set ::vu_macro_clock_pins $banks
puts "pre_cts: [llength $banks] cube-bank and [llength $::vu_fold_clock_pins] partition clock pins off the tree"

source $::env(TOP_FLOW_DIR)/clock_plan.tcl
