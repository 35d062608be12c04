# Post-route trim of the partition trunk (clock_trim.tcl), the slew pass
# (slew_eco.tcl), then the threshold-voltage ECO on the routed top (flow/common/vt_eco.tcl), timed
# as sign-off times mode func (scan_en held at 0), with the flow's
# extracted parasitics and the partitions' views.

set platform $env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner tag view} {slow SS slow fast FF fast} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $env(ECO_VIEWS)/vu_fold_$view.lib
}
read_db $env(ECO_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $env(ECO_SPEF)
read_spef -corner fast $env(ECO_SPEF)

source $env(ECO_TRIM)
source $env(ECO_SLEW)
source $env(ECO_COMMON)
# sign-off's own extraction judges what is left
if {$setup < 0 || $hold < 0} {
  puts "eco: timing still missed after the swaps"
}

write_db $env(ECO_OUT)/6_eco.odb
write_def $env(ECO_OUT)/6_eco.def
write_verilog $env(ECO_OUT)/6_eco.v
