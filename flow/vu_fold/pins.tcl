# pins, on tracks, buses in bit order from the south-west corner outwards
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports_of {block names} {
  set found {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> bit]} {
        lappend bits [list $bit $port]
      }
    }
    if {![llength $bits]} {
      error "pins: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

# Track positions across an edge: the layer's tracks that lie within
# [low, high] um, every step tracks. Horizontal layers give y, vertical x.
proc track_positions {block layer low high step} {
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin lines pitch
  } else {
    lassign [$grid getGridPatternX 0] origin lines pitch
  }
  set positions {}
  set first [expr {int(ceil(($low * $dbu - $origin) / double($pitch)))}]
  for {set index $first} {$origin + $index * $pitch <= $high * $dbu} {incr index $step} {
    lappend positions [expr {double($origin + $index * $pitch) / $dbu}]
  }
  return $positions
}

# a group of ports, centred on a stretch of an edge
proc place_group {block ports edge layer_name low high step} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set positions [track_positions $block $layer $low $high $step]
  if {[llength $positions] < [llength $ports]} {
    error "pins: [llength $ports] ports need [llength $ports] tracks of $layer_name between $low and $high um, found [llength $positions]"
  }
  set skip [expr {([llength $positions] - [llength $ports]) / 2}]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length 0.24
  foreach port $ports position [lrange $positions $skip [expr {$skip + [llength $ports] - 1}]] {
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position]; set size [list $length $width] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list $length $width] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]]; set size [list $width $length] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }
  puts "pins: [llength $ports] on the $edge edge, $layer_name, [lindex $positions $skip] to [lindex $positions [expr {$skip + [llength $ports] - 1}]] um"
}

set die_south [expr {[$die yMin] / double($dbu)}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# window and configuration inputs
place_group $block [ports_of $block $::env(FP_WEST_PINS)] west M4 \
  $die_south [expr {$die_south + $::env(FP_WEST_SPAN)}] 2

# score and spectrum outputs, clear of the spectrum macros in the north
place_group $block [ports_of $block $::env(FP_EAST_PINS)] east M4 \
  $die_south [expr {$die_south + $::env(FP_EAST_SPAN)}] 3

# clock, reset and scan in the middle of the south edge
set south_ports [ports_of $block $::env(FP_SOUTH_PINS)]
set south_half [expr {[llength $south_ports] * 0.192 / 2 + 0.5}]
place_group $block $south_ports south M5 \
  [expr {$die_centre - $south_half}] [expr {$die_centre + $south_half}] 4

# FIRM keeps the placement stage's place_pins from moving them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
