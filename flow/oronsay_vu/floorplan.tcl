set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

set die [$block getDieArea]
set die_width [um [$die xMax]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# partitions: one row on the north edge, west to east by name
set folds [instances_of vu_fold]
if {[llength $folds] != 4} {
  utl::error FLW 901 "expected four vu_fold instances, found [llength $folds]"
}
set fold_master [[lindex $folds 0] getMaster]
set fold_width [um [$fold_master getWidth]]
set fold_height [um [$fold_master getHeight]]
set channel [expr {($die_width - 4 * $fold_width) / 5.0}]
set fold_y [expr {$core_y1 - $fold_height}]
set index 0
foreach inst $folds {
  set x [expr {$channel + $index * ($fold_width + $channel)}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $fold_y]
  $inst setPlacementStatus FIRM
  incr index
}

# channels and side margins carry wires only
# Their rows are removed rather than covered by placement blockages, because
# the global placer counts every blockage of the die into each fence below
# and then diverges (GPL-0305).
set halo 1.08
set strip_top [expr {$fold_y - $halo}]
foreach row [$block getRows] {
  if {[um [[$row getBBox] yMax]] > $strip_top + 1e-3} {
    odb::dbRow_destroy $row
  }
}

# The logic works in a band of TOP_STRIP_UM under the partitions. Where the
# 1.6 : 1 outline makes the strip taller, the rows below the band are removed
# too, so that the placer does not stretch the window buses over them.
set band_bottom [expr {max($core_y0, $strip_top - $::env(TOP_STRIP_UM))}]
set row_site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  if {[um [[$row getBBox] yMin]] < $band_bottom - 1e-3} {
    odb::dbRow_destroy $row
  }
}

# The detailed placer's check_placement counts rows from the core's bottom
# and crashes on a core whose rows start higher. The rows below the band
# therefore stay as stubs of four sites at the west edge, across the first
# VSS and VDD straps on M5, which their rails need (PDN-0179). A placement
# blockage there would count into every fence (GPL-0301), so the placed
# database is checked for logic cells in the stubs instead.
set core [$block getCoreArea]
set stub_x [expr {[$core xMin] + 6 * [$row_site getWidth]}]
set stub 0
for {set y [$core yMin]} {[um $y] < $band_bottom - 1e-3} {incr y [$row_site getHeight]} {
  odb::dbRow_create $block ROW_STUB_$stub $row_site $stub_x $y \
    [expr {$stub % 2 ? "MX" : "R0"}] HORIZONTAL 4 [$row_site getWidth]
  incr stub
}

# cube banks: four back-to-back pairs at the band's centre, pins facing out
set banks [instances_of fakeregfile_128x64]
if {[llength $banks] != 8} {
  utl::error FLW 902 "expected eight fakeregfile_128x64 instances, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set logic_gap 19.44
set cluster_width [expr {8 * $bank_width + 3 * $logic_gap}]
set cluster_x [snap [expr {($die_width - $cluster_width) / 2.0}] 0.054]
# rows and M4 tracks repeat every 2.16 um
set bank_y [snap [expr {($band_bottom + $strip_top - $bank_height) / 2.0}] 2.16]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$cluster_x + $pair * (2 * $bank_width + $logic_gap)}]
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $x $bank_y] -orientation R0 -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $bank_width}] $bank_y] -orientation MY -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

# fences
proc cells_under {prefix} {
  set found {}
  set length [string length "$prefix/"]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length $length "$prefix/" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 903 "no cells under $prefix"
  }
  return $found
}

