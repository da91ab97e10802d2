# core clock
create_clock -name core_clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# functional mode holds scan_mode and scan_en low, so the shift path and the reset bypass are not timed here
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the register file has only a typical view, so it takes a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# lane links
set lane_in [get_ports {lane_valid* lane_data*}]
set_input_delay {*}$outside -max 375 $lane_in
set_input_delay {*}$outside -min 0 $lane_in
set_output_delay {*}$outside -max 375 [get_ports lane_ready*]
set_output_delay {*}$outside -min 0 [get_ports lane_ready*]

# phase returns
set_output_delay {*}$outside -max 417 [get_ports phase_*]
set_output_delay {*}$outside -min 0 [get_ports phase_*]

# configuration streams
set cfg_in [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set cfg_out [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_input_delay {*}$outside -max 460 $cfg_in
set_input_delay {*}$outside -min 0 $cfg_in
set_output_delay {*}$outside -max 460 $cfg_out
set_output_delay {*}$outside -min 0 $cfg_out

# test ports
set test_in [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 375 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 375 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# rst_n is asynchronous, and with scan_mode low it reaches one pin, the clear of the synchroniser's first
# stage, so it gets a bound to that pin instead of an input delay
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {*u_reset.u_sync.first_q*/RESETN}]
# A release inside the stage's removal window is taken at that edge or the next one. The second stage,
# which rst_n does not clear, is the stage's only load, and it passes either outcome on at a clock edge.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {*u_reset.u_sync.first_q*/RESETN}]
