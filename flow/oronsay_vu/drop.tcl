# static drop with the bump map's feed points, after global placement or
# on the routed database
foreach lib $env(DROP_LIBS) {
  read_liberty $lib
}
read_db $env(DROP_ODB)
read_sdc $env(DROP_ROOT)/constraints/oronsay_vu_func.sdc

# legal places for the cells, in this session only, where they are not yet
# (a globally placed database); a routed one is left as it is
if {[catch {check_placement} message]} {
  detailed_placement
}
global_connect
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
# the platform gives M8 and M9 no resistance (PSM-0021); the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# power estimates: 5 W/mm2 over a partition, 5 mW a cube bank, the cells at
# the tool's default activity
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    vu_fold {
      set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6 / 1e6}]
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {5.0 * $area}]
    }
    fakeregfile_128x64 {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.005
    }
  }
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $env(DROP_SOURCES)/sources_$net.loc \
    -voltage_file $env(DROP_SOURCES)/drop_$net.csv
}
