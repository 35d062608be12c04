# Slew pass of the top's ECO, ahead of the threshold-voltage ECO. A routed
# net's wire can come out longer or on a more resistive layer than the
# repair at global route estimated (oronsay_vu-r9: the reader's INVx4 RVT
# drove window_data[133] over 143 um to the far mouth, 330.6 ps at the E2
# register against 320 ps at SS). Every pin whose slew exceeds
# ECO_SLEW_PS (below the kit's limit, for the flow's extraction against
# sign-off's) gets its net's driver in the SLVT flavour: same footprint
# and pins, so the routing stays. The caller has loaded both corners, the
# database, the SDC and the parasitics.

set slew_limit [expr {$::env(ECO_SLEW_PS) * 1e-12}]
set_max_transition [sta::time_sta_ui $slew_limit] [current_design]
sta::with_output_to_variable slew_text { report_check_types -max_slew -violators -digits 1 }
set slew_pins {}
set slew_seen 0
foreach line [split $slew_text "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin limit slew slack]} {
    lappend slew_pins $pin $slew
  } elseif {[regexp {^max slew|^Pin\s+Limit|^-+$|^$} [string trim $line]]} {
    continue
  } else {
    error "slew eco: unread line '$line'"
  }
}
set slew_swaps 0
set slew_left 0
foreach {pin slew} $slew_pins {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver ""
  foreach candidate [get_pins -of_objects $net -filter "direction == output"] { set driver $candidate }
  if {$driver eq ""} {
    puts "slew eco: $pin $slew ps, its net has no driving cell"
    incr slew_left
    continue
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavour]} {
    puts "slew eco: $pin $slew ps, driver [$inst getName] is [$master getName] already"
    incr slew_left
    continue
  }
  set target [[ord::get_db] findMaster "${stem}SL"]
  if {$target eq "NULL"} { error "slew eco: no SLVT twin of [$master getName]" }
  $inst swapMaster $target
  incr slew_swaps
  puts "slew eco: $pin $slew ps, driver [$inst getName] [$master getName] -> [$target getName]"
}
# the kit's limits alone again for what follows (the tighter limit counts)
set_max_transition [sta::time_sta_ui 1e-9] [current_design]
puts "slew eco: [expr {[llength $slew_pins] / 2}] pins over $::env(ECO_SLEW_PS) ps, $slew_swaps drivers swapped, $slew_left left"
