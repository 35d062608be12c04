# Post-route trim of the partition trunk. The router picks each trunk net's
# layers for itself, so the four partition clock pins, matched at the clock
# tree stage, arrive some picoseconds apart once routed. The trunk's
# BUFx16f cells move one flavour slower at a time (SLVT to LVT to RVT: same
# footprint and pins, so no wire changes), each time the swap that most
# narrows the spread of the four pins' late arrivals over the slow and the
# fast corner, until no swap narrows it by TRIM_STEP_PS. The caller has
# loaded both corners, the database, the SDC and the parasitics.

proc trim_arrival {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock trim: no rising clock arrival at $pin ($scene): $text"
  }
  return $late
}

# widest spread of the pins' arrivals over the two corners, and the list
proc trim_spread {pins} {
  set spread 0
  set figures {}
  foreach scene {slow fast} {
    set times [lmap pin $pins { trim_arrival $pin $scene }]
    set width [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    if {$width > $spread} { set spread $width }
    lappend figures $scene [lmap time $times { format %.1f $time }]
  }
  return [list $spread $figures]
}

set trim_pins [lmap entry $::env(TRIM_PINS) { set entry }]
set trim_block [ord::get_db_block]
set trim_slower {SL L L R}
set trim_cells {}
foreach inst [$trim_block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(fold_(west|east)|u_fold[0-9]+)(_r[0-9]+)?$} $name]} { lappend trim_cells $inst }
}
if {[llength $trim_cells] < 6} { error "clock trim: only [llength $trim_cells] trunk buffers found" }

lassign [trim_spread $trim_pins] spread figures
puts [format "clock trim: spread %.1f ps before (%s)" $spread $figures]
set ::trim_mean_before {}
foreach scene {slow fast} {
  set times [lmap pin $trim_pins { trim_arrival $pin $scene }]
  dict set ::trim_mean_before $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set ::trim_swaps 0
for {set round 0} {$round < 16} {incr round} {
  set best ""
  set best_spread $spread
  foreach inst $trim_cells {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} continue
    set target [[ord::get_db] findMaster "$stem[dict get $trim_slower $flavour]"]
    if {$target eq "NULL"} continue
    $inst swapMaster $target
    set trial [lindex [trim_spread $trim_pins] 0]
    $inst swapMaster $master
    if {$trial < $best_spread - $::env(TRIM_STEP_PS)} {
      set best [list $inst $target]
      set best_spread $trial
    }
  }
  if {$best eq ""} break
  lassign $best inst target
  puts "clock trim: [$inst getName] [[$inst getMaster] getName] -> [$target getName]"
  $inst swapMaster $target
  incr ::trim_swaps
  set spread $best_spread
}
lassign [trim_spread $trim_pins] spread figures
puts [format "clock trim: %d swaps, spread %.1f ps after (%s)" $::trim_swaps $spread $figures]

# The swaps above delay the partitions' pins, and with them the registers
# inside, while the top's sink groups stay where the balance put them
# (oronsay_vu-r8: the pins' mean moved 10.1 ps at slow and 3.9 ps at fast,
# and the mouths' E2 registers came out up to 20.1 ps before their
# partition's mean at FF). The group trunk's common part (clk_group_delay,
# the delay chain behind it and clk_group_centre) then follows by the same
# kind of swap, each time the one that brings its own shift closest to the
# pins' at both corners, until none comes closer by TRIM_STEP_PS.
proc trim_mean {pins scene} {
  set times [lmap pin $pins { trim_arrival $pin $scene }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set follow_pin clk_group_centre/Y
set follow_cells {}
foreach name {clk_group_delay clk_group_centre} {
  set inst [$trim_block findInst $name]
  if {$inst eq "NULL"} { error "clock trim: no $name" }
  lappend follow_cells $inst
}
# the common delay chain, from clk_group_centre's input back to clk_group_delay
set net [[[$trim_block findInst clk_group_centre] findITerm A] getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} break
  lappend follow_cells $driver
  set net [[$driver findITerm A] getNet]
}
puts "clock trim: [llength $follow_cells] cells on the group trunk's common part"

set follow_need {}
set follow_start {}
foreach scene {slow fast} {
  dict set follow_need $scene [expr {[trim_mean $trim_pins $scene] - [dict get $::trim_mean_before $scene]}]
  dict set follow_start $scene [trim_arrival $follow_pin $scene]
}
proc follow_miss {pin start need} {
  set miss 0
  foreach scene {slow fast} {
    set shift [expr {[trim_arrival $pin $scene] - [dict get $start $scene]}]
    set miss [expr {max($miss, abs($shift - [dict get $need $scene]))}]
  }
  return $miss
}
set miss [follow_miss $follow_pin $follow_start $follow_need]
puts [format "clock trim: the pins moved %.1f ps at slow and %.1f ps at fast; the group trunk follows" \
  [dict get $follow_need slow] [dict get $follow_need fast]]
set ::follow_swaps 0
for {set round 0} {$round < 24} {incr round} {
  set best ""
  set best_miss $miss
  foreach inst $follow_cells {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} continue
    set target [[ord::get_db] findMaster "$stem[dict get $trim_slower $flavour]"]
    if {$target eq "NULL"} continue
    $inst swapMaster $target
    set trial [follow_miss $follow_pin $follow_start $follow_need]
    $inst swapMaster $master
    if {$trial < $best_miss - $::env(TRIM_STEP_PS)} {
      set best [list $inst $target]
      set best_miss $trial
    }
  }
  if {$best eq ""} break
  lassign $best inst target
  puts "clock trim: [$inst getName] [[$inst getMaster] getName] -> [$target getName]"
  $inst swapMaster $target
  incr ::follow_swaps
  set miss $best_miss
}
puts [format "clock trim: %d swaps on the group trunk, %.1f ps from the pins' shift" $::follow_swaps $miss]
