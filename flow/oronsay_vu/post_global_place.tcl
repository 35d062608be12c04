source $::env(SCAN_SCRIPT)
set block [ord::get_db_block]

# Chains 0 to 7 run through one chain of every partition, west to east, as
# the RTL connects them (scan_in[k] to u_fold0, each partition's scan_out to
# the next one's scan_in); here they go on from u_fold3's scan_out[k]
# through a stripe of the top's clk flops to scan_out[k]. Chain 8 holds the
# ring_clk flops, between scan_in[8] and scan_out[8].
proc stitch_after_blocks {blocks count clock report} {
  set block [ord::get_db_block]
  set last [$block findInst [lindex $blocks end]]
  if {$last eq "NULL"} { error "scan: no instance [lindex $blocks end]" }
  set clocked {}
  foreach inst [all_registers -clock $clock -edge_triggered] {
    dict set clocked [sta::sta_to_db_inst $inst] 1
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {![scan::is_scan_master [$inst getMaster]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    if {![dict exists $clocked $inst]} continue
    if {![$inst isPlaced]} { error "scan: [$inst getName] is not placed" }
    lappend flops $inst
  }
  if {[llength $flops] < $count} { error "scan: [llength $flops] free scan flops for $count chains" }
  regexp {_(ASAP7_75t_[A-Z]+)$} [[[lindex $flops 0] getMaster] getName] -> flavour
  set inverter [[ord::get_db] findMaster "INVx2_$flavour"]
  set buffer [[ord::get_db] findMaster "BUFx2_$flavour"]
  set lines {}
  set chain 0
  foreach members [scan::order $flops $count] {
    # the partitions' part of the chain, as the RTL connects it
    set previous [scan::inward_net [scan::port_net $block "scan_in\[$chain\]"]]
    foreach hard $blocks {
      set inst [$block findInst $hard]
      set in_net [[$inst findITerm "scan_in\[$chain\]"] getNet]
      if {$in_net eq "NULL"} { error "scan: $hard/scan_in\[$chain\] is not connected" }
      lappend lines [format "%d %s %s %s" $chain "block" $hard "+"]
    }
    set iterm [$last findITerm "scan_out\[$chain\]"]
    set previous [$iterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$last getName]_scan_out_$chain"]
      $iterm connect $previous
    }
    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $previous
      }
      lassign [scan::centre $inst] x y
      set polarity [expr {$position % 2 == 0 ? "-" : "+"}]
      lappend lines [format "%d %d %s %s %.3f %.3f" $chain $position [$inst getName] $polarity \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr position
    }
    set master [expr {$position % 2 ? $inverter : $buffer}]
    set end [odb::dbInst_create $block $master "scan_end_$chain"]
    [scan::signal_iterm $end INPUT] connect $previous
    [scan::signal_iterm $end OUTPUT] connect [scan::outward_net [scan::port_net $block "scan_out\[$chain\]"]]
    lassign [scan::centre [lindex $members end]] x y
    $end setLocation $x $y
    $end setPlacementStatus PLACED
    puts "scan chain $chain: $position flops after [llength $blocks] blocks, ends in [$master getName]"
    lappend lines [format "%d end %s %s" $chain [$end getName] [$master getName]]
    incr chain
  }
  set file [open $report w]
  puts $file "# chain position instance polarity x_um y_um"
  puts $file "# polarity: + where QN holds the bit shifted in at scan_in, - where it holds its inverse"
  puts $file [join $lines "\n"]
  close $file
  return $chain
}

set folds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vu_fold"} {
    lappend folds [$inst getName]
  }
}
set folds [lsort -dictionary $folds]
set chains [stitch_after_blocks $folds 8 clk $::env(REPORTS_DIR)/scan_chains.rpt]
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
# Window bus drivers at full strength. The bus leaves each distribution
# register's QN through a cell of the bus to its partition's pins, and in
# oronsay_vu-r4 an SDFHx1 and an INVx1 took 315 ps over that wire at 215 ps
# of slew, within the cells' limits, so no repair touched them, and the
# window reached the pins 96 ps past the partition's input budget.
set stronger {SDFHx1 SDFHx4 SDFHx2 SDFHx4 SDFHx3 SDFHx4 INVx1 INVx4 INVx2 INVx4 INVx3 INVx4 BUFx2 BUFx4 BUFx3 BUFx4}
set sized 0
foreach fold $folds {
  foreach iterm [[$block findInst $fold] getITerms] {
    if {![string match win_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set drivers {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { lappend drivers [$load getInst] }
    }
    foreach driver $drivers {
      # the cell on the pin's net, and the register behind it
      set chain [list $driver]
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input isClocked] || [$input getNet] eq "NULL"} continue
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal]} { lappend chain [$source getInst] }
        }
      }
      foreach inst $chain {
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> cell flavour]} continue
        if {![dict exists $stronger $cell]} continue
        $inst swapMaster [[ord::get_db] findMaster "[dict get $stronger $cell]$flavour"]
        incr sized
      }
    }
  }
}
puts "window bus: $sized drivers sized up"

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
