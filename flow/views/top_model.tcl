# timing model and abstract of the top, one corner a session

foreach lib $env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $env(VIEWS_ODB)
set corner $env(VIEWS_CORNER)

# the driving cell would be counted into every arc, as in the partition
set source [open $env(VIEWS_SDC)]
set constraints [read $source]
close $source
set stripped_sdc $env(VIEWS_WORK)/oronsay_vu_$corner.sdc
set stripped [open $stripped_sdc w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $stripped $line
  }
}
close $stripped
read_sdc $stripped_sdc

read_spef $env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name oronsay_vu_$corner -cell_name oronsay_vu $env(VIEWS_LIB)
if {$env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $env(VIEWS_LEF)
}

# clk pin to the top's own registers, ideal edge at the pin; partitions and
# banks are macros here and count as no sink
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $means]} { error "views: clk reaches no register of the top" }
set times {}
dict for {pin corners} $pins {
  lappend times {*}[dict values $corners]
}
set mean [lindex [dict values $means] 0]
set report [open $env(VIEWS_LATENCY) w]
puts $report [format "%s %.1f %.1f %.1f %d" $corner [expr {$mean * 1e12}] \
  [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [dict size $pins]]
close $report
