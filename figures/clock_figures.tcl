source [file dirname [info script]]/flat_load.tcl

if {![get_property [get_clocks clk] is_propagated]} { fail "clk is ideal, so there is no tree to measure" }

# clock arrival of a rising edge at a pin, midway between early and late
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      fail "no clock arrival at [get_full_name $pin]"
    }
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc mean {values} {
  if {![llength $values]} { fail "nothing to average" }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# sinks of clk: flip-flops and the register files' clock pins, at both
# levels; all_registers gives one clock pin of each register file, so both
# are added here
set pins {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  dict set pins [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name=~fakeregfile*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[regexp {/[rw]clk$} [get_full_name $pin]]} { dict set pins [get_full_name $pin] $pin }
  }
}
set sinks {}
dict for {name pin} $pins {
  set level top
  regexp {^(u_fold\d)/} $name -> level
  lassign [arrival $pin] early late middle
  dict lappend sinks $level [list $name $early $late $middle]
}
foreach level [concat top $partitions] {
  if {![dict exists $sinks $level]} { fail "no clock sink in $level" }
}

# insertion delay and skew over all sinks
set all [concat {*}[dict values $sinks]]
set early [lmap sink $all { lindex $sink 1 }]
set late [lmap sink $all { lindex $sink 2 }]
set middle [lmap sink $all { lindex $sink 3 }]
set insertion [tcl::mathfunc::max {*}$late]
set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
figure clock_sinks_$corner [llength $all]
figure clock_insertion_min_${corner}_ps [tcl::mathfunc::min {*}$early]
figure clock_insertion_max_${corner}_ps $insertion
figure clock_insertion_mean_${corner}_ps [mean $middle]
figure clock_skew_${corner}_ps $skew
set limit [required FLAT_SKEW_LIMIT]
judge clock_skew_$corner [expr {$skew <= $limit}] [format "%.1f ps over both levels, limit %.1f ps" $skew $limit]
set limit [required FLAT_INSERTION_LIMIT]
judge clock_insertion_$corner [expr {$insertion <= $limit}] [format "%.1f ps, limit %.1f ps" $insertion $limit]
set means {}
foreach level [dict keys $sinks] {
  set middle [lmap sink [dict get $sinks $level] { lindex $sink 3 }]
  figure clock_mean_${level}_${corner}_ps [mean $middle]
  figure clock_skew_${level}_${corner}_ps [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
  if {$level ne "top"} { dict set means $level [mean $middle] }
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
set limit [required FLAT_FOLD_MEAN_SPREAD]
figure clock_fold_mean_spread_${corner}_ps $spread
judge clock_fold_mean_spread_$corner [expr {$spread <= $limit}] \
  [format "partitions' mean arrivals %.1f ps apart, limit %.1f ps" $spread $limit]

# each partition's latency from its clock pin, against the stated figure;
# the pin's arrival is taken at the output of the top's buffer that drives
# it, a few um from the pin
set stated [required FLAT_FOLD_LATENCY_$corner]
set tolerance [required FLAT_FOLD_LATENCY_TOLERANCE]
foreach partition $partitions {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $partition/clk]]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} { lappend drivers $pin }
  }
  if {[llength $drivers] != 1} { fail "$partition/clk has [llength $drivers] drivers at the top" }
  set port [lindex [arrival [lindex $drivers 0]] 2]
  set latency [expr {[mean [lmap sink [dict get $sinks $partition] { lindex $sink 3 }]] - $port}]
  figure clock_port_arrival_${partition}_${corner}_ps $port
  figure clock_port_latency_${partition}_${corner}_ps $latency
  judge clock_port_latency_${partition}_$corner [expr {abs($latency - $stated) <= $tolerance}] \
    [format "%.1f ps, stated %.1f ps within %.1f ps" $latency $stated $tolerance]
}

# E2 offset: the distribution registers' clock arrival less the mean over
# the registers of the partition that they feed, which the partition's
# input budgets count from; the specification states no offset
set allowed [required FLAT_E2_OFFSET]
foreach partition $partitions {
  set window {}
  foreach pin [get_pins $partition/*] {
    if {[regexp {/win_(valid|chirp|walk|data)} [get_full_name $pin]]} { lappend window $pin }
  }
  set launch {}
  set capture {}
  foreach path_end [find_timing_paths -path_delay max -through $window -group_path_count 10000 -endpoint_path_count 1] {
    foreach {side object} [list launch [get_property $path_end startpoint] capture [get_property $path_end endpoint]] {
      set cell [get_cells -of_objects $object]
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} { dict set $side [get_full_name $pin] $pin }
      }
    }
  }
  if {![dict size $launch] || ![dict size $capture]} { fail "no window path into $partition" }
  set e2 [mean [lmap pin [dict values $launch] { lindex [arrival $pin] 2 }]]
  set e3 [mean [lmap pin [dict values $capture] { lindex [arrival $pin] 2 }]]
  set offset [expr {$e2 - [dict get $means $partition]}]
  figure e2_registers_$partition [dict size $launch]
  figure e3_registers_$partition [dict size $capture]
  figure e3_arrival_less_mean_${partition}_${corner}_ps [expr {$e3 - [dict get $means $partition]}]
  figure e2_offset_${partition}_${corner}_ps $offset
  judge e2_offset_${partition}_$corner [expr {abs($offset) <= $allowed}] \
    [format "%.1f ps from the partition's mean, stated 0 within %.1f ps" $offset $allowed]
}
puts "FIGURES COMPLETE"
