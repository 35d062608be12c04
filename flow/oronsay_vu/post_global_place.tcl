source $::env(SCAN_SCRIPT)
set block [ord::get_db_block]

# chains 0 to 7 run through one chain of every partition, west to east, then
# through a stripe of the top's clk flops; chain 8 holds the ring_clk flops
set folds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vu_fold"} {
    lappend folds [$inst getName]
  }
}
set folds [lsort -dictionary $folds]
set chains [scan_stitch -chains 8 -first 0 -clock clk -blocks $folds \
  -report $::env(REPORTS_DIR)/scan_chains.rpt]
incr chains [scan_stitch -chains 1 -first 8 -clock ring_clk \
  -report $::env(REPORTS_DIR)/scan_chains_ring.rpt]
if {$chains != 9} {
  error "scan: $chains chains stitched, 9 wanted"
}

# scan_out is held low unless scan_mode is 1
set mode_net [scan::inward_net [[$block findBTerm scan_mode] getNet]]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
for {set chain 0} {$chain < 9} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set end [$block findInst scan_end_$chain]
  set end_output [scan::signal_iterm $end OUTPUT]
  set chain_net [odb::dbNet_create $block scan_chain_$chain]
  $end_output connect $chain_net
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $port_net
  $gate setLocation {*}[$end getLocation]
  $gate setPlacementStatus PLACED
}

# ties that held the partitions' scan inputs at 0 now drive nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[scan::signal_iterm $inst OUTPUT] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
# buffers at the scan ports, which global placement saw without loads; the
# resizer wants parasitics that know the stitched nets
estimate_parasitics -placement
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMax]] + 1.0}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name [string map {[ _ ] {}} $name]_buffer
}

global_connect
estimate_parasitics -placement
