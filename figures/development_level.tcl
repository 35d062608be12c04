# a level's netlist and a placement estimate of its parasitics, laid out as
# sign-off lays out its own outputs, so that the figure scripts can run
# before the levels are routed
foreach lib $env(DEVELOPMENT_LIBS) {
  read_liberty $lib
}
read_db $env(DEVELOPMENT_ODB)
set out $env(DEVELOPMENT_OUT)
file mkdir $out/layout $out/parasitics
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
# clock wires on M5, as in the flows
set_wire_rc -clock -layer M5

# A level without a clock tree gets a plain one here, so that the clock
# figures have something to measure. It stands in for the level's own tree
# and is not balanced against the partitions' insertion delay.
if {$env(DEVELOPMENT_TREE)} {
  read_sdc $env(DEVELOPMENT_SDC)
  detailed_placement
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
    -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"
  detailed_placement
}
write_db $out/layout/final.odb

# cells with no signal pin (taps, fill) stay out of the netlist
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
write_verilog -remove_cells $physical $out/layout/final.v

# one estimate serves every corner, because the kit has one set of wire values
estimate_parasitics -placement -spef_file $out/parasitics/estimate.spef
foreach corner $env(DEVELOPMENT_CORNERS) {
  file delete $out/parasitics/$corner.spef
  file link -symbolic $out/parasitics/$corner.spef estimate.spef
}
puts "development level written to $out"
