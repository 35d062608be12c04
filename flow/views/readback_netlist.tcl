source [file dirname [info script]]/../../figures/report.tcl
suppress_msg 1212

set level [required READBACK_LEVEL]
set corners {SS TT FF}

# the kit's cells first, so that times are in ps
define_corners {*}$corners
foreach corner $corners {
  foreach lib [required READBACK_LIBS_$corner] {
    read_liberty -corner $corner [readable $lib]
  }
}

set netlist [readable [required READBACK_NETLIST]]
if {[catch {read_verilog $netlist} message]} { fail "$netlist cannot be read: $message" }
if {[catch {link_design -no_black_boxes $level} message]} { fail "$netlist does not link: $message" }
set cells [llength [get_cells -quiet *]]
if {!$cells} { fail "$netlist links to no cell" }
figure netlist_cells_$level $cells
judge netlist_$level 1 "read $netlist: $cells cells, linked at $level on the kit's Liberty"

# budgets count from the mean arrival of the built tree
set clock_tree_built 1
set sdc [readable [required READBACK_SDC]]
if {[catch {read_sdc $sdc} message]} { fail "$sdc cannot be read: $message" }
set_propagated_clock [all_clocks]
judge sdc_$level 1 "read $sdc on the netlist of $level"

# parasitics of each corner; drivers whose net has no load need none
foreach corner $corners {
  set spef [readable [required READBACK_SPEF_$corner]]
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  if {[catch {read_spef -corner $corner -name $corner $spef} message]} { fail "$spef cannot be read: $message" }
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  if {[llength [lsearch -all -regexp $annotation {^Found \d+ }]] != 2} {
    fail "report_parasitic_annotation not understood: [join [lrange $annotation 0 5]]"
  }
  set missing 0
  foreach line $annotation {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[get_ports -quiet $name] ne ""} {
      incr missing
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { fail "report_parasitic_annotation names an unknown pin $name" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} { incr missing }
  }
  if {$missing} { fail "$spef leaves $missing loaded drivers of $level unannotated" }

  foreach side {max min} {
    set ends [find_timing_paths -scenes $corner -path_delay $side]
    if {![llength $ends]} { fail "no $side path in $level at $corner" }
    figure readback_netlist_${side}_slack_${level}_${corner}_ps [get_property [lindex $ends 0] slack]
  }
  judge spef_${level}_$corner 1 "read $spef at $corner: every loaded driver annotated, timed at $corner"
}
puts "FIGURES COMPLETE"
