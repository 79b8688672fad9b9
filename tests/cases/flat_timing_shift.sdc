# Shift mode of the two-level test netlist: the core clock is ref_clk through the PLL bypass (ps, fF)
set_case_analysis 1 [get_ports test_mode]

create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock ref_clk -max 3000 [get_ports {data_in config_in}]
set_input_delay -clock ref_clk -min 400 [get_ports {data_in config_in}]
set_output_delay -clock ref_clk -max 3000 [get_ports data_out]
set_output_delay -clock ref_clk -min 0 [get_ports data_out]
