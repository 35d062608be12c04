source [file dirname [info script]]/report.tcl
suppress_message STA 1212

set level [required HOLD_LEVEL]
set limit [required HOLD_LIMIT_PCT]

foreach lib [required HOLD_LIBS] {
  read_liberty [readable $lib]
}
set path [readable [required HOLD_ODB]]
read_db $path
set block [ord::get_db_block]
if {[$block getName] ne $level} { fail "$path holds [$block getName], not $level" }
set dbu [$block getDbUnitsPerMicron]

# constraints as hold repair saw them: scan_en free, clocks propagated
set clock_tree_built 1
read_sdc [readable [required HOLD_SDC]]
set_propagated_clock [all_clocks]
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

proc cell_area {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# logic cells have a signal pin; taps, fill and decaps are left out
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      break
    }
  }
}
if {$logic_area <= 0} { fail "$level has no logic cell" }

# Repair names its buffers hold<N>, and puts a module's path ahead of the
# name when the load sits in a kept module, so the leaf name decides.
set buffers {}
foreach inst [get_cells -quiet *hold*] {
  set name [get_full_name $inst]
  if {![regexp {(^|/)hold[0-9]+$} $name]} continue
  set master [get_property $inst ref_name]
  if {![regexp {^(BUF|HB)} $master]} { fail "$name is a $master, not a buffer" }
  lappend buffers $inst
}
if {![llength $buffers]} { fail "$level has no hold buffer (instances named hold<N>)" }

# where a pin sits: {port NAME} or {cell INSTANCE MASTER PIN}
proc place_of {pin} {
  if {[$pin is_top_level_port]} {
    return [list port [get_full_name $pin]]
  }
  set inst [$pin instance]
  return [list cell [get_full_name $inst] [get_property $inst ref_name] [get_property $pin lib_pin_name]]
}

proc unit_of {name} {
  regsub -all {\\} $name {} name
  if {[regexp {^g_([a-z]+)\[([0-9]+)\]\.(u_[a-z_]+)} $name -> group index unit]} { return g_${group}${index}_$unit }
  if {[regexp {^(u_[a-z_]+|g_[a-z]+)} $name -> unit]} { return $unit }
  return port_registers
}

proc partition_class {pin prefix} {
  regsub {\[[0-9]+\]$} $pin {} bus
  switch -glob -- $bus {
    win_* - cfg_fold { return ${prefix}window_$bus }
    rst_n { return ${prefix}reset }
    scan_en { return ${prefix}scan_enable }
    scan_in { return ${prefix}scan_in }
    scan_out { return ${prefix}scan_out }
    out_* { return ${prefix}results }
  }
  return ${prefix}other
}

proc side_of {place} {
  if {[lindex $place 0] eq "port"} { return port }
  return [unit_of [lindex $place 1]]
}

# a chain's hop from one unit to another crosses two branches of the tree
proc scan_hop {start end} {
  if {[unit_of [lindex $start 1]] eq [unit_of [lindex $end 1]]} { return scan_chain_within_unit }
  return scan_chain_across_units
}

# path classes of the partition, first match wins
proc classify_vu_fold {start end} {
  if {[lindex $start 0] eq "port"} {
    regsub {\[[0-9]+\]$} [lindex $start 1] {} port
    switch -glob -- $port {
      win_* - cfg_fold { return window_input }
      rst_n { return reset_input }
      scan_en { return scan_enable_input }
      scan_in { return scan_input }
    }
    return other_input
  }
  if {[lindex $end 0] eq "port"} {
    return [expr {[string match scan_out* [lindex $end 1]] ? "scan_output" : "result_output"}]
  }
  if {[lindex $end 3] eq "SI"} { return [scan_hop $start $end] }
  if {[string match fakeregfile* [lindex $start 2]] || [string match fakeregfile* [lindex $end 2]]} { return register_file }
  if {[string match ICG* [lindex $end 2]]} { return clock_gate }
  return internal_[unit_of [lindex $end 1]]
}

