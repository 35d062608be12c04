# one mode at the slow corner, with the derates of the constraints
foreach lib $env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $env(TIMING_ODB)
read_sdc $env(TIMING_ROOT)/constraints/oronsay_vu_$env(TIMING_MODE).sdc
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts [format "mode %s, slow corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $env(TIMING_MODE) [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
