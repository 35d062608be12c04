source [file dirname [info script]]/../../figures/report.tcl
suppress_message STA 1212
suppress_message ODB 227
suppress_message ODB 394

set level [required READBACK_LEVEL]
set corners {SS TT FF}

# abstract, on the kit's technology
foreach lef [required READBACK_KIT_LEFS] {
  read_lef [readable $lef]
}
set lef [readable [required READBACK_LEF]]
if {[catch {read_lef $lef} message]} { fail "$lef cannot be read: $message" }
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { fail "$lef holds no macro $level" }
if {[$master getType] ne "BLOCK"} { fail "$lef gives $level class [$master getType], not BLOCK" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set lef_pins {}
set supplies {}
set layers {}
foreach term [$master getMTerms] {
  set shapes 0
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[$term getSigType] ni {POWER GROUND}} { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  if {!$shapes} { fail "$lef: pin [$term getName] of $level has no shape" }
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    dict set lef_pins [$term getName] [$term getIoType]
  }
}
if {[lsort $supplies] ne {VDD VSS}} { fail "$lef: $level has supply pins {$supplies}, not VDD and VSS" }
if {![dict size $lef_pins]} { fail "$lef: $level has no signal pin" }
figure lef_width_${level}_um $width
figure lef_height_${level}_um $height
figure lef_signal_pins_$level [dict size $lef_pins]
judge lef_$level 1 [format "read %s: macro %s, %.3f x %.3f um, %d signal pins on %s, supply pins VDD and VSS" \
  $lef $level $width $height [dict size $lef_pins] [join [lsort [dict keys $layers]] ", "]]

# one Liberty a corner, beside the kit's
define_corners {*}$corners
foreach corner $corners {
  foreach lib [required READBACK_KIT_LIBS_$corner] {
    read_liberty -corner $corner [readable $lib]
  }
  set model [readable [required READBACK_MODEL_$corner]]
  set source [open $model]
  set header [gets $source]
  close $source
  if {![regexp {^library \(([A-Za-z0-9_]+)\)} $header -> library]} { fail "$model does not start with a library group" }
  if {[catch {read_liberty -corner $corner $model} message]} { fail "$model cannot be read: $message" }
  set cell [[sta::find_liberty $library] find_liberty_cell $level]
  if {$cell eq "NULL" || $cell eq ""} { fail "$model holds no cell $level" }
  set names [lmap pin [get_lib_pins -quiet $library/$level/*] { get_name $pin }]
  set bused {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} { dict set bused $base 1 }
  }
  set lib_pins {}
  foreach name $names {
    if {$name in {VDD VSS} || [dict exists $bused $name]} continue
    dict set lib_pins $name 1
  }
  set only_lef {}
  dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} { lappend only_lef $name }
  }
  set only_lib {}
  dict for {name flag} $lib_pins {
    if {![dict exists $lef_pins $name]} { lappend only_lib $name }
  }
  if {[llength $only_lef] || [llength $only_lib]} {
    fail "$model and $lef differ in their pins: [llength $only_lef] only in the LEF ([lrange $only_lef 0 3]), [llength $only_lib] only in the Liberty ([lrange $only_lib 0 3])"
  }
  set models($corner) [list $model $library]
}

# one instance of the view in a frame with its own ports, linked on both views
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set frame_name readback_$level
set frame [file join [required READBACK_WORK] $frame_name.v]
set out [open $frame w]
puts $out "module $frame_name ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $out "  [string tolower [dict get $directions $base]] $range$base;"
}
puts $out "  $level u_view ([join [lmap base [dict keys $buses] { string cat ".$base" "($base)" }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $frame
if {[catch {link_design $frame_name} message]} { fail "$level does not link on its LEF and Liberty: $message" }

# the mode's constraints on the frame's ports, and the budgets for integration
set sdc [readable [required READBACK_SDC]]
if {[catch {read_sdc $sdc} message]} { fail "$sdc cannot be read: $message" }
set budgets [readable [required READBACK_BUDGETS]]
if {[catch {source $budgets} message]} { fail "$budgets cannot be read: $message" }
if {![info exists ${level}_port_budgets] || ![llength [set ${level}_port_budgets]]} { fail "$budgets gives no ${level}_port_budgets" }
foreach entry [set ${level}_port_budgets] {
  lassign $entry modes clock direction ports max min
  foreach port $ports {
    if {![llength [get_ports -quiet $port]]} { fail "$budgets names $port, which $level does not have" }
  }
  if {![string is double -strict $max] || ![string is double -strict $min]} { fail "$budgets: budget of {$ports} is not a number" }
}
foreach corner $corners {
  if {![info exists ${level}_clock_latency($corner)]} { fail "$budgets gives no ${level}_clock_latency($corner)" }
}
judge budgets_$level 1 "read $budgets: [llength [set ${level}_port_budgets]] port groups, clock latency [lmap corner $corners { set ${level}_clock_latency($corner) }] ps at $corners"
judge sdc_$level 1 "read $sdc on the frame of $level"

# one timing query a corner through the view's arcs
foreach corner $corners {
  lassign $models($corner) model library
  foreach side {max min} {
    set ends [find_timing_paths -scenes $corner -path_delay $side]
    if {![llength $ends]} { fail "$model: no $side path at $corner" }
    set slack [get_property [lindex $ends 0] slack]
    if {![string is double -strict $slack]} { fail "$model: the worst $side path at $corner has no slack" }
    figure frame_${side}_slack_${level}_${corner}_ps $slack
  }
  judge liberty_${level}_$corner 1 [format "read %s (%s) and timed %s through it at %s" $model $library $frame_name $corner]
}

# each model must carry its own corner's delays: one written with several
# corners loaded in its session takes the slow corner's clock-to-output at
# the fast corner too, which hides hold misses at the level above. The
# latest arrival at the worst output, through the model's clock-to-output
# arc from the clock port's driving cell, must fall from SS to TT to FF.
# Clocks are propagated for this query: with ideal clocks OpenSTA takes the
# first model's max_clock_tree_path off the arcs at every corner.
set_propagated_clock [all_clocks]
set output_end [find_timing_paths -scenes SS -path_delay max -to [all_outputs]]
if {![llength $output_end]} { fail "$level: no path to an output at SS" }
set output_port [get_full_name [get_property [lindex $output_end 0] endpoint]]
set arrivals {}
foreach corner $corners {
  set ends [find_timing_paths -scenes $corner -path_delay max -to [get_ports $output_port]]
  if {![llength $ends]} { fail "$level: no path to $output_port at $corner" }
  set arrival ""
  foreach point [get_property [lindex $ends 0] points] {
    if {[get_full_name [get_property $point pin]] eq "u_view/$output_port"} { set arrival [get_property $point arrival] }
  }
  if {![string is double -strict $arrival]} { fail "$level: the path to $output_port at $corner does not start at u_view/$output_port" }
  figure output_arrival_${level}_${corner}_ps $arrival
  lappend arrivals $arrival
}
lassign $arrivals slow typical fast
judge corner_order_$level [expr {$slow > $typical && $typical > $fast}] \
  [format "arrival at %s/%s with a propagated clock: %.1f / %.1f / %.1f ps at SS / TT / FF (must fall from SS to FF)" \
    $level $output_port $slow $typical $fast]
puts "FIGURES COMPLETE"
