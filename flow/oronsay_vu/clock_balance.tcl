# Balancing after the tree builder, at the slow and the fast corner. The
# partitions' registers sit at their pin arrival plus the stated clock-port
# latency; every group root of the top is delayed until its registers meet
# them. A delay buffer adds more at the slow corner, relative to the fast
# one, than the partitions' trees do (BUFx4 SLVT: 22.6 against 13.8 ps, a
# ratio of 1.64 where the partitions' latency has 1.49), so a count of one
# master that meets one corner leaves the other up to 20 ps off, and its
# 22.6 ps step is coarse. Each delay is therefore a pair of counts of two
# masters, out of a few whose steps are measured at both corners: of the
# pairs whose larger miss over the corners lies within
# TOP_BALANCE_TOLERANCE_PS of the smallest, the one whose buffers draw
# least. First the common chain ahead of the group trunk, never beyond what
# any root needs, then each root, then each clock gate of a gated root,
# whose delay stands behind the gate, so that it switches only in the
# cycles that the gate passes. The first round aims one finest step short
# of each need; the later ones fill the rest from the timer's arrivals.
#
# oronsay_vu-r9 (five masters, smallest miss alone, delays ahead of the
# gates) held 191 delay buffers, 156 of them BUFx12f SLVT: 1.7 mW of the
# top's 16.3 mW of logic at TT. BUFx8 SLVT has nearly the same ratio at
# about half the power for each picosecond.

global corners step target steps pair_rank unit_power tolerance
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set corners {slow fast}
set stated [dict create slow [expr {$::env(VU_FOLD_LATENCY_SS_PS) * 1e-12}] \
  fast [expr {$::env(VU_FOLD_LATENCY_FF_PS) * 1e-12}]]
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
# masters whose steps are measured; the first is the common chain's
set delay_names {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_SL BUFx2_ASAP7_75t_R
  BUFx8_ASAP7_75t_SL}
# Among the pairs whose larger miss lies within this many picoseconds of the
# smallest, the one whose buffers draw least is taken. Each master's draw is
# measured on its trial buffer at the slow corner, clock activity.
set tolerance [expr {$::env(TOP_BALANCE_TOLERANCE_PS) * 1e-12}]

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

# the most buffers of the common chain's master that stay within the need
# at every corner
proc floor_count {needs} {
  set count 40
  dict for {corner need} $needs {
    set count [expr {min($count, int(floor($need / [dict get $::step $corner])))}]
  }
  return [expr {max($count, 0)}]
}

# {master count master count}: two masters' counts, at most 40 buffers in
# all. First the smallest larger miss over the corners; then, of the pairs
# within the tolerance of it, the one of least power.
proc best_pair {needs} {
  set candidates {}
  set best_miss ""
  foreach {first first_step} $::steps {
    foreach {second second_step} $::steps {
      if {[dict get $::pair_rank $second] <= [dict get $::pair_rank $first]} continue
      set first_power [dict get $::unit_power $first]
      set second_power [dict get $::unit_power $second]
      for {set a 0} {$a < 40} {incr a} {
        for {set b 0} {$a + $b < 40} {incr b} {
          set miss 0
          dict for {corner need} $needs {
            set delay [expr {$a * [dict get $first_step $corner] + $b * [dict get $second_step $corner]}]
            set miss [expr {max($miss, abs($need - $delay))}]
          }
          if {$best_miss eq "" || $miss < $best_miss - 1e-15} { set best_miss $miss }
          lappend candidates [list $miss [expr {$a * $first_power + $b * $second_power}] $first $a $second $b]
        }
      }
    }
  }
  set best [list [lindex $::steps 0] 0 [lindex $::steps 0] 0]
  set best_power ""
  foreach candidate $candidates {
    lassign $candidate miss power first a second b
    if {$miss > $best_miss + $::tolerance + 1e-15} continue
    if {$best_power eq "" || $power < $best_power - 1e-12} {
      set best [list $first $a $second $b]
      set best_power $power
    }
  }
  return $best
}

