# macros, flush with the core edge, pins (west edge, M4) towards the logic
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "macros: no instance of $master_name"
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

# Moves a placed macro down until its M4 pins sit on M4 tracks; all of its
# pins share the track pitch, so one pin sets the offset.
proc pins_on_track {block inst} {
  set layer [[[ord::get_db] getTech] findLayer M4]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin lines pitch
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set offset [expr {($centre - $origin) % $pitch}]
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y - $offset}]
      return $offset
    }
  }
  error "macros: [$inst getName] has no signal pin"
}

proc place_at {block inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  set offset [pins_on_track $block $inst]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "macro %s %s %s at %.3f %.3f to %.3f %.3f (%.3f um below flush for the M4 tracks)" \
    [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [expr {$offset / double($dbu)}]]
}

# spectrum buffer, stacked down from the north-east corner
set top [$core yMax]
foreach inst [macros_of $block $::env(FP_MACROS_EAST)] {
  set master [$inst getMaster]
  place_at $block $inst [expr {[$core xMax] - [$master getWidth]}] [expr {$top - [$master getHeight]}] R0
  set top [[$inst getBBox] yMin]
}

# FFT delay lines, side by side at the middle of the north edge, the first
# with its pins to the west, the second mirrored with its pins to the east
lassign $::env(FP_MACROS_NORTH) west_master east_master
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west [lindex [macros_of $block $west_master] 0]
set master [$west getMaster]
place_at $block $west [expr {$middle - [$master getWidth]}] [expr {[$core yMax] - [$master getHeight]}] R0
set east [lindex [macros_of $block $east_master] 0]
set master [$east getMaster]
place_at $block $east $middle [expr {[$core yMax] - [$master getHeight]}] MY
