# clocks
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode: scan off, so scan_out is held low and the reset synchronisers are in the path
# Sign-off holds scan_en and scan_mode low in this mode. The flow leaves both
# free, so that the shift paths are timed at this period and get their hold
# repair, and so that the placement's repair buffers their nets, which it
# leaves alone while they are constant (scan_mode reached the scan_out gates
# at 1.48 ns of slew in oronsay_vu-r5).
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the cube banks have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# west interface
set core_side [at_mean_arrival clk]
set west_inputs [get_ports {west_valid west_first west_data[*]}]
set_input_delay {*}$core_side -max 350 $west_inputs
set_input_delay {*}$core_side -min 0 $west_inputs
set_output_delay {*}$core_side -max 350 [get_ports west_ready]
set_output_delay {*}$core_side -min 0 [get_ports west_ready]

# east interface
set_output_delay {*}$core_side -max 420 [get_ports {east_valid east_data[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {east_valid east_data[*]}]

# configuration ring
set ring_side [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_side -max 4000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out]

# scan chains 0 to 7 in clk, chain 8 in ring_clk, budgets as in mode shift
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 4000 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_output_delay {*}$core_side -max 4000 $core_scan_out
} else {
  # The flow times scan_out at this period although it only moves in mode
  # shift, at 10 ns with 4,000 ps outside. The output delay leaves the path
  # the 6,000 ps that mode shift gives it.
  set_output_delay {*}$core_side -max [expr {833.3 - (10000 - 4000)}] $core_scan_out
}
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$ring_side -max 4000 [get_ports scan_in[8]]
set_input_delay {*}$ring_side -min 0 [get_ports scan_in[8]]
set_output_delay {*}$ring_side -max 4000 [get_ports scan_out[8]]
set_output_delay {*}$ring_side -min 0 [get_ports scan_out[8]]
# Scan data moves only in mode shift. The partitions' views time their scan
# inputs whatever scan_en holds, so setup from scan_in is left to mode shift.
set_false_path -setup -from [get_ports scan_in*]

# ring and core crossings
# The request and acknowledge enter two-flop synchronisers, and the shadow word is
# taken two clk cycles after its request rises. One clk period bounds the skew
# between the shadow bits and the request in either direction.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 833.3
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 833.3
# hold across the crossings is meaningless, as the clocks have no phase relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# rst_n clears the core's reset synchroniser without a clock, and ring_rst_n
# enters a plain two-stage synchroniser of ring_clk. The bound keeps the
# assertion within one core cycle of the port.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 833.3
# removal has no meaning for a reset that is released through its synchroniser
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
