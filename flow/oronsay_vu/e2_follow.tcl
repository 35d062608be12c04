# E2 follow, after the trunk trim. The window distributors' registers (E2)
# launch into their partition's input registers, whose budgets count from
# the partition's mean clock, its pin's arrival plus the stated latency.
# Routing and the trim move the pins by up to 20 ps at SS while each E2
# group stays where the balance put it (oronsay_vu-r11: the E2 registers of
# u_fold2 22.1 ps ahead of their partition at FF, and those of u_fold0 and
# u_fold3 up to 11.6 ps ahead at SS). Each distributor's clock gate and the
# levels of the tree below it move one flavour slower, a whole level at a
# time so that the group keeps its own skew, each time the move that most
# narrows the group's larger offset over the two corners, until none
# narrows it by TRIM_STEP_PS. Arrivals are the midpoint of early and late,
# which the derates spread.
#
# The two sides have different room. E2 may lie 20 ps either side of the
# mean, but at FF the window inputs change only about 14 ps after E2's
# clock (clock-to-output and wire, 13.7 to 15.5 ps in oronsay_vu-r11's
# flat timing), and the partition's input budget wants no change before
# its mean. A late offset therefore counts FOLLOW_EARLY_PS / FOLLOW_LATE_PS
# of an early one.

proc follow_midpoint {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "e2 follow: no rising clock arrival at $pin ($scene): $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# E2 mean less the partition's mean clock, {slow ps fast ps}
proc follow_offsets {partition pins} {
  set offsets {}
  foreach scene {slow fast} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [follow_midpoint $pin $scene]}] }
    set mean [expr {$total / [llength $pins]}]
    set clock [expr {[follow_midpoint $partition/clk $scene] + [dict get $::follow_latency $scene]}]
    dict set offsets $scene [expr {$mean - $clock}]
  }
  return $offsets
}

# the larger offset over the corners, a late one scaled to the early side
proc follow_cost {offsets} {
  set scale [expr {$::env(FOLLOW_EARLY_PS) / double($::env(FOLLOW_LATE_PS))}]
  return [tcl::mathfunc::max {*}[lmap {scene offset} $offsets {
    expr {$offset >= 0 ? $offset * $scale : -$offset}
  }]]
}

proc follow_text {offsets} {
  return [format "%+.1f/%+.1f ps" [dict get $offsets slow] [dict get $offsets fast]]
}

# the gate, then each level of buffers below it
proc follow_levels {gate} {
  set levels [list [list $gate]]
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        lappend level $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend next $output }
      }
    }
    if {[llength $level]} { lappend levels $level }
    set nets $next
  }
  return $levels
}

# the masters one flavour slower for every cell of a level, or "" where
# one of them is at RVT already
proc follow_slower {level} {
  set targets {}
  foreach inst $level {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem flavour]} { return "" }
    set target [[ord::get_db] findMaster "$stem[dict get {SL L L R} $flavour]"]
    if {$target eq "NULL"} { return "" }
    lappend targets $target
  }
  return $targets
}

proc follow_swap {level masters} {
  foreach inst $level master $masters { $inst swapMaster $master }
}

set ::follow_latency [dict create slow $::env(FOLLOW_LATENCY_SS_PS) fast $::env(FOLLOW_LATENCY_FF_PS)]
set follow_block [ord::get_db_block]
set ::follow_swaps 0
foreach partition $::env(FOLLOW_PARTITIONS) {
  set index [string range $partition end end]
  set gate [$follow_block findInst "g_fold\\\[$index\\\].u_dist/u_dist_gate/u_icg"]
  if {$gate eq "NULL"} { error "e2 follow: no distributor gate for $partition" }

  # E2: the registers that launch into the partition's window inputs
  set clocks {}
  foreach path_end [find_timing_paths -path_delay max -to [get_pins $partition/win_*] \
      -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path_end startpoint]]] {
      if {[get_property $pin is_register_clock]} { dict set clocks [get_full_name $pin] 1 }
    }
  }
  set pins [dict keys $clocks]
  if {[llength $pins] < 100} { error "e2 follow: only [llength $pins] E2 registers for $partition" }

  set levels [follow_levels $gate]
  set offsets [follow_offsets $partition $pins]
  puts [format "e2 follow: %s, %d registers, %d levels, %s before" $partition [llength $pins] \
    [llength $levels] [follow_text $offsets]]
  for {set round 0} {$round < 16} {incr round} {
    set best ""
    set best_cost [follow_cost $offsets]
    foreach level $levels {
      set targets [follow_slower $level]
      if {$targets eq ""} continue
      set masters [lmap inst $level { $inst getMaster }]
      follow_swap $level $targets
      set trial [follow_offsets $partition $pins]
      follow_swap $level $masters
      if {[follow_cost $trial] < $best_cost - $::env(TRIM_STEP_PS)} {
        set best [list $level $targets $trial]
        set best_cost [follow_cost $trial]
      }
    }
    if {$best eq ""} break
    lassign $best level targets offsets
    follow_swap $level $targets
    incr ::follow_swaps [llength $level]
    puts [format "e2 follow: %s, %d cells from %s to %s, %s" $partition [llength $level] \
      [[lindex $level 0] getName] [[lindex $targets 0] getName] [follow_text $offsets]]
  }
  puts [format "e2 follow: %s, %s after" $partition [follow_text $offsets]]
}
puts "e2 follow: $::follow_swaps cells swapped"
