suppress_msg 1212

source [file dirname [info script]]/report.tcl

set corner [required FLAT_CORNER]
set mode [required FLAT_MODE]
set partitions {u_fold0 u_fold1 u_fold2 u_fold3}

# libraries of the corner; the kit's cells come first, so that times are in ps
foreach lib [required FLAT_LIBS_$corner] {
  read_liberty [readable $lib]
}

# both levels, linked at the top
read_verilog [readable [required FLAT_FOLD_NETLIST]]
read_verilog [readable [required FLAT_TOP_NETLIST]]
# a missing module leaves no network and only a warning
if {[catch {link_design -no_black_boxes oronsay_vu} message]} { fail "link incomplete: $message" }
if {[catch {get_cells -quiet *}]} { fail "link incomplete: no network was linked" }
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || [get_property $cell ref_name] ne "vu_fold"} { fail "link incomplete: $partition is not a vu_fold" }
  if {[llength [get_cells -quiet $partition/*]] == 0} { fail "link incomplete: $partition is empty" }
}

# parasitics of each level, the partition's once for every copy
proc read_parasitics {spef {path ""}} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} [readable $spef]] 1]
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
}
read_parasitics [required FLAT_TOP_PARASITICS]/$corner.spef
foreach partition $partitions {
  read_parasitics [required FLAT_FOLD_PARASITICS]/$corner.spef $partition
}

# the top's constraints of the mode, with the clocks propagated once both
# trees are built
set env(SIGNOFF_MODE) $mode
set clock_tree_built [required FLAT_CLOCK_TREE]
read_sdc [readable [required FLAT_SDC_$mode]]

# the leaf pins on the partition's side of a boundary pin: the input
# buffer's input, the output buffer's output
proc inner_pins {pin} {
  set inside {}
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
    if {![get_property $leaf is_hierarchical]} { lappend inside $leaf }
  }
  return $inside
}

# unused macro outputs drive nets with no load, which need no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {[llength [lsearch -all -regexp $annotation {^Found \d+ }]] != 2} {
  fail "report_parasitic_annotation not understood: [join $annotation]"
}
set missing {}
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[get_ports -quiet $name] ne ""} {
    lappend missing $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { fail "report_parasitic_annotation names an unknown pin $name" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend missing $name }
}
puts "parasitics: [llength $missing] loaded drivers unannotated"
if {[llength $missing]} {
  fail "parasitics incomplete: [llength $missing] loaded drivers unannotated, such as [lrange $missing 0 4]"
}
