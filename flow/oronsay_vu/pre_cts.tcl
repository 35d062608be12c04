# Cube banks and partitions both come off the tree. The banks go back on it
# as in the partition. The partitions get a trunk of their own in
# clock_plan.tcl, because on the tree builder's macro tree they shared one
# leaf (83 ps of slew at their pins) and waited for the top's registers.
source $::env(ROOT_DIR)/flow/common/pre_cts.tcl

# Synthesis gives every clock gate an ICGx1 RVT, which adds about twice as
# much at SS as at FF (38.1 against 18.6 ps into a tree, in
# oronsay_vu-r11's routed database) where the partitions' latency has 1.48.
# Every delay master adds at least 1.48 times as much at SS as at FF, so the
# balance met no gated group at both corners and left the mouths' E2
# registers up to 14.7 ps early at FF. The gates go onto a stronger SLVT
# cell of the same function ahead of the tree.
set gate_master [[ord::get_db] findMaster $::env(TOP_CLOCK_GATE)]
if {$gate_master eq "NULL"} { error "pre_cts: no master $::env(TOP_CLOCK_GATE)" }
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  incr swapped
}
puts "pre_cts: $swapped clock gates on $::env(TOP_CLOCK_GATE)"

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