proc cell_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Half full leaves room for the legaliser and for repair buffers, which join
# no fence. The box is snapped to sites and rows and kept inside the core.
proc fence {name members centre_x centre_y height} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area [cell_area $members]
  set width [expr {[snap [expr {2.0 * $area / $height}] 0.054] + 0.054}]
  set x0 [snap [expr {$centre_x - $width / 2.0}] 0.054]
  set x0 [expr {min(max($x0, [um [$core xMin]]), [um [$core xMax]] - $width)}]
  set y0 [snap [expr {$centre_y - $height / 2.0}] 0.27]
  set y0 [expr {min(max($y0, [um [$core yMin]]), [um [$core yMax]] - $height)}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu [expr {$x0 + $width}]] [dbu [expr {$y0 + $height}]]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report [format "%s: %d cells, %.1f um2 in %.2f %.2f %.2f %.2f" $name [llength $members] $area \
    $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

# The module instance on the far side of a partition's pins: the one that
# drives (or loads) most of them. Register names follow their module.
proc neighbour {fold prefix side} {
  set owners {}
  foreach iterm [$fold getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match $prefix* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $fold} {
        continue
      }
      if {($side eq "driver") != [$other isOutputSignal]} {
        continue
      }
      set name [[$other getInst] getName]
      set slash [string last / $name]
      if {$slash > 0} {
        dict incr owners [string range $name 0 [expr {$slash - 1}]]
      }
    }
  }
  if {[dict size $owners] == 0} {
    utl::error FLW 905 "no module found at the $prefix pins of [$fold getName]"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $owners] 0]
}

# Mouth k, under the channel west of partition k, holds the register that
# drives that partition's win_ pins (E2) and the one that takes the out_ pins
# of partition k - 1.
set mouth_height 10.8
set mouth_y [expr {[snap $strip_top 0.27] - $mouth_height / 2.0}]
for {set mouth 0} {$mouth < 5} {incr mouth} {
  set members {}
  if {$mouth < 4} {
    set dist [neighbour [lindex $folds $mouth] win_ driver]
    lappend members {*}[cells_under $dist]
  }
  if {$mouth > 0} {
    set capture [neighbour [lindex $folds [expr {$mouth - 1}]] out_ load]
    lappend members {*}[cells_under $capture]
  }
  fence mouth$mouth $members [expr {$mouth * ($fold_width + $channel) + $channel / 2.0}] $mouth_y $mouth_height
}

# input skid buffer at the west ports, selector and its input registers at the
# east ports, both at mid-strip
set strip_middle [expr {($band_bottom + $strip_top) / 2.0}]
fence skid [cells_under u_skid] $core_x0 $strip_middle 8.64
set members [cells_under u_select]
foreach inst $folds {
  set capture [neighbour $inst out_ load]
  lappend members {*}[cells_under [string map {u_mouth u_select_input} $capture]]
}
fence selector $members $core_x1 $strip_middle 21.6

# ports
proc place_edge_pins {names edge layer from to} {
  set die_width [um [[[ord::get_db_block] getDieArea] xMax]]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [um [$tech_layer getWidth]]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$edge eq "south"} {
    lassign [$grid getGridPatternX 0] offset lines pitch
  } else {
    lassign [$grid getGridPatternY 0] offset lines pitch
  }
  set offset [um $offset]
  set pitch [um $pitch]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west { place_pin -pin_name $name -layer $layer -location [list 0.096 $along] -pin_size [list 0.192 $width] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.096}] $along] -pin_size [list 0.192 $width] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $along 0.096] -pin_size [list $width 0.192] -force_to_die_boundary }
    }
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set west_ports [concat [port_names west_ready] [port_names west_valid] [port_names west_first] [port_names west_data*]]
place_edge_pins $west_ports west M4 [expr {$strip_middle - 10.0}] [expr {$strip_middle + 10.0}]
set east_ports [concat [port_names east_valid] [port_names east_data*]]
place_edge_pins $east_ports east M4 [expr {$strip_middle - 12.0}] [expr {$strip_middle + 12.0}]

# clk and rst_n in the middle of the south edge, scan west of them, the ring east
set middle [expr {$die_width / 2.0}]
place_edge_pins [list clk] south M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_edge_pins [list rst_n] south M5 [expr {$middle + 1.0}] [expr {$middle + 2.0}]
set scan_ports [concat [port_names scan_en] [port_names scan_mode] [port_names scan_in*] [port_names scan_out*]]
place_edge_pins $scan_ports south M5 [expr {$middle - 30.0}] [expr {$middle - 6.0}]
set ring_ports [concat [port_names ring_clk] [port_names ring_rst_n] [port_names ring_in] [port_names ring_shift] [port_names ring_update] [port_names ring_out]]
place_edge_pins $ring_ports south M5 [expr {$middle + 6.0}] [expr {$middle + 12.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 904 "ports without a place: $unplaced"
}
