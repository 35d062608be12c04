source /opt/signoff/sdc.tcl

# clk, at the shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# scan enable
# scan_en is held high for the whole of this mode, which selects the scan
# inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets against the mean clock arrival
set outside [at_mean_arrival clk]
set port_budget [expr {0.40 * $clk_period}]

# scan chains, south edge
# The top's scan_in ports take 4000 ps outside it, and u_fold0's chain
# inputs follow them through the top's port buffer and wire, so the scan
# inputs give half the period to the outside. Inside they reach one SI pin.
set scan_budget [expr {0.50 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional inputs and outputs, driven and captured by the top's registers
# on the same slow clock
set_input_delay {*}$outside -max $port_budget [get_ports {rst_n win_valid win_chirp[*] win_walk[*] win_data[*] cfg_fold[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n win_valid win_chirp[*] win_walk[*] win_data[*] cfg_fold[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {out_score_valid out_score[*] out_spec_valid out_spec[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_score_valid out_score[*] out_spec_valid out_spec[*]}]
