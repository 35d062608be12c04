# parasitics and netlist of one level, from its routed database

read_db $env(VIEWS_ODB)
set block [ord::get_db_block]

# The kit's rules hold one process corner, so one extraction serves SS, TT
# and FF alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $env(VIEWS_SPEF)

# fill, taps and decaps have no signal pin and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $env(VIEWS_NETLIST)
puts "views: [$block getName], [llength [$block getNets]] nets extracted, [llength $physical] physical masters left out of the netlist"
