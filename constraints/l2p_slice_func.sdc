# l2p_slice, functional mode

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test pins are tied off in functional operation, so scan muxes pass D and clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/l2p_slice_common.tcl
