# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# shift mode holds scan_mode and scan_en high, so only the chains, the reset bypass and the clock gates' test enables are live
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# every synchronous port gets the tester's budget
set ports_in [get_ports {lane_valid* lane_data* cfg_in_valid cfg_in_data* cfg_out_ready scan_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 4000 $ports_in
set_input_delay {*}$outside -min 0 $ports_in
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_n is asynchronous. Here it feeds the region registers through the scan bypass as well as the
# clear of the synchroniser's first stage, so it gets a bound instead of an input delay.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# the tester holds rst_n steady while shifting, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
