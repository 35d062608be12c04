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
