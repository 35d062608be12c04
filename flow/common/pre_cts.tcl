# Ahead of the clock tree: clock wires at M5's resistance, and the register
# files' clock pins taken off their nets, so that the tree builder puts them
# on no separate macro tree. post_cts.tcl hangs each of them on the nearest
# leaf of the register tree below its own clock gate.

# clock wires are routed on M5 and above, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

set ::vu_macro_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {wclk rclk clk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::vu_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::vu_macro_clock_pins] macro clock pins taken off their nets"
