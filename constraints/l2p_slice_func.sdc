# l2p_slice, functional mode

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock gates follow their enables in functional operation
set_case_analysis 0 [get_ports test_mode]
# Scan flops take D in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/l2p_slice_common.tcl
