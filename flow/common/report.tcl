# REPORT_DB, REPORT_SDC and REPORT_CHAINS in, REPORT_FILE out
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORT_FILE) w]

proc section {out title} {
  puts $out "\n== $title\n"
}

# what a command writes to the log, as a string
proc capture {args} {
  tee -quiet -variable ::captured $args
  return [string trimright $::captured]
}

proc um2 {dbu value} {
  return [expr {double($value) / $dbu / $dbu}]
}

# the block that a path ends in: two levels inside the FFT, one elsewhere;
# flattened modules join their names with dots
proc block_of {name} {
  set parts [split $name /.]
  if {[llength $parts] == 1} {
    return $::env(DESIGN_NAME)
  }
  if {[lindex $parts 0] eq "u_fft" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

section $out "design"
puts $out "database   $::env(REPORT_DB)"
puts $out "sdc        $::env(REPORT_SDC)"
puts $out "corner     $::env(CORNER) ([llength $::env(LIB_FILES)] Liberty files, register files at typical)"
puts $out "parasitics placement estimate, [file tail $::env(PLATFORM_DIR)]/setRC.tcl"

# constraints as the flow reads them
section $out "constraints"
puts $out [capture check_setup -verbose]
puts $out "check_setup done"

# timing
section $out "timing"
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
# path ends live until the next timing query: read them before anything else
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $out [format "setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns [llength $ends]]
puts $out [format "hold WNS %.1f ps (ideal clocks, slow corner only)" $hold]

set worst {}
set failing {}
foreach path_end $ends {
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path_end slack]
  set owner [block_of $name]
  dict incr failing $owner
  if {![dict exists $worst $owner] || $slack < [lindex [dict get $worst $owner] 0]} {
    dict set worst $owner [list $slack $name [get_full_name [get_property $path_end startpoint]]]
  }
}
puts $out "\nfailing endpoints by block"
puts $out [format "%-24s %9s %9s  %s" block worst_ps endpoints "worst path"]
set ranked [lsort -real -index 1 [lmap {owner entry} $worst {list $owner [lindex $entry 0]}]]
foreach entry $ranked {
  lassign [dict get $worst [lindex $entry 0]] slack end start
  puts $out [format "%-24s %9.1f %9d  %s -> %s" [lindex $entry 0] $slack \
    [dict get $failing [lindex $entry 0]] $start $end]
}

# the worst path of each of the four worst blocks, stage by stage
foreach entry [lrange $ranked 0 3] {
  lassign [dict get $worst [lindex $entry 0]] slack end
  puts $out "\nworst path in [lindex $entry 0]"
  puts $out [capture report_checks -path_delay max -to [get_pins $end] -fields {fanout cap slew} \
    -digits 1 -format full_clock_expanded]
}

# utilization, counted as sign-off counts it: cells, taps and macros over the core
section $out "utilization"
set core [$block getCoreArea]
set core_area [um2 $dbu [expr {double([$core dx]) * [$core dy]}]]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set flops 0
set flavours {}
set by_block {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 $dbu [expr {double([$master getWidth]) * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$master isSequential] && [$master findMTerm D] ne "NULL"} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    dict incr by_block [block_of [$inst getName]]
  }
}
puts $out [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area]
puts $out [format "standard cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
puts $out [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $out [format "cell density %.1f%% (cells and taps over the core outside the macros)" \
  [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]

section $out "power grid"
foreach net {VDD VSS} {
  if {[catch {capture check_power_grid -net $net} result]} {
    puts $out "$net: $result"
  } else {
    puts $out "$net: connected [string trim $result]"
  }
}

section $out "cells"
puts $out "standard cells $cells (taps and end caps $taps apart), flops $flops"
foreach owner [lsort [dict keys $by_block]] {
  puts $out [format "  %-24s %8d" $owner [dict get $by_block $owner]]
}

section $out "threshold voltage"
foreach {flavour name} {L LVT R RVT SL SLVT} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts $out [format "%-5s %8d cells %5.1f%%" $name $count [expr {100.0 * $count / $cells}]]
}

section $out "scan chains"
set file [open $::env(REPORT_CHAINS)]
set lengths {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+) (\d+) } $line -> chain position]} {
    dict set lengths $chain [expr {$position + 1}]
  }
}
close $file
dict for {chain length} $lengths {
  puts $out "chain $chain: $length flops"
}

# congestion from a trial global route, which is not kept
section $out "congestion"
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set routed [capture global_route -allow_congestion -verbose]
puts $out "trial global route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), adjustment 0.25, not kept"
set start [string first "Final congestion report" $routed]
if {$start < 0} {
  error "report: global route gave no congestion report"
}
puts $out [string range $routed $start [expr {[string first "\n\n" $routed $start] - 1}]]

section $out "stage times"
foreach stage {synth floorplan place} {
  set path [file join [file dirname [file dirname $::env(REPORT_FILE)]] $stage elapsed_s]
  if {[file exists $path]} {
    puts $out [format "%-10s %6d s" $stage [string trim [exec cat $path]]]
  }
}
close $out
