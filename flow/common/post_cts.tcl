# After the clock tree: macro clock pins onto the register tree, then the
# constraints again with the tree counted as built (port budgets follow the
# mean register arrival), setup and hold repair at both corners, and
# legalisation.

proc vu_is_tree_cell {inst} {
  # buffers and inverters that the tree builder added below a root net
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}

# every net of the tree below NET whose loads include a register or a
# clock gate, with its driver's location
proc vu_leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[vu_is_tree_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} { lappend leaves $current }
  }
  return $leaves
}

proc vu_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# Each register-file clock pin gets a buffer of its own, fed from the net
# above the nearest leaf. The pins take 25 fF each: on a shared leaf they
# saw 300 ps of slew and a clock 150 ps after the registers', and two on
# one BUFx8 still came 45 ps late.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macros {}
foreach entry $::vu_macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macros $inst_name [list $pin_name $net_name]
}
set hung 0
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} { error "post_cts: clock net $net_name of $inst_name is gone" }
  set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [vu_leaf_nets $root] {
    set xy [vu_driver_xy $leaf]
    if {$xy eq ""} continue
    set distance [expr {abs([lindex $xy 0] - $px) + abs([lindex $xy 1] - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "post_cts: no leaf below $net_name for $inst_name" }
  set feed $best
  foreach iterm [$best getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [vu_is_tree_cell [$iterm getInst]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$feed eq "NULL"} { error "post_cts: leaf [$best getName] has no driving net" }
  foreach pin $pins {
    set name "clkbuf_macro_$hung"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set box [[$inst findITerm [lindex $pin 0]] getBBox]
    $buffer setLocation [expr {[$box xMin] - 4 * $dbu}] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$inst findITerm [lindex $pin 0]] connect $net
    incr hung
  }
  puts [format "post_cts: %s clocked from %s" $inst_name [$feed getName]]
}
puts "post_cts: $hung register file clock pins on buffers of their own"
global_connect

# the top balances its tree before the repair
if {[info exists ::vu_hang_only] && $::vu_hang_only} {
  return
}

# the tree is built: the SDC's port budgets now count from the mean arrival
set ::clock_tree_built 1
source $::env(VU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
