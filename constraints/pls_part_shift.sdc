# times in ps and loads in fF, as the kit's libraries give them

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# scan shift mode: every flop shifts
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# tester budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_inputs [get_ports {rst_n test_mode rq_* rs_credit tc_* tr_credit tile_* scan_in*} -filter "direction == input"]
set test_outputs [get_ports {rq_credit rs_* tc_credit tr_* scan_out*} -filter "direction == output"]
set_input_delay {*}$outside -max 3000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 3000 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
