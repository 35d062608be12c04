# Threshold-voltage swaps on the routed partition: cells of the late paths
# move to their SLVT twin, whose footprint and pins are the same, so that no
# wire changes and only the GDS is written again. Timed as sign-off times
# mode func (scan_en held at 0), with the flow's extracted parasitics.

set platform $env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib [glob $platform/lib/NLDM/fakeregfile_*.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $env(ECO_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $env(ECO_SPEF)
read_spef -corner fast $env(ECO_SPEF)

# every cell on a path with less setup slack than the margin, once
set margin [expr {$env(ECO_MARGIN_PS) * 1e-12}]
set block [ord::get_db_block]
set swapped 0
for {set round 0} {$round < 5} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      set db_inst [$block findInst $name]
      if {$db_inst eq "NULL"} continue
      set master [[$db_inst getMaster] getName]
      # the clock tree keeps its cells, so that the latency stays as stated
      set clocked 0
      foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
      }
      if {$clocked || [string match ICG* $master]} continue
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
      dict set candidates $name "${stem}SL"
    }
  }
  if {![dict size $candidates]} break
  dict for {name twin} $candidates {
    set db_inst [$block findInst $name]
    set target [[ord::get_db] findMaster $twin]
    if {$target eq "NULL"} continue
    puts "eco: $name [[$db_inst getMaster] getName] -> $twin"
    $db_inst swapMaster $target
    incr swapped
  }
}
puts "eco: $swapped cells on their SLVT twin"

report_worst_slack -max
report_worst_slack -min
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$setup < 0 || $hold < 0} {
  error "eco: timing still missed after the swaps"
}

write_db $env(ECO_OUT)/6_eco.odb
write_def $env(ECO_OUT)/6_eco.def
write_verilog $env(ECO_OUT)/6_eco.v
