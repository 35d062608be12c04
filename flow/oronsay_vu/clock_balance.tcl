# Balancing after the tree builder, at the slow and the fast corner. The
# partitions' registers sit at their pin arrival plus the stated clock-port
# latency; every group root of the top is delayed until its registers meet
# them. A delay buffer adds less at the fast corner than the wire that it
# stands in for, so each count is the one with the smaller of the two
# corners' misses. First the common chain ahead of the group trunk, then
# each root, then each clock gate of a gated root.

global corners step target
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set corners {slow fast}
set stated [dict create slow [expr {$::env(VU_FOLD_LATENCY_SS_PS) * 1e-12}] \
  fast [expr {$::env(VU_FOLD_LATENCY_FF_PS) * 1e-12}]]
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

proc pin_arrival {iterm corner} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk $corner]} { error "balance: no clock arrival at $name" }
  return [dict get $found clk $corner]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# clock sinks below a net, through the tree's buffers, with the clock gates
# that the walk meets
proc sinks_below {net} {
  set sinks {}
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        # the tree builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $gates]
}

proc mean_arrival {iterms corner} {
  return [mean [lmap iterm $iterms { pin_arrival $iterm $corner }]]
}

# {corner seconds} for a set of pins
proc means {iterms} {
  set found {}
  foreach corner $::corners { dict set found $corner [mean_arrival $iterms $corner] }
  return $found
}

# the buffer count whose larger miss over the corners is smallest
proc best_count {needs} {
  set best 0
  set best_miss ""
  for {set count 0} {$count < 40} {incr count} {
    set miss 0
    dict for {corner need} $needs {
      set miss [expr {max($miss, abs($need - $count * [dict get $::step $corner]))}]
    }
    if {$best_miss eq "" || $miss < $best_miss} {
      set best $count
      set best_miss $miss
    }
  }
  return $best
}

proc needs {arrivals} {
  return [dict map {corner time} $arrivals { expr {[dict get $::target $corner] - $time} }]
}

# the arrival that a root's registers are delayed from, at each corner: the
# mean of its own registers, or for a gated root, the latest gate's mean
proc root_arrival {root} {
  lassign [sinks_below [[$root findITerm Y] getNet]] sinks gates
  set groups {}
  if {[llength $sinks]} { lappend groups $sinks }
  foreach gate $gates {
    set below [lindex [sinks_below [[$gate findITerm GCLK] getNet]] 0]
    if {[llength $below]} { lappend groups $below }
  }
  if {![llength $groups]} { error "balance: no register below [$root getName]" }
  set found {}
  foreach corner $::corners {
    dict set found $corner [tcl::mathfunc::max {*}[lmap group $groups { mean_arrival $group $corner }]]
  }
  return $found
}

# count buffers of delay_master between a pin and the net that drives it
set ::vu_delays 0
proc delay_pin {iterm count} {
  set block [ord::get_db_block]
  set box [[$iterm getInst] getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name "clkdelay_$::vu_delays"
    incr ::vu_delays
    set buffer [odb::dbInst_create $block $::delay_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation [expr {[$box xMin] - 2000}] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}
set ::delay_master $delay_master

proc refresh_timing {} {
  global_connect
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# the step of one delay buffer at each corner, from the common chain's first
set group_centre [$block findInst clk_group_centre]
set folds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vu_fold"} { lappend folds [$inst findITerm clk] }
}
refresh_timing
set roots [lmap name $::vu_group_roots { $block findInst $name }]
set before [root_arrival [lindex $roots 0]]
delay_pin [$group_centre findITerm A] 1
refresh_timing
set after [root_arrival [lindex $roots 0]]
set step [dict map {corner time} $after { expr {$time - [dict get $before $corner]} }]
dict for {corner time} $step {
  if {$time < 3e-12} { error "balance: a delay buffer moves the $corner arrival by [expr {$time * 1e12}] ps" }
  puts [format "balance: one %s adds %.1f ps at %s" [$delay_master getName] [expr {$time * 1e12}] $corner]
}

# partitions' pins to the latest of them
set pins [lmap pin $folds { means [list $pin] }]
set latest [dict map {corner time} [lindex $pins 0] {
  tcl::mathfunc::max {*}[lmap arrivals $pins { dict get $arrivals $corner }]
}]
foreach pin $folds arrivals $pins {
  set count [best_count [dict map {corner time} $arrivals { expr {[dict get $latest $corner] - $time} }]]
  if {$count > 0} { delay_pin $pin $count }
}
refresh_timing
set target {}
foreach corner $corners {
  set times [lmap pin $folds { pin_arrival $pin $corner }]
  dict set target $corner [expr {[tcl::mathfunc::max {*}$times] + [dict get $stated $corner]}]
  puts [format "balance: partition pins from %.1f to %.1f ps at %s, target %.1f ps" \
    [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] $corner \
    [expr {[dict get $target $corner] * 1e12}]]
}

# common chain: as long as the root that needs least allows
for {set round 0} {$round < 3} {incr round} {
  set count [tcl::mathfunc::min {*}[lmap root $roots { best_count [needs [root_arrival $root]] }]]
  if {$count <= 0} break
  delay_pin [$group_centre findITerm A] $count
  refresh_timing
}

# each root, then each gate below a gated root
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach root $roots {
    set count [best_count [needs [root_arrival $root]]]
    if {$count <= 0} continue
    delay_pin [$root findITerm A] $count
    set moved 1
  }
  if {!$moved} break
  refresh_timing
}
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach root $roots {
    foreach gate [lindex [sinks_below [[$root findITerm Y] getNet]] 1] {
      set below [lindex [sinks_below [[$gate findITerm GCLK] getNet]] 0]
      if {![llength $below]} continue
      set count [best_count [needs [means $below]]]
      if {$count <= 0} continue
      delay_pin [$gate findITerm CLK] $count
      set moved 1
    }
  }
  if {!$moved} break
  refresh_timing
}

# the result, root by root, less the target
proc offsets {iterms} {
  set line {}
  foreach corner $::corners {
    lappend line [format "%+.1f" [expr {([mean_arrival $iterms $corner] - [dict get $::target $corner]) * 1e12}]]
  }
  return [join $line /]
}
foreach root $roots {
  lassign [sinks_below [[$root findITerm Y] getNet]] sinks gates
  set line [format "balance: %s" [$root getName]]
  if {[llength $sinks]} { append line " registers [offsets $sinks] ps" }
  foreach gate $gates {
    set below [lindex [sinks_below [[$gate findITerm GCLK] getNet]] 0]
    if {[llength $below]} { append line ", [$gate getName] [offsets $below] ps" }
  }
  puts $line
}
puts [format "balance: %d delay buffers, target %.1f ps at slow, %.1f ps at fast" $::vu_delays \
  [expr {[dict get $target slow] * 1e12}] [expr {[dict get $target fast] * 1e12}]]
