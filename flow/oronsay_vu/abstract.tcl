# partition views for the top, one corner a session

foreach lef $env(ABSTRACT_LEFS) {
  read_lef $lef
}
foreach lib $env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $env(ABSTRACT_ODB)

# write_timing_model counts a port's driving cell into every arc, so the
# partition's constraints are read without it
set source [open $env(ABSTRACT_SDC)]
set constraints [read $source]
close $source
set stripped [open $env(ABSTRACT_DIR)/vu_fold_$env(ABSTRACT_CORNER).sdc w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $stripped $line
  }
}
close $stripped
read_sdc $env(ABSTRACT_DIR)/vu_fold_$env(ABSTRACT_CORNER).sdc

if {$env(ABSTRACT_SPEF) ne ""} {
  read_spef $env(ABSTRACT_SPEF)
} else {
  source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
if {$env(ABSTRACT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name vu_fold_$env(ABSTRACT_CORNER) -cell_name vu_fold \
  $env(ABSTRACT_DIR)/vu_fold_$env(ABSTRACT_CORNER).lib
if {$env(ABSTRACT_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_DIR)/vu_fold.lef
}
