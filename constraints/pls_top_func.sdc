# times in ps and loads in fF, as the kit's libraries give them

# core clock
create_clock -name clk -period 943 [get_ports clk]

# register-interface clock, clk divided by two. It is created on the gate after the
# divider flop, because the clock tree builder stops at a clock on a flop output.
# Synthesis keeps the divider net clk_div by name, so its driver is found there. The
# pattern starts at the instance, because the clock tree's nets below the gate end in
# the same name.
set lite_root [get_pins -of_objects [get_nets -hierarchical u_clock_div?clk_div] -filter "direction == output"]
create_generated_clock -name clk_lite -source [get_ports clk] -divide_by 2 $lite_root

# clk_lite forwarded to the register-interface master
create_generated_clock -name axil_clk -source $lite_root -master_clock clk_lite -divide_by 1 [get_ports axil_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# functional mode: scan shift off and the divider in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the divider's output gate selects a clock and gates none: with test_mode at either value
# one of its inputs decides alone, so the other cannot cut or stretch a pulse
set_disable_inferred_clock_gating [get_cells -of_objects $lite_root]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl

# shader port, the core abuts
set core [at_mean_arrival clk]
set shader_inputs [get_ports sh_* -filter "direction == input"]
set shader_outputs [get_ports sh_* -filter "direction == output"]
set_input_delay {*}$core -max 330 $shader_inputs
set_input_delay {*}$core -min 0 $shader_inputs
set_output_delay {*}$core -max 330 $shader_outputs
set_output_delay {*}$core -min 0 $shader_outputs

# L2 port, across the GPU
set l2_inputs [get_ports m_axi_* -filter "direction == input"]
set l2_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core -max 470 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 470 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# scan pins on the south edge, with the L2 budget
set_input_delay {*}$core -max 470 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 470 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# scan_en holds every flop on D in this mode, and scan_in reaches only the SI pins of the
# chains' first flops, at the top and in the partitions, so it has no setup path here. Its
# hold check stays.
set_false_path -setup -from [get_ports scan_in*]

# register interface, timed against the forwarded clock at its pin
set lite [at_mean_arrival axil_clk]
set lite_inputs [get_ports s_axil_* -filter "direction == input"]
set lite_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$lite -max 850 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 850 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs

# the resets may change at any time and enter two-flop synchronizers, so they get
# a bound of one core period and no hold check
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
