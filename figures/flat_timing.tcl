source [file dirname [info script]]/flat_load.tcl

proc ps {value} {
  return [sta::time_sta_ui $value]
}

set tag ${mode}_$corner
set period [get_property [get_clocks clk] period]
set setup_uncertainty [required FLAT_SETUP_UNCERTAINTY]
set hold_uncertainty [required FLAT_HOLD_UNCERTAINTY]
set port_share [required FLAT_PORT_SHARE]
set judge_setup [expr {$corner in [required FLAT_SETUP_CORNERS]}]

# what is left untimed
proc such_as {names} {
  if {![llength $names]} { return none }
  return "[llength $names], such as [join [lrange $names 0 4] {, }]"
}

set unconstrained {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set names [lrange $finding 1 end]
  if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} [lindex $finding 0] -> stated] || $stated != [llength $names]} {
    fail "check_timing not understood: [lindex $finding 0]"
  }
  lappend unconstrained {*}$names
}

# check_timing also lists an endpoint that has a setup path but no hold
# check, such as one that only a set_max_delay reaches while the mode cuts
# its hold. Such an endpoint counts as timed.
set setup_only {}
if {[llength $unconstrained]} {
  set objects [concat [get_pins -quiet $unconstrained] [get_ports -quiet $unconstrained]]
  if {[llength $objects] != [llength $unconstrained]} { fail "check_timing names endpoints that are not found" }
  foreach path_end [find_timing_paths -to $objects -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    dict set setup_only [get_full_name [get_property $path_end endpoint]] 1
  }
  set unconstrained [lmap name $unconstrained { if {[dict exists $setup_only $name]} continue; set name }]
}
figure setup_only_endpoints_$tag [dict size $setup_only]
puts "endpoints with a setup path and no hold check: [such_as [dict keys $setup_only]]"
figure unconstrained_endpoints_$tag [llength $unconstrained]
judge unconstrained_endpoints_$tag [expr {![llength $unconstrained]}] [such_as $unconstrained]

# check_timing misses a register whose clock pin sees only the edge that its
# checks do not use, which is how a gated register loses its clock
set registers [all_registers -edge_triggered -clock_pins]
if {![llength $registers]} { fail "no register found" }
set unclocked {}
foreach pin $registers {
  set edges {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      if {[$edge role] ni {setup hold}} continue
      foreach arc [$edge timing_arcs] { dict set edges [$arc from_edge_name] 1 }
    }
    $iterator finish
  }
  set clocked [dict size $edges]
  foreach edge [dict keys $edges] {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} { set clocked 0 }
  }
  if {!$clocked} { lappend unclocked [get_full_name $pin] }
}
figure registers_$tag [llength $registers]
figure unclocked_registers_$tag [llength $unclocked]
judge unclocked_registers_$tag [expr {![llength $unclocked]}] [such_as $unclocked]

# slack of the whole design
foreach {check side} {setup max hold min} {
  set worst [ps [sta::worst_slack_cmd $side]]
  set total [ps [sta::total_negative_slack_cmd $side]]
  figure ${check}_wns_${tag}_ps $worst
  figure ${check}_tns_${tag}_ps $total
  if {$check eq "hold" || $judge_setup} {
    judge ${check}_${tag} [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
  }
}

# boundary pins of each partition
proc boundary {partition direction} {
  set pins {}
  foreach pin [get_pins -quiet $partition/*] {
    if {[get_property $pin direction] ne $direction} continue
    if {[string match */clk [get_full_name $pin]]} continue
    lappend pins $pin
  }
  return $pins
}

proc worst_path {through side} {
  set ends [find_timing_paths -path_delay $side -through $through -group_path_count 1 -endpoint_path_count 1]
  set best ""
  foreach path_end $ends {
    if {$best eq "" || [get_property $path_end slack] < [get_property $best slack]} { set best $path_end }
  }
  return $best
}

