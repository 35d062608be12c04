# CHECK_DB, CHECK_CONFIG and CHECK_REPORT name the placed database, its flow
# configuration and its placement report

set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
  }
  puts "floorplan check: all passed"
  exit 0
}

foreach name {CHECK_DB CHECK_CONFIG CHECK_REPORT} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    verdict 0 "file $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
  }
}
if {$failures} {
  finish
}

# settings: export NAME = VALUE lines of the configuration
set file [open $::env(CHECK_CONFIG)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
proc setting {name} {
  global setting
  if {![info exists setting($name)]} {
    verdict 0 "setting $name in $::env(CHECK_CONFIG)"
    finish
  }
  return $setting($name)
}

# report sections
set file [open $::env(CHECK_REPORT)]
set report [read $file]
close $file
foreach title {design timing utilization cells "threshold voltage" "scan chains" congestion "stage times"} {
  verdict [expr {[string first "== $title\n" $report] >= 0}] "report section '$title'"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set tolerance [expr {int(0.048 * $dbu)}]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# utilization and shape
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER}} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target [setting FP_UTILIZATION]
verdict [expr {abs($utilization - $target) <= 6.0}] \
  [format "utilization %.1f%% within 6 points of %s%%" $utilization $target]
set aspect [expr {double([$core dy]) / [$core dx]}]
set wanted [setting FP_ASPECT_RATIO]
verdict [expr {abs($aspect - $wanted) <= 0.05}] [format "core aspect %.3f within 0.05 of %s" $aspect $wanted]

# macros
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# the side of a placed macro on which its signal pins lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} { incr west }
    if {[$pin xMax] == [$box xMax]} { incr east }
  }
  return [expr {$west > $east ? "west" : "east"}]
}

proc on_m4_tracks {inst} {
  global block tech
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] origin lines pitch
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $pitch} {
      return 0
    }
  }
  return 1
}

proc near {a b} {
  global tolerance
  return [expr {abs($a - $b) <= $tolerance}]
}

set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set all_macros {}

set east_macros [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} \
  [macros_of [setting FP_MACROS_EAST]]]
verdict [expr {[llength $east_macros] > 0}] "macros [setting FP_MACROS_EAST] found"
set top [$core yMax]
foreach inst $east_macros {
  set box [$inst getBBox]
  set name [$inst getName]
  verdict [expr {[$inst getOrient] eq "R0"}] "$name orientation [$inst getOrient], R0"
  verdict [near [$box xMax] [$core xMax]] "$name flush with the east core edge ([um [expr {[$core xMax] - [$box xMax]}]] um)"
  verdict [near [$box yMax] $top] "$name stacked from the north-east corner ([um [expr {$top - [$box yMax]}]] um)"
  verdict [expr {[pin_side $inst] eq "west"}] "$name pins face the logic ([pin_side $inst])"
  set top [$box yMin]
  lappend all_macros $inst
}
set east_bottom $top

lassign [setting FP_MACROS_NORTH] west_master east_master
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach master [list $west_master $east_master] orient {R0 MY} side {west east} {
  set found [macros_of $master]
  verdict [expr {[llength $found] == 1}] "one macro $master"
  if {[llength $found] != 1} continue
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set name [$inst getName]
  verdict [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient], $orient"
  verdict [near [$box yMax] [$core yMax]] "$name flush with the north core edge ([um [expr {[$core yMax] - [$box yMax]}]] um)"
  set inner [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
  verdict [near $inner $middle] "$name against the middle of the north edge ([um [expr {$inner - $middle}]] um)"
  verdict [expr {[pin_side $inst] eq $side}] "$name pins face the logic ([pin_side $inst])"
  lappend all_macros $inst
}

foreach inst $all_macros {
  set box [$inst getBBox]
  set name [$inst getName]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name fixed ([$inst getPlacementStatus])"
  verdict [on_m4_tracks $inst] "$name M4 pins on M4 tracks"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] \
    && [$box yMax] <= [$core yMax]}] "$name inside the core"
}

# keep-outs: no row inside a macro's halo, and no row short enough to lose its taps
set rows_clear 1
set shortest ""
foreach row [$block getRows] {
  set rbox [$row getBBox]
  if {$shortest eq "" || [$rbox dx] < $shortest} {
    set shortest [$rbox dx]
  }
  foreach inst $all_macros {
    set box [$inst getBBox]
    if {[$rbox xMax] > [$box xMin] - $halo_x + 1 && [$rbox xMin] < [$box xMax] + $halo_x - 1 \
      && [$rbox yMax] > [$box yMin] - $halo_y + 1 && [$rbox yMin] < [$box yMax] + $halo_y - 1} {
      set rows_clear 0
      puts "      row [$row getName] reaches into the halo of [$inst getName]"
    }
  }
}
verdict $rows_clear "rows keep [setting MACRO_ROWS_HALO_X] um (sides) and [setting MACRO_ROWS_HALO_Y] um (ends) from every macro"
verdict [expr {$shortest ne "" && $shortest >= 14 * $dbu}] "shortest row [um $shortest] um, at least 14 um"
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    incr taps
  }
}
verdict [expr {$taps > 0}] "tap cells placed ($taps)"

