source /opt/signoff/sdc.tcl

# clk
set clk_period 833.3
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
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that
# the shift paths are timed at this period and get their hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets against the mean clock arrival, taken by the top's E2 register
# (inputs) and output capture register (outputs)
set outside [at_mean_arrival clk]
set port_budget [expr {0.40 * $clk_period}]

# window and configuration inputs, west edge
set_input_delay {*}$outside -max $port_budget [get_ports {win_valid win_chirp[*] win_walk[*] win_data[*] cfg_fold[*]}]
set_input_delay {*}$outside -min 0 [get_ports {win_valid win_chirp[*] win_walk[*] win_data[*] cfg_fold[*]}]

# reset from the top's reset pipeline and scan inputs, south edge
set_input_delay {*}$outside -max $port_budget [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]

# score and spectrum outputs, east edge
set_output_delay {*}$outside -max $port_budget [get_ports {out_score_valid out_score[*] out_spec_valid out_spec[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_score_valid out_score[*] out_spec_valid out_spec[*]}]

# scan outputs, south edge
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
