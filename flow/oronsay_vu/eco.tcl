# Post-route trim of the partition trunk (clock_trim.tcl), the E2 follow
# (e2_follow.tcl), the slew pass (slew_eco.tcl), then the threshold-voltage
# ECO on the routed top (flow/common/vt_eco.tcl), timed as sign-off times
# mode func (scan_en held at 0), with the flow's extracted parasitics and
# the partitions' views.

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
source $env(ECO_FOLLOW)
source $env(ECO_SLEW)
source $env(ECO_COMMON)

# flops that still launch a hold miss move one flavour slower where their
# pins have room for it at the slow corner. The common pass never finds a
# flop whose name holds a bus index, since it looks the timer's name up in
# the database, which keeps the index escaped. Slacks here are in the
# SDC's ps.
set flop_room 40.0
# the launching flops first, their room after: a slack query starts a new
# search, which frees the path ends still to be read
set launchers {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0] {
  set inst [[get_property $path_end startpoint] instance]
  if {$inst eq "NULL"} continue
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$db_inst getMaster] getName]]} continue
  dict set launchers [$db_inst getName] [list $inst $db_inst]
}
puts "eco: [dict size $launchers] flops launch a hold miss"
set flops {}
dict for {name found} $launchers {
  lassign $found inst db_inst
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$db_inst getMaster] getName] -> stem flavour]} continue
  set room 1e9
  foreach flop_pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $flop_pin lib_pin_name] eq "CLK"} continue
    set slack [get_property $flop_pin slack_max]
    if {[string is double -strict $slack] && $slack < $room} { set room $slack }
  }
  set target [[ord::get_db] findMaster "$stem[dict get {SL L L R} $flavour]"]
  if {$room >= $flop_room && $target ne "NULL"} { dict set flops $name $target }
}
apply $flops "hold flop"
report_checks -path_delay min -group_path_count 10 -format end -slack_max 0
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco: after the flop pass, worst setup %.1f ps, worst hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
# sign-off's own extraction judges what is left
if {$setup < 0 || $hold < 0} {
  puts "eco: timing still missed after the swaps"
}

write_db $env(ECO_OUT)/6_eco.odb
write_def $env(ECO_OUT)/6_eco.def
write_verilog $env(ECO_OUT)/6_eco.v
