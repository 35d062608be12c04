# Top clock plan, ahead of the tree builder. The clk pin feeds a root buffer
# at the foot of the logic band. The root drives two trunks: one to the four
# partitions' clock pins, matched by symmetry (each pin 195 um of trunk from
# the centre), and one, behind a delay chain that clock_balance.tcl sizes,
# to the roots of the top's sink groups. Repeaters cut every trunk run into
# nets of at most TOP_TRUNK_SPAN_UM: the router picks each net's layers for
# itself (M2 at 46 ohm/um up to M7), and on a 130 um run that choice alone
# set a partition pin 28 to 44 ps apart from its mirror image. The tree builder makes each group's
# leaves below its roots, and clock_balance.tcl then delays each root so that
# its registers meet the partitions' registers (pin arrival plus the stated
# clock-port latency).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [um $x] [um $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# repeaters on the straight run from x0 to x1 at height y, evenly spaced so
# that no net is longer than span; returns the net that reaches x1
proc trunk_run {master name input x0 x1 y span} {
  set count [expr {int(ceil(abs($x1 - $x0) / double($span))) - 1}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count + 1)}]
    set net [clock_buffer $master ${name}_r$i $net $x $y]
  }
  return $net
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# sink groups
# The fences of the floorplan name the mouths, the skid buffer and the
# selector. Unfenced sinks of the reader, writer, configuration core and
# reset control form the centre group with the banks. Any other sink stops
# the flow, so that no register is left off the plan.
proc sink_group {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set name [$group getName]
    if {$name eq "skid"} { return west }
    if {$name eq "selector"} { return east }
    return $name
  }
  foreach prefix {u_reader/ u_writer/ u_config_core/ u_reset/ u_config_ring/} {
    if {[string match $prefix* [$inst getName]]} { return centre }
  }
  error "clock plan: [$inst getName] belongs to no sink group"
}

set clk_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "free"}]
  dict lappend sinks [list [sink_group $inst] $kind] $iterm
}
foreach bterm [$clk_net getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} { error "clock plan: clk net has output port [$bterm getName]" }
}

# partition clock pins, west to east
set fold_pins {}
foreach entry $::vu_fold_clock_pins {
  lassign $entry inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  lappend fold_pins [list $inst_name $pin_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {[$box yMin] / double($dbu)}]]
}
set fold_pins [lsort -real -index 2 $fold_pins]
if {[llength $fold_pins] != 4} { error "clock plan: [llength $fold_pins] partition clock pins, four expected" }

# root at the foot of the band, above the clk pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set band_foot [expr {[lindex $fold_pins 0 3] - $::env(TOP_STRIP_UM)}]
foreach iterm [$clk_net getITerms] { $iterm disconnect }
set root_net [clock_buffer $trunk_master clk_root $clk_net $pin_x [expr {$band_foot + 1.0}]]

# partition trunk
set fold_y [expr {[lindex $fold_pins 0 3] - 3.0}]
set west_x [expr {([lindex $fold_pins 0 2] + [lindex $fold_pins 1 2]) / 2.0}]
set east_x [expr {([lindex $fold_pins 2 2] + [lindex $fold_pins 3 2]) / 2.0}]
set span $::env(TOP_TRUNK_SPAN_UM)
set fold_centre [clock_buffer $trunk_master clk_fold_centre $root_net $pin_x $fold_y]
set fold_west [clock_buffer $trunk_master clk_fold_west \
  [trunk_run $trunk_master clk_fold_west $fold_centre $pin_x $west_x $fold_y $span] $west_x $fold_y]
set fold_east [clock_buffer $trunk_master clk_fold_east \
  [trunk_run $trunk_master clk_fold_east $fold_centre $pin_x $east_x $fold_y $span] $east_x $fold_y]
foreach fold $fold_pins side [list $fold_west $fold_west $fold_east $fold_east] \
  side_x [list $west_x $west_x $east_x $east_x] {
  lassign $fold inst_name pin_name x y
  set feed [trunk_run $trunk_master clk_$inst_name $side $side_x $x $fold_y $span]
  set net [clock_buffer $trunk_master clk_$inst_name $feed $x $fold_y]
  [[$block findInst $inst_name] findITerm $pin_name] connect $net
}

# group trunk, behind the common delay chain that clock_balance.tcl fills
set group_y [expr {$fold_y - 12.0}]
set delay_net [clock_buffer $trunk_master clk_group_delay $root_net $pin_x [expr {$band_foot + 3.0}]]
set group_centre [clock_buffer $trunk_master clk_group_centre $delay_net $pin_x $group_y]
set group_west [clock_buffer $trunk_master clk_group_west \
  [trunk_run $trunk_master clk_group_west $group_centre $pin_x $west_x $group_y $span] $west_x $group_y]
set group_east [clock_buffer $trunk_master clk_group_east \
  [trunk_run $trunk_master clk_group_east $group_centre $pin_x $east_x $group_y $span] $east_x $group_y]
set core [$block getCoreArea]
set far_west_x [expr {[$core xMin] / double($dbu) + 12.0}]
set far_east_x [expr {[$core xMax] / double($dbu) - 12.0}]
set far_west [clock_buffer $trunk_master clk_group_far_west \
  [trunk_run $trunk_master clk_group_far_west $group_west $west_x $far_west_x $group_y $span] \
  $far_west_x $group_y]
set far_east [clock_buffer $trunk_master clk_group_far_east \
  [trunk_run $trunk_master clk_group_far_east $group_east $east_x $far_east_x $group_y $span] \
  $far_east_x $group_y]

# each group's roots on the nearest tap of the group trunk
set taps [list $far_west $far_west_x $group_west $west_x \
  $group_centre $pin_x $group_east $east_x $far_east $far_east_x]
set ::vu_group_roots {}
set clock_nets {}
foreach key [lsort [dict keys $sinks]] {
  lassign $key group kind
  set iterms [dict get $sinks $key]
  lassign [centre_of $iterms] x y
  set feed ""
  set best 0
  foreach {net tap_x} $taps {
    set distance [expr {abs($tap_x - $x)}]
    if {$feed eq "" || $distance < $best} {
      set feed $net
      set best $distance
    }
  }
  set name clk_root_${group}_$kind
  set net [clock_buffer $trunk_master $name $feed $x $y]
  foreach iterm $iterms { $iterm connect $net }
  lappend ::vu_group_roots $name
  lappend clock_nets [$net getName]
  puts [format "clock plan: %s with %d sinks at (%.1f, %.1f) from %s" $name [llength $iterms] $x $y [$feed getName]]
}

# The banks hang on the nearest leaf of the centre group's tree, which
# post_cts.tcl looks for below the net named here.
set ::vu_macro_clock_pins [lmap entry $::vu_macro_clock_pins {
  list [lindex $entry 0] [lindex $entry 1] clk_root_centre_free_net
}]

# the gates' own nets and the ring clock get their trees too
lappend clock_nets [[[$block findBTerm ring_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend clock_nets [$net getName] }
}
global_connect

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]
puts "clock plan: [llength $::vu_group_roots] group roots, [llength $clock_nets] nets for the tree builder"
