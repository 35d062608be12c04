# Wide leaves of the tree builder split in parallel. A leaf buffer whose
# sinks span more than TOP_LEAF_SPAN_UM (the larger side of their bounding
# box) gets copies of itself on its own input net, one for each further
# TOP_LEAF_SPAN_UM, and its sinks are shared out in order along that side;
# every buffer then stands at the centre of its share. The leaf stays one
# level deep, so the balance that follows sees the same tree. Cause: one
# leaf below u_reader/window_clk reached 88 to 94 um wide, and its far
# sinks set the top's worst clock slew at TT (oronsay_vu-r8, 55.7 ps
# against 60).

proc leaf_split_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc leaf_split_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc leaf_split {span_um} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set inner {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set inst [$iterm getInst]
        if {[$iterm isClocked] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          lappend sinks $iterm
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
          # a dummy load of the tree builder stays with the first share
        } else {
          lappend inner $iterm
        }
      }
    }
    # A net that feeds the tree further down is left alone, unless it feeds
    # one branch beside at least eight sinks: the branch's input is then
    # shared out as a sink. One reader leaf of 18 loads over 85 um fed a
    # CKINVDCx10 and set the top's worst clock slew at TT (oronsay_vu-r10,
    # 61.2 ps against 60).
    if {[llength $inner] > 1 || ([llength $inner] == 1 && [llength $sinks] < 8)} continue
    set sinks [concat $sinks $inner]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength $sinks] < 2} continue
    set x0 ""; set x1 ""; set y0 ""; set y1 ""
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$x0 eq "" || $x < $x0} { set x0 $x }
      if {$x1 eq "" || $x > $x1} { set x1 $x }
      if {$y0 eq "" || $y < $y0} { set y0 $y }
      if {$y1 eq "" || $y > $y1} { set y1 $y }
    }
    set width [leaf_split_um [expr {$x1 - $x0}]]
    set height [leaf_split_um [expr {$y1 - $y0}]]
    set wide [expr {max($width, $height)}]
    if {$wide <= $span_um} continue
    lappend leaves [list $net $driver $sinks [expr {$width >= $height ? "x" : "y"}] $wide]
  }

  set added 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks axis wide
    set parts [expr {int(ceil($wide / double($span_um)))}]
    set keyed {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      set key [expr {$axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
      lappend keyed [list $key $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set input [[$driver findITerm A] getNet]
    set count [llength $keyed]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * $count / $parts}]
      set last [expr {($part + 1) * $count / $parts - 1}]
      set share [lmap pair [lrange $keyed $first $last] { lindex $pair 1 }]
      if {$part == 0} {
        set buffer $driver
      } else {
        set name "[$driver getName]_split$part"
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        foreach iterm $share {
          $iterm disconnect
          $iterm connect $output
        }
        incr added
      }
      lassign [leaf_split_centre $share] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    puts [format "leaf split: %s, %d sinks over %.1f um, into %d" [$net getName] $count $wide $parts]
  }
  puts "leaf split: [llength $leaves] leaves wider than $span_um um, $added buffers added"
}

leaf_split $::env(TOP_LEAF_SPAN_UM)
global_connect
