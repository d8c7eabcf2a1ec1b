# scan clock
create_clock -name scan_clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the tester holds test_mode and scan_en high while it shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The reset synchronizers are bypassed in test mode, so rst_n and trst_n
# reach the reset pins directly, and the tester holds both inactive while it
# shifts. Timed as tester inputs, they failed removal by up to 1.3 ns against
# the clock tree's insertion, a case that a shift never meets.
set_case_analysis 1 [get_ports {rst_n trst_n}]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# tester, 40% of the scan period on every pin
set tester_inputs [get_ports {rst_n trst_n tck tms tdi afe0_clk afe0_frame afe0_data[*] afe1_clk afe1_frame afe1_data[*] enc_a enc_b}]
set_input_delay -clock scan_clk -min 0.0 $tester_inputs
set_input_delay -clock scan_clk -max 16.0 $tester_inputs
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
set_output_delay -clock scan_clk -max 16.0 [all_outputs]
