# times in ps and loads in fF, as the kit's libraries give them

# tester clock, which test_mode passes through the divider to the register interface
create_clock -name clk -period 10000 [get_ports clk]

# clk forwarded through the bypass to the register-interface pin
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 [get_ports axil_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# scan shift mode: every flop shifts, and the divider is bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# the divider's output gate selects a clock and gates none: with test_mode at either value
# one of its inputs decides alone, so the other cannot cut or stretch a pulse
set_disable_inferred_clock_gating [get_cells -of_objects [get_pins -of_objects [get_nets -hierarchical u_clock_div?clk_div] \
  -filter "direction == output"]]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# tester budgets, the resets included, because the tester drives them on clk
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]
set test_inputs [all_inputs -no_clocks]
set test_outputs [get_ports * -filter "direction == output && name != axil_clk"]
set_input_delay {*}$tester -max 3000 $test_inputs
set_input_delay {*}$tester -min 0 $test_inputs
set_output_delay {*}$tester -max 3000 $test_outputs
set_output_delay {*}$tester -min 0 $test_outputs
