# The partitions' registers are balanced to the top's at the slow corner,
# counting the latency that the specification states for the partition. The
# partitions get a trunk of their own, and the side that arrives early waits
# behind buffers. Then the distribution registers (E2) get their offset.

set stated_latency 275e-12
set e2_offset 20e-12
# half a delay buffer's step at the slow corner
set tolerance 12e-12
# The first buffer of a wait chain drives the roots of every top tree and
# costs 75 ps, unevenly (the top's spread grew from 107 to 165 ps). The top
# waits only for partitions later than the tree imbalance that the clocking
# plan allows.
set late_tolerance 60e-12
set corner slow
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set offset_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set folds {u_fold0 u_fold1 u_fold2 u_fold3}

proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk $corner]} { error "balance: no clock arrival at $name" }
  return [dict get $found clk $corner]
}

proc is_e2 {name} {
  return [regexp {^g_fold\\?\[[0-3]\\?\]\.u_dist/} $name]
}

# mean arrival at the top's registers, E2 aside, and its spread
proc top_arrivals {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    if {[is_e2 [get_full_name $pin]]} continue
    lappend times [dict get $corners $corner]
  }
  if {![llength $times]} { error "balance: no top register on clk" }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# a buffer between a net and some of its sink pins
proc split_sinks {master name net iterms location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc report_balance {folds corner latency} {
  set times [top_arrivals $corner]
  set top [mean $times]
  puts [format "balance: top registers from %.1f to %.1f ps" [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
  set deltas {}
  foreach fold $folds {
    set inside [expr {[pin_arrival $fold/clk $corner] + $latency}]
    dict set deltas $fold [expr {$top - $inside}]
    puts [format "balance: %s registers at %.1f ps, top registers at %.1f ps" $fold \
      [expr {$inside * 1e12}] [expr {$top * 1e12}]]
  }
  return $deltas
}

# partition trunk: one buffer at the strip's centre, one between each pair
# of partitions and one under each clock pin, fed from the net that feeds the
# register tree's root
set tree_root [$block findInst clkbuf_0_clk]
if {$tree_root eq "NULL"} { error "balance: no root buffer clkbuf_0_clk" }
set root_net [[$tree_root findITerm A] getNet]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach entry $::vu_fold_clock_pins {
  lassign $entry inst_name pin_name net_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  lappend leaves [list $inst_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 3 * $dbu}]]
}
set leaves [lsort -integer -index 1 $leaves]
if {[llength $leaves] != 4} { error "balance: [llength $leaves] partition clock pins, four expected" }
set y [lindex $leaves 0 2]
set west_x [expr {([lindex $leaves 0 1] + [lindex $leaves 1 1]) / 2}]
set east_x [expr {([lindex $leaves 2 1] + [lindex $leaves 3 1]) / 2}]
set centre [split_sinks $trunk_master clkbuf_trunk_centre $root_net {} [list [expr {($west_x + $east_x) / 2}] $y]]
set centre_net [[$centre findITerm Y] getNet]
set west [split_sinks $trunk_master clkbuf_trunk_west $centre_net {} [list $west_x $y]]
set east [split_sinks $trunk_master clkbuf_trunk_east $centre_net {} [list $east_x $y]]
set index 0
foreach leaf $leaves {
  lassign $leaf inst_name x y
  set feed [expr {$index < 2 ? [[$west findITerm Y] getNet] : [[$east findITerm Y] getNet]}]
  set buffer [split_sinks $trunk_master clkbuf_trunk_$inst_name $feed {} [list $x $y]]
  [[$block findInst $inst_name] findITerm clk] connect [[$buffer findITerm Y] getNet]
  incr index
}
global_connect

# partitions late: the top's own tree waits for them, behind a chain that
# takes every load of the root net but the trunk
estimate_parasitics -placement
set deltas [report_balance $folds $corner $stated_latency]
set late [tcl::mathfunc::min {*}[dict values $deltas]]
set chain 0
set box [$tree_root getBBox]
set waiting {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getName] eq "clkbuf_trunk_centre"} continue
  lappend waiting $iterm
}
while {$late < -$late_tolerance && $chain < 16} {
  set buffer [split_sinks $delay_master "clkbuf_wait_$chain" $root_net $waiting [list [$box xMin] [$box yMin]]]
  set waiting [list [$buffer findITerm A]]
  incr chain
  estimate_parasitics -placement
  set deltas [report_balance $folds $corner $stated_latency]
  set late [tcl::mathfunc::min {*}[dict values $deltas]]
}
puts "balance: $chain buffers ahead of the top's register tree"

