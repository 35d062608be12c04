# bump map and the feed points under each bump, for the drop analysis
read_db $env(BUMPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set pitch $env(BUMP_PITCH)
set bank_pitch $env(BUMP_PITCH_BANKS)
set pad 16.0
set clearance 2.0

# M9 straps of each rail: {centre_x y_min y_max}
proc straps {block net_name} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
          [expr {double([$box xMax] - [$box xMin]) / $dbu}]]
      }
    }
  }
  if {[llength $found] == 0} {
    error "bumps: $net_name has no M9 straps"
  }
  return $found
}

# bank cluster, widened by half its pitch
set cluster {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$cluster eq ""} {
    set cluster $corners
  } else {
    lassign $cluster x0 y0 x1 y1
    set cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $cluster x0 y0 x1 y1
set margin [expr {$bank_pitch / 2.0}]
set zone [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
  [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# One lattice a rail, VSS offset by half a pitch both ways. Pads stay whole
# inside the die.
proc lattice {net first_x first_y step box half} {
  lassign $box x0 y0 x1 y1
  set found {}
  for {set x $first_x} {$x <= $x1 - $half + 1e-6} {set x [expr {$x + $step}]} {
    if {$x < $x0 + $half - 1e-6} {
      continue
    }
    for {set y $first_y} {$y <= $y1 - $half + 1e-6} {set y [expr {$y + $step}]} {
      if {$y >= $y0 + $half - 1e-6} {
        lappend found [list $net $x $y]
      }
    }
  }
  return $found
}

set die_box [list 0 0 $die_width $die_height]
set half [expr {$pad / 2.0}]
set bumps {}
foreach bump [concat \
  [lattice VDD [expr {$pitch / 2.0}] [expr {$pitch / 2.0}] $pitch $die_box $half] \
  [lattice VSS $pitch $pitch $pitch $die_box $half]] {
  if {![inside [lindex $bump 1] [lindex $bump 2] $zone]} {
    lappend bumps $bump
  }
}
lassign $zone zx0 zy0 zx1 zy1
set fine [concat \
  [lattice VDD [expr {$zx0 + $bank_pitch / 2.0}] [expr {$zy0 + $bank_pitch / 2.0}] $bank_pitch $zone $half] \
  [lattice VSS [expr {$zx0 + $bank_pitch}] [expr {$zy0 + $bank_pitch}] $bank_pitch $zone $half]]

# the coarse lattice gives way where the two meet
set kept {}
foreach bump $bumps {
  set clear 1
  foreach other $fine {
    if {hypot([lindex $bump 1] - [lindex $other 1], [lindex $bump 2] - [lindex $other 2]) < $pad + $clearance} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend kept $bump
  }
}
set bumps [concat $kept $fine]

# feed points: every strap of the bump's rail that lies under the pad, at the
# pad's centre and 5.4 um either side
set sources(VDD) {}
set sources(VSS) {}
set table [open $env(BUMPS_DIR)/bumps.csv w]
puts $table "net,x_um,y_um,pitch_um"
foreach bump $bumps {
  lassign $bump net x y
  set step [expr {[inside $x $y $zone] ? $bank_pitch : $pitch}]
  puts $table [format "%s,%.3f,%.3f,%.2f" $net $x $y $step]
  set count 0
  foreach strap [straps $block $net] {
    lassign $strap centre low high width
    if {abs($centre - $x) > $half - $width / 2.0} {
      continue
    }
    foreach offset {-5.4 0.0 5.4} {
      set point_y [expr {$y + $offset}]
      if {$point_y > $low && $point_y < $high} {
        lappend sources($net) [format {["M9", %.3f, %.3f]} $centre $point_y]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "bumps: no $net strap under the pad at $x $y"
  }
}
close $table

# the same points for OpenROAD's own drop analysis: x, y, size, volts
foreach net {VDD VSS} volts {0.7 0.0} {
  set file [open $env(BUMPS_DIR)/sources_$net.loc w]
  foreach point $sources($net) {
    regexp {"M9", ([0-9.]+), ([0-9.]+)} $point -> x y
    puts $file "$x, $y, 1.6, $volts"
  }
  close $file
}

set file [open $env(BUMPS_DIR)/power_sources.toml w]
puts $file "# feed points under the bumps, written by flow/oronsay_vu/bumps.tcl"
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[\n  [join $sources($net) ",\n  "],\n\]"
}
close $file

set minimum 1e9
foreach a $bumps {
  foreach b $bumps {
    if {$a ne $b} {
      set minimum [expr {min($minimum, hypot([lindex $a 1] - [lindex $b 1], [lindex $a 2] - [lindex $b 2]))}]
    }
  }
}
foreach net {VDD VSS} {
  set count 0
  foreach bump $bumps {
    if {[lindex $bump 0] eq $net} {
      incr count
    }
  }
  utl::report "bumps: $net $count bumps, [llength $sources($net)] feed points"
}
utl::report [format "bumps: bank zone %.2f %.2f %.2f %.2f, closest pair %.2f um" {*}$zone $minimum]