# a pair's two runs, the wider master last, at the load end, whatever order
# the pair was found in
proc pair_runs {pair} {
  set runs {}
  foreach {master count} $pair {
    if {$count > 0} { lappend runs [list [$master getWidth] [$master getName] $master $count] }
  }
  set runs [lsort -integer -index 0 [lsort -index 1 $runs]]
  return [lmap run $runs { lrange $run 2 3 }]
}

# a pair's delays, in place on a pin
proc delay_pair {iterm pair} {
  foreach run [pair_runs $pair] {
    lassign $run master count
    delay_pin $iterm $count $master
  }
}

proc pair_count {pair} {
  return [expr {[lindex $pair 1] + [lindex $pair 3]}]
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

# count buffers of a master between a pin and the net that drives it
set ::vu_delays 0
proc delay_pin {iterm count {master ""}} {
  if {$master eq ""} { set master $::delay_master }
  set block [ord::get_db_block]
  set box [[$iterm getInst] getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name "clkdelay_$::vu_delays"
    incr ::vu_delays
    set buffer [odb::dbInst_create $block $master $name]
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

# count buffers of a master between a clock gate's output and its loads:
# behind the gate they switch only in the cycles that it passes
proc delay_after {iterm count master} {
  set block [ord::get_db_block]
  set box [[$iterm getInst] getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} { lappend loads $load }
    }
    if {![llength $loads]} { error "balance: [[$iterm getInst] getName] drives nothing" }
    set name "clkdelay_$::vu_delays"
    incr ::vu_delays
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {[$box xMax] + 1000}] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}

proc delay_pair_after {iterm pair} {
  foreach run [lreverse [pair_runs $pair]] {
    lassign $run master count
    delay_after $iterm $count $master
  }
}

# take out the buffer next to a pin that delay_pin put there
proc undelay_pin {iterm} {
  set net [$iterm getNet]
  set buffer ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set buffer [$other getInst] }
  }
  if {$buffer eq "" || ![string match clkdelay_* [$buffer getName]]} {
    error "balance: no delay buffer ahead of [[$iterm getInst] getName]"
  }
  set input [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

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
# the power of a trial buffer at the slow corner, with the clock's activity
proc buffer_power {name} {
  set power [lindex [sta::instance_power [get_cells $name] [sta::find_scene slow]] 3]
  if {![string is double -strict $power] || $power <= 0} { error "balance: no power for $name" }
  return $power
}
set unit_power [dict create $delay_master [buffer_power clkdelay_0]]
puts [format "balance: one %s draws %.2f uW" [$delay_master getName] [expr {[dict get $unit_power $delay_master] * 1e6}]]
# the other masters' steps, each measured with one buffer ahead of the first
set steps [list [$delay_master getName] $step]
foreach name [lrange $delay_names 1 end] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "balance: no master $name" }
  delay_pin [$group_centre findITerm A] 1 $master
  refresh_timing
  set trial [root_arrival [lindex $roots 0]]
  dict set unit_power $master [buffer_power clkdelay_[expr {$::vu_delays - 1}]]
  undelay_pin [$group_centre findITerm A]
  set own [dict map {corner time} $trial { expr {$time - [dict get $after $corner]} }]
  dict for {corner time} $own {
    if {$time < 1e-12} { error "balance: one $name moves the $corner arrival by [expr {$time * 1e12}] ps" }
  }
  lappend steps $name $own
  puts [format "balance: one %s adds %.1f ps at slow, %.1f ps at fast (ratio %.2f), draws %.2f uW" $name \
    [expr {[dict get $own slow] * 1e12}] [expr {[dict get $own fast] * 1e12}] \
    [expr {[dict get $own slow] / [dict get $own fast]}] [expr {[dict get $unit_power $master] * 1e6}]]
}
refresh_timing
set steps [concat {*}[lmap {name own} $steps { list [[ord::get_db] findMaster $name] $own }]]
# Each unordered pair of masters is tried once, the one of lower rank in
# this fixed order first. Ties of miss were once settled by this order
# alone (ranked by the masters' handle strings, which follow memory
# addresses, the same placement gave 191 or 188 delay buffers by process
# environment, and two clock pins 0.2 ps over the 60 ps slew limit at TT).
# The pair of least power now settles them, and a pair's runs stand in
# their masters' width order, so that the order decides only between pairs
# that draw the same power. Scratch runs with this order and its reverse
# gave the same 4_cts.odb on oronsay_vu-r9's placement.
set pair_order {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_R
  BUFx8_ASAP7_75t_SL}