# partitions early: buffers ahead of their clock pins, one at a time
set added 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set deltas [report_balance $folds $corner $stated_latency]
  set moved 0
  foreach fold $folds {
    if {[dict get $deltas $fold] <= $tolerance} continue
    set pin [[$block findInst $fold] findITerm clk]
    set net [$pin getNet]
    set box [$pin getBBox]
    split_sinks $delay_master "clkbuf_delay_$added" $net [list $pin] \
      [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 3000}]]
    incr added
    set moved 1
  }
  if {!$moved} break
}
puts "balance: $added delay buffers ahead of the partitions"

# A partition that comes late stays so: the top's registers are not held
# back for it. Its lateness counts into the tree's imbalance.
estimate_parasitics -placement
set deltas [report_balance $folds $corner $stated_latency]
dict for {fold delta} $deltas {
  if {$delta < -$tolerance} {
    utl::warn FLW 920 [format "%s registers %.1f ps after the top's" $fold [expr {-$delta * 1e12}]]
  }
}

# E2 offset: each leaf's distribution registers move onto a buffer of
# their own below it, and onto a second one where the first leaves them
# short of their partition's registers plus the offset
proc e2_arrivals {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set found {}
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    if {[regexp {^g_fold\\?\[([0-3])\\?\]\.u_dist/} $name -> index]} {
      dict lappend found u_fold$index [dict get $corners $corner]
    }
  }
  return $found
}

proc e2_leaves {fold} {
  set index [string index $fold end]
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^g_fold\\\\?\\\[$index\\\\?\\\]\\.u_dist/" [$inst getName]]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked]} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict lappend leaves [$net getName] $iterm }
    }
  }
  return $leaves
}

set offsets 0
foreach fold $folds {
  for {set stage 0} {$stage < 3} {incr stage} {
    estimate_parasitics -placement
    set target [expr {[pin_arrival $fold/clk $corner] + $stated_latency + $e2_offset}]
    set now [mean [dict get [e2_arrivals $corner] $fold]]
    if {$now >= $target - $tolerance} break
    set buffers {}
    dict for {net_name iterms} [e2_leaves $fold] {
      set box [[lindex $iterms 0] getBBox]
      lappend buffers [split_sinks $offset_master "clkbuf_e2_$offsets" [[ord::get_db_block] findNet $net_name] \
        $iterms [list [$box xMin] [$box yMin]]]
      incr offsets
    }
  }

  # a stage that overshoots gets stronger buffers
  foreach stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
    estimate_parasitics -placement
    set now [mean [dict get [e2_arrivals $corner] $fold]]
    if {$now <= $target + $tolerance} break
    foreach buffer $buffers {
      $buffer swapMaster [[ord::get_db] findMaster $stronger]
    }
  }
}
puts "balance: $offsets E2 offset buffers"
global_connect
estimate_parasitics -placement
set e2 [e2_arrivals $corner]
foreach fold $folds {
  set inside [expr {[pin_arrival $fold/clk $corner] + $stated_latency}]
  puts [format "balance: %s E2 registers at %.1f ps, %.1f ps after the partition's" $fold \
    [expr {[mean [dict get $e2 $fold]] * 1e12}] [expr {([mean [dict get $e2 $fold]] - $inside) * 1e12}]]
}
report_balance $folds $corner $stated_latency
