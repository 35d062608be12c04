source [file dirname [info script]]/report.tcl

proc area {rect dbu} {
  return [expr {double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}

# each level's database, with the macros it must hold
set levels [list \
  vu_fold [required LAYOUT_FOLD_DB] {fakeregfile_128x64 2 fakeregfile_64x64 1 fakeregfile_32x46 1} \
  oronsay_vu [required LAYOUT_TOP_DB] {fakeregfile_128x64 8 vu_fold 4}]

foreach {level path expected} $levels {
  set db [odb::dbDatabase_create]
  odb::read_db $db [readable $path]
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} { fail "$path holds [$block getName], not $level" }
  set dbu [$block getDbUnitsPerMicron]

  # logic cells are those with a signal pin; taps, fill and decaps are left out
  set macros {}
  set macro_area 0.0
  set cells 0
  set cell_area 0.0
  set hold 0
  set hold_area 0.0
  set slvt 0
  set slvt_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr macros [$master getName]
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      continue
    }
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $size}]
    # repair names its buffers hold<n>, under the module path where it has one
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr hold
      set hold_area [expr {$hold_area + $size}]
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $size}]
    }
  }
  foreach {name count} $expected {
    if {![dict exists $macros $name] || [dict get $macros $name] != $count} {
      fail "$level holds [expr {[dict exists $macros $name] ? [dict get $macros $name] : 0}] $name, not $count"
    }
  }
  if {!$cells} { fail "$level has no logic cell" }

  # utilisation over the core less the macros, and over the rows
  set core_area [area [$block getCoreArea] $dbu]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [area [$row getBBox] $dbu]}]
  }
  figure cells_$level $cells
  figure cell_area_${level}_um2 $cell_area
  figure macro_area_${level}_um2 $macro_area
  figure core_area_${level}_um2 $core_area
  figure hold_buffers_$level $hold
  figure hold_buffer_area_${level}_um2 $hold_area
  figure hold_buffer_area_share_${level}_pct [expr {100.0 * $hold_area / $cell_area}]
  figure slvt_cells_$level $slvt
  figure slvt_count_share_${level}_pct [expr {100.0 * $slvt / $cells}]
  figure slvt_area_share_${level}_pct [expr {100.0 * $slvt_area / $cell_area}]
  figure utilisation_${level}_pct [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  figure row_utilisation_${level}_pct [expr {100.0 * $cell_area / $row_area}]
  odb::dbDatabase_destroy $db
}
puts "FIGURES COMPLETE"
