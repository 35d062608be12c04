# Clock-port latency of the routed partition at one corner: the mean clock
# arrival over its registers and register-file clock pins, from an edge at
# the clk pin with the transition that the top's trunk delivers there.
foreach lib $env(LATENCY_LIBS) {
  read_liberty $lib
}
read_db $env(LATENCY_ODB)
read_spef $env(LATENCY_SPEF)

create_clock -name clk -period 833.3 [get_ports clk]
set_input_transition $env(LATENCY_TRANSITION_PS) [get_ports clk]
set_propagated_clock [get_clocks clk]

set pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
foreach cell [get_cells -filter "ref_name=~fakeregfile*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[regexp {/[rw]clk$} [get_full_name $pin]]} { lappend pins $pin }
  }
}
set times {}
foreach pin $pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} { error "no clock arrival at [get_full_name $pin]" }
  lappend times [expr {($early + $late) / 2.0}]
}
set count [llength $times]
if {$count < 1000} { error "only $count clock sinks" }
set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
set file [open $env(LATENCY_OUT) w]
puts $file [format "corner %s transition %.1f ps sinks %d mean %.1f ps min %.1f ps max %.1f ps" \
  $env(LATENCY_CORNER) $env(LATENCY_TRANSITION_PS) $count $mean \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
close $file