# path classes of the top, first match wins
proc classify_oronsay_vu {start end} {
  if {[lindex $end 0] eq "cell" && [lindex $end 2] eq "vu_fold"} {
    set class [partition_class [lindex $end 3] partition_in_]
    if {[string match *window_* $class]} { return e2_e3_[lindex $end 1] }
    return $class
  }
  if {[lindex $start 0] eq "cell" && [lindex $start 2] eq "vu_fold"} {
    return [partition_class [lindex $start 3] partition_out_]
  }
  set end_name [string map {\\ {}} [lindex $end 1]]
  if {[lindex $end 3] eq "SI"} { return [scan_hop $start $end] }
  if {[regexp {^g_fold\[([0-3])\]\.u_dist/} $end_name -> mouth]} { return e1_e2_mouth$mouth }
  foreach side [list $start $end] {
    if {[lindex $side 0] eq "port"} {
      regsub {\[[0-9]+\]$} [lindex $side 1] {} port
      return port_$port
    }
  }
  if {[string match fakeregfile* [lindex $start 2]] || [string match fakeregfile* [lindex $end 2]]} { return cube_bank }
  if {[string match ICG* [lindex $end 2]]} { return clock_gate }
  return internal_[unit_of $end_name]
}

# the worst hold path through each buffer names its class
set counts {}
set areas {}
set examples {}
set hops {}
set hold_area 0.0
foreach inst $buffers {
  set area [cell_area $inst]
  set hold_area [expr {$hold_area + $area}]
  set inputs [get_pins -of_objects $inst -filter "direction==input"]
  set ends [find_timing_paths -through $inputs -path_delay min]
  if {![llength $ends]} {
    set class untimed
    set example [get_full_name $inst]
  } else {
    set path_end [lindex $ends 0]
    set start [place_of [get_property $path_end startpoint]]
    set end [place_of [get_property $path_end endpoint]]
    set class [classify_$level $start $end]
    dict incr hops "$class [side_of $start] -> [side_of $end]"
    set example "[join [lrange $start 1 end] :] -> [join [lrange $end 1 end] :]"
  }
  dict incr counts $class
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
  if {![dict exists $examples $class]} { dict set examples $class $example }
}

set share [expr {100.0 * $hold_area / $logic_area}]
figure hold_buffers_$level [llength $buffers]
figure hold_buffer_area_${level}_um2 $hold_area
figure logic_area_${level}_um2 $logic_area
figure hold_buffer_share_${level}_pct $share
foreach class [lsort [dict keys $counts]] {
  figure hold_buffers_${level}_$class [dict get $counts $class]
  figure hold_buffer_area_${level}_${class}_um2 [dict get $areas $class]
  puts "class $class: [dict get $counts $class], such as [dict get $examples $class]"
}
# how much later each mouth's distribution registers (E2) are clocked than
# the window register (E1) that feeds them
if {$level eq "oronsay_vu"} {
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp {^u_reader/win_} $name]} {
      dict lappend arrivals e1 [lindex [dict values $corners] 0]
    } elseif {[regexp {^g_fold\[([0-3])\]\.u_dist/} $name -> mouth]} {
      dict lappend arrivals e2_mouth$mouth [lindex [dict values $corners] 0]
    }
  }
  if {[dict size $arrivals] != 5} { fail "E1 and E2 registers not found ([dict keys $arrivals])" }
  dict for {group times} $arrivals {
    dict set means_ps $group [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  foreach mouth {0 1 2 3} {
    figure e2_after_e1_mouth${mouth}_ps [expr {[dict get $means_ps e2_mouth$mouth] - [dict get $means_ps e1]}]
  }
}
foreach {hop count} [lsort -stride 2 -index 1 -integer -decreasing $hops] {
  puts "hop $hop: $count"
}
judge hold_buffer_share_$level [expr {$share <= $limit}] [format "%.2f %% of the logic-cell area, limit %s %%" $share $limit]
puts "FIGURES COMPLETE"