# pins
proc ports_of {names} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    regsub {\[[0-9]+\]$} $port "" base
    if {$base in $names && [$bterm getSigType] eq "SIGNAL"} {
      lappend found $bterm
    }
  }
  return $found
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    return ""
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

set listed {}
foreach {group edge span} [list FP_WEST_PINS west FP_WEST_SPAN FP_EAST_PINS east FP_EAST_SPAN FP_SOUTH_PINS south ""] {
  set ports [ports_of [setting $group]]
  verdict [expr {[llength $ports] > 0}] "ports of $group found ([llength $ports])"
  set misplaced {}
  foreach bterm $ports {
    lappend listed [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend misplaced "[$bterm getName] unplaced"
      continue
    }
    set layer [[$box getTechLayer] getName]
    set direction [[$box getTechLayer] getDirection]
    switch $edge {
      west {
        set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4" \
          && [$box yMax] <= [$die yMin] + round([setting $span] * $dbu)}]
      }
      east {
        set ok [expr {[$box xMax] == [$die xMax] && $layer eq "M4" \
          && [$box yMax] <= [$die yMin] + round([setting $span] * $dbu) \
          && [$box yMax] <= $east_bottom - $halo_y}]
      }
      south {
        set third [expr {[$die dx] / 3}]
        set ok [expr {[$box yMin] == [$die yMin] && $direction eq "VERTICAL" \
          && [$box xMin] >= [$die xMin] + $third && [$box xMax] <= [$die xMax] - $third}]
      }
    }
    if {!$ok} {
      lappend misplaced "[$bterm getName] $layer [um [$box xMin]] [um [$box yMin]]"
    }
  }
  set where [expr {$span eq "" ? "middle third" : "southern [setting $span] um"}]
  verdict [expr {![llength $misplaced]}] "$group on the $edge edge, $where[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
}
set strays {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $listed} {
    lappend strays [$bterm getName]
  }
}
verdict [expr {![llength $strays]}] "every signal port in a pin group[expr {[llength $strays] ? ": $strays" : ""}]"

# routing layers
set top_layer [setting MAX_ROUTING_LAYER]
verdict [expr {$top_layer eq "M6"}] "signal routing up to $top_layer, M6 wanted"
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
      lappend high [$net getName]
      break
    }
  }
}
verdict [expr {![llength $high]}] "no signal pin or wire above $top_layer[expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          dict incr supply_pins [$bterm getName]
        }
      }
    }
  }
}
verdict [expr {[dict size $supply_pins] == 2}] "supply pins on M7 ($supply_pins)"

# scan chains
proc is_scan {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# the port that drives a net, through buffers
proc source_port {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set count [setting SCAN_CHAINS]
set enable [setting SCAN_ENABLE]
set scan_flops 0
set wrong_enable 0
foreach inst [$block getInsts] {
  if {[is_scan $inst]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_port $net] ne $enable} {
      incr wrong_enable
    }
  }
}
verdict [expr {$scan_flops > 0 && !$wrong_enable}] "$scan_flops scan flops, $wrong_enable with SE not on $enable"

# Each chain is traced back from scan_out, where every net has one driver:
# buffers and inverters pass, a scan flop continues from its SI pin.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set visited {}
set chains 0
set lengths {}
for {set chain 0} {$chain < $count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 "chain $chain: scan_out\[$chain\] connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set reached 0
  for {set hops 0} {$hops < 100000} {incr hops} {
    if {"scan_in\[$chain\]" in [lmap port [$net getBTerms] {$port getName}]} {
      set reached 1
      break
    }
    set output [driver_of $net]
    if {$output eq "NULL"} {
      break
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan $inst]} {
      if {[dict exists $visited $inst]} {
        break
      }
      dict set visited $inst $chain
      incr length
      incr inversions
      set input [$inst findITerm SI]
    } elseif {[string match INV* $master] || [string match BUF* $master]} {
      if {[string match INV* $master]} {
        incr inversions
      }
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
    } else {
      break
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  verdict [expr {$reached && $length > 0 && $inversions % 2 == 0}] \
    "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $length flops, $inversions inversions"
  if {$reached} {
    incr chains
    lappend lengths $length
  }
}
verdict [expr {$chains == $count}] "$chains of $count chains complete"
verdict [expr {[dict size $visited] == $scan_flops}] "[dict size $visited] of $scan_flops scan flops on a chain"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] "chain lengths within one flop ($lengths)"
}

# supplies: each net in one piece, and every supply pin on a net
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    verdict 0 "supply net $net_name present"
    continue
  }
  verdict [expr {[check_power_grid -net $net_name] == 1}] "supply net $net_name in one piece"
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $floating] == 0}] "[llength $floating] supply pins without a net [lrange $floating 0 2]"

finish
