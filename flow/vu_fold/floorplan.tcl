# core and die from the synthesized area, for the flow's initialize_floorplan
source $::env(SCAN_SCRIPT)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cells, the scan flops that replace plain ones, and macros
set cell_area 0.0
set cell_count 0
set scan_growth 0.0
set scan_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  incr cell_count
  set twin [scan::twin [$master getName]]
  if {$twin ne "" && ![scan::matches [$inst getName] $::env(SCAN_EXCLUDE)]} {
    set scan_growth [expr {$scan_growth + [area_um2 $twin] - [area_um2 $master]}]
    incr scan_count
  }
}

# taps: an end cap at each end of a row and one tap every 25 um, as the
# platform's tapcell script places them; solved together with the core
set utilization [expr {$::env(FP_UTILIZATION) / 100.0}]
set aspect $::env(FP_ASPECT_RATIO)
set tap_area [area_um2 [$db findMaster $::env(TAP_CELL_NAME)]]
set fixed_area [expr {$cell_area + $scan_growth + $macro_area}]
set tap_total 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($fixed_area + $tap_total) / $utilization}]
  set width [expr {sqrt($core_area / $aspect)}]
  set height [expr {$aspect * $width}]
  set taps [expr {($height / $row_height) * (2 + $width / 25.0)}]
  set tap_total [expr {$taps * $tap_area}]
}

# Width on a grid of 8 sites (also 9 M5 tracks), height on one of 8 rows
# (45 M4 tracks), so that macros flush with the north edge have their M4
# pins on track.
set x_grid [expr {8 * $site_width}]
set y_grid [expr {8 * $row_height}]
set core_width [expr {ceil($width / $x_grid - 1e-6) * $x_grid}]
set core_height [expr {ceil($height / $y_grid - 1e-6) * $y_grid}]
# The outline is frozen: FP_CORE_SIZE keeps the core of the signed-off
# layout, and the derivation above only reports the utilization it gives.
if {[info exists ::env(FP_CORE_SIZE)]} {
  lassign $::env(FP_CORE_SIZE) core_width core_height
}
set margin $::env(FP_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set lines [list \
  [format "standard cells      %8d  %10.1f um2" $cell_count $cell_area] \
  [format "scan twins         %8d  %10.1f um2 more" $scan_count $scan_growth] \
  [format "macros             %8d  %10.1f um2" $macro_count $macro_area] \
  [format "taps (estimate)    %8.0f  %10.1f um2" $taps $tap_total] \
  [format "total                        %10.1f um2" [expr {$fixed_area + $tap_total}]] \
  [format "core at %.0f%%                  %10.1f um2" $::env(FP_UTILIZATION) $core_area] \
  [format "aspect %.2f                   %.3f x %.3f um" $aspect $width $height] \
  [format "on the %.3f x %.3f grid    %.3f x %.3f um (aspect %.3f, %.1f%%)" $x_grid $y_grid \
    $core_width $core_height [expr {$core_height / $core_width}] \
    [expr {100.0 * ($fixed_area + $tap_total) / ($core_width * $core_height)}]] \
  "die area            $::env(DIE_AREA)" \
  "core area           $::env(CORE_AREA)"]
puts "Core size from the synthesized area"
puts [join $lines "\n"]
set file [open $::env(REPORTS_DIR)/floorplan_size.rpt w]
puts $file [join $lines "\n"]
close $file
