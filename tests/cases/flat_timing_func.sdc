# Functional mode of the two-level test netlist (ps, fF)
set_case_analysis 0 [get_ports test_mode]

create_clock -name clk -period 1000 [get_pins u_pll/CLKOUT]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# The bypass arc is timed in shift, and BYPASS keeps its own checks here. We stop ref_clk at CLKOUT
# instead of disabling the arc, because OpenSTA computes no delay or slew beyond a pin whose only arc is
# disabled, which leaves every clk path at 0 ps.
set_sense -type clock -stop_propagation -clocks [get_clocks ref_clk] [get_pins u_pll/CLKOUT]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk -max 400 [get_ports data_in]
set_input_delay -clock clk -min 250 [get_ports data_in]
set_output_delay -clock clk -max 350 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
set_input_delay -clock ref_clk -max 3000 [get_ports config_in]
set_input_delay -clock ref_clk -min 60 [get_ports config_in]
