# l2p_slice, scan shift

# In shift the core clock is ref_clk through the PLL bypass
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every clock gate is open in shift
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI in shift
set_case_analysis 1 [get_ports scan_en]

source constraints/l2p_slice_common.tcl