# a scratch run may give another order, to show that the leaves hold
# sign-off's clock slew whichever pair wins a tie
if {[info exists ::env(TOP_PAIR_ORDER)]} {
  set pair_order $::env(TOP_PAIR_ORDER)
}
set pair_rank {}
foreach {master own} $steps {
  set rank [lsearch -exact $pair_order [$master getName]]
  if {$rank < 0} { error "balance: [$master getName] has no place in the pair order" }
  dict set pair_rank $master $rank
}

# partitions' pins to the latest of them
set pins [lmap pin $folds { means [list $pin] }]
set latest [dict map {corner time} [lindex $pins 0] {
  tcl::mathfunc::max {*}[lmap arrivals $pins { dict get $arrivals $corner }]
}]
foreach pin $folds arrivals $pins {
  set pair [best_pair [dict map {corner time} $arrivals { expr {[dict get $latest $corner] - $time} }]]
  delay_pair $pin $pair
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

# common chain: as long as the root that needs least allows at both corners
for {set round 0} {$round < 3} {incr round} {
  set count [tcl::mathfunc::min {*}[lmap root $roots { floor_count [needs [root_arrival $root]] }]]
  if {$count <= 0} break
  delay_pin [$group_centre findITerm A] $count
  refresh_timing
}

# A chain adds more in place than its masters' steps at the group trunk
# predict, and what is added cannot be taken back (in a trial on
# oronsay_vu-r9's placement one mouth's registers came out 20.0 ps late at
# SS). The first round therefore aims one finest step short of each need,
# and the later ones fill the rest from the arrivals that the timer gives.
proc aimed {needs round} {
  if {$round > 0} { return $needs }
  return [dict map {corner need} $needs {
    set finest [tcl::mathfunc::min {*}[lmap {master own} $::steps { dict get $own $corner }]]
    expr {max($need - $finest, 0.0)}
  }]
}

# each root, then each gate below a gated root
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  foreach root $roots {
    set pair [best_pair [aimed [needs [root_arrival $root]] $round]]
    if {[pair_count $pair] <= 0} continue
    delay_pair [$root findITerm A] $pair
    set moved 1
  }
  if {!$moved} break
  refresh_timing
}
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  foreach root $roots {
    foreach gate [lindex [sinks_below [[$root findITerm Y] getNet]] 1] {
      set below [lindex [sinks_below [[$gate findITerm GCLK] getNet]] 0]
      if {![llength $below]} continue
      set pair [best_pair [aimed [needs [means $below]] $round]]
      if {[pair_count $pair] <= 0} continue
      delay_pair_after [$gate findITerm GCLK] $pair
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
set drawn 0
set placed 0
foreach inst [$block getInsts] {
  if {![string match clkdelay_* [$inst getName]]} continue
  incr placed
  set drawn [expr {$drawn + [dict get $unit_power [$inst getMaster]]}]
}
puts [format "balance: %d delay buffers in place, %.1f uW by their trial figures at slow" $placed [expr {$drawn * 1e6}]]
puts [format "balance: %d delay buffers, target %.1f ps at slow, %.1f ps at fast" $::vu_delays \
  [expr {[dict get $target slow] * 1e12}] [expr {[dict get $target fast] * 1e12}]]