# mean clock arrival at a partition's registers, midway between early and
# late, with the register files left out as in the constraints; zero while
# the clocks are ideal
proc mean_arrival {partition} {
  if {![get_property [get_clocks clk] is_propagated]} { return 0.0 }
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $partition/* $name]} continue
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    if {abs($late) > 1e20 || abs($early) > 1e20} continue
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
  if {!$count} { fail "no clocked register in $partition" }
  return [expr {$sum / $count}]
}

proc arrivals {pins side} {
  set found {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin arrival_${side}_$edge]
      if {[string is double -strict $value] && abs($value) < 1e20} { lappend found [list $value $pin] }
    }
  }
  return $found
}

set worst {}
foreach partition $partitions {
  set inputs [boundary $partition input]
  set outputs [boundary $partition output]
  if {![llength $inputs] || ![llength $outputs]} { fail "$partition has no boundary pins" }

  # worst flat paths into and out of the partition
  foreach {direction pins} [list in $inputs out $outputs] {
    foreach {check side} {setup max hold min} {
      set name boundary_${direction}_${check}_${partition}_$tag
      set path_end [worst_path $pins $side]
      if {$path_end eq ""} {
        judge $name 0 "no $check path $direction of $partition"
        continue
      }
      set slack [get_property $path_end slack]
      figure ${name}_ps $slack
      puts [format "path %s %s %s: %.1f ps from %s to %s" $partition $direction $check $slack \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      if {$check eq "setup" && (![dict exists $worst $direction] || $slack < [lindex [dict get $worst $direction] 0])} {
        dict set worst $direction [list $slack $pins]
      }
    }
  }

  # port budgets against the mean clock arrival at the partition's registers
  set mean [mean_arrival $partition]
  figure clock_mean_${partition}_${tag}_ps $mean
  set inside_in [concat {*}[lmap pin $inputs { inner_pins $pin }]]
  set inside_out [concat {*}[lmap pin $outputs { inner_pins $pin }]]
  set budget [expr {$port_share * $period}]
  # in mode shift the scan inputs have a share of their own
  set scan_in {}
  set other_in {}
  foreach pin $inputs {
    if {$mode eq "shift" && [regexp {/scan_in\[} [get_full_name $pin]]} {
      lappend scan_in {*}[inner_pins $pin]
    } else {
      lappend other_in {*}[inner_pins $pin]
    }
  }
  set limits [list input_max $other_in max $budget]
  if {[llength $scan_in]} {
    lappend limits scan_input_max $scan_in max [expr {[required FLAT_SCAN_SHARE_SHIFT] * $period}]
  }
  lappend limits \
    input_min $inside_in min 0.0 \
    output_max $inside_out max [expr {$period - $budget - $setup_uncertainty}] \
    output_min $inside_out min [expr {$hold_uncertainty}]
  foreach {name pins side limit} $limits {
    set found [arrivals $pins $side]
    if {![llength $found]} {
      judge budget_${name}_${partition}_${tag} 0 "no arrival at the $name pins of $partition"
      continue
    }
    set sorted [lsort -real -index 0 $found]
    lassign [lindex $sorted [expr {$side eq "max" ? "end" : 0}]] arrival pin
    set offset [expr {$arrival - $mean}]
    set margin [expr {$side eq "max" ? $limit - $offset : $offset - $limit}]
    figure budget_${name}_margin_${partition}_${tag}_ps $margin
    if {$side eq "min" || $judge_setup} {
      judge budget_${name}_${partition}_${tag} [expr {$margin >= 0}] \
        [format "%.1f ps after the mean at %s, limit %.1f ps" $offset [get_full_name $pin] $limit]
    }
  }

  # hold of the window path in mode func: distribution register (E2) to
  # port register (E3), and window register (E1) to E2
  if {$mode ne "func"} continue
  set window [lsearch -all -inline -regexp [lmap pin $inputs { get_full_name $pin }] {/win_(valid|chirp|walk|data)}]
  set window [get_pins $window]
  set path_end [worst_path $window min]
  if {$path_end eq ""} { fail "no hold path through the window pins of $partition" }
  set slack [get_property $path_end slack]
  figure hold_e2_e3_${partition}_${tag}_ps $slack
  judge hold_e2_e3_${partition}_${tag} [expr {$slack >= 0}] \
    [format "%.1f ps from %s" $slack [get_full_name [get_property $path_end startpoint]]]

  set distribution {}
  foreach path_end [find_timing_paths -path_delay max -through $window -group_path_count 10000 -endpoint_path_count 1] {
    set start [get_cells -of_objects [get_property $path_end startpoint]]
    dict set distribution [get_full_name $start] $start
  }
  set data_pins {}
  dict for {name cell} $distribution {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} { lappend data_pins $pin }
    }
  }
  if {![llength $data_pins]} { fail "no distribution register found for $partition" }
  figure distribution_registers_${partition} [dict size $distribution]
  set path_end [find_timing_paths -path_delay min -to $data_pins -group_path_count 1]
  if {$path_end eq ""} { fail "no hold path into the distribution registers of $partition" }
  set slack [get_property $path_end slack]
  figure hold_e1_e2_${partition}_${tag}_ps $slack
  judge hold_e1_e2_${partition}_${tag} [expr {$slack >= 0}] \
    [format "%.1f ps from %s" $slack [get_full_name [get_property $path_end startpoint]]]
}

# the worst setup path in each direction, in full
foreach direction [dict keys $worst] {
  puts "worst setup path $direction of a partition, $tag"
  report_checks -path_delay max -through [lindex [dict get $worst $direction] 1] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
# the session's worst setup and hold path, for the run records
foreach {check side} {setup max hold min} {
  puts "worst $check path, $tag"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
puts "FIGURES COMPLETE"
