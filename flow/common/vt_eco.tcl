# Threshold-voltage swaps on a routed database, shared by both levels. The
# caller has read the views, the database, the SDC and the parasitics, and
# sets ECO_HOLD_MARGIN_PS and ECO_SETUP_MARGIN_PS. Cells of short paths that
# miss hold at the fast corner move one flavour slower (SLVT to LVT, LVT to
# RVT) where their setup slack at the slow corner allows it, and cells of
# paths that miss setup move to their SLVT twin. Twins have the same
# footprint and pins, so no wire changes and only the GDS is written again.
# The clock tree and the clock gates keep their cells, so that the latency
# stays as built.

set block [ord::get_db_block]
set hold_margin [expr {$env(ECO_HOLD_MARGIN_PS) * 1e-12}]
set setup_margin [expr {$env(ECO_SETUP_MARGIN_PS) * 1e-12}]
# a swap to a slower flavour costs up to about 10 ps on a cell at SS
set setup_room 40e-12
set slower {SL L L R}
set ::swapped 0

# the cells of a path that may change flavour: not the clock tree, no clock
# gate, no macro
proc path_cells {path_end} {
  set block [ord::get_db_block]
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    set db_inst [$block findInst [get_full_name $inst]]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
    set master [[$db_inst getMaster] getName]
    if {[string match ICG* $master]} continue
    set clocked 0
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {!$clocked} { dict set cells [$db_inst getName] $db_inst }
  }
  return $cells
}

# worst setup slack through any pin of a cell
proc setup_slack {db_inst} {
  set worst 1.0
  foreach pin [get_pins -quiet -of_objects [get_cells [$db_inst getName]]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Candidates are collected before any swap, because a swap invalidates the
# paths that the timer returned.
proc apply {candidates kind} {
  dict for {name target} $candidates {
    set db_inst [[ord::get_db_block] findInst $name]
    puts "eco: $kind $name [[$db_inst getMaster] getName] -> [$target getName]"
    $db_inst swapMaster $target
    incr ::swapped
  }
}

# hold: one flavour slower, one cell a path, cells with room for it; the
# paths are read out in full before the setup slacks are asked for, which
# times the design again
for {set round 0} {$round < 4} {incr round} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -slack_max $hold_margin] {
    lappend paths [dict keys [path_cells $path_end]]
  }
  set candidates {}
  foreach names $paths {
    foreach name $names {
      if {[dict exists $candidates $name]} break
      set db_inst [$block findInst $name]
      set master [[$db_inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
      if {[setup_slack $db_inst] < $setup_room} continue
      set target [[ord::get_db] findMaster "$stem[dict get $slower $flavour]"]
      if {$target eq "NULL"} continue
      dict set candidates $name $target
      break
    }
  }
  if {![dict size $candidates]} break
  apply $candidates hold
}

# setup: SLVT twins for what is still late
for {set round 0} {$round < 4} {incr round} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max $setup_margin] {
    lappend paths [dict keys [path_cells $path_end]]
  }
  set candidates {}
  foreach name [lsort -unique [concat {*}$paths]] {
    set master [[[$block findInst $name] getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
    set target [[ord::get_db] findMaster "${stem}SL"]
    if {$target ne "NULL"} { dict set candidates $name $target }
  }
  if {![dict size $candidates]} break
  apply $candidates setup
}
puts "eco: $::swapped cells swapped"

report_worst_slack -max
report_worst_slack -min
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
