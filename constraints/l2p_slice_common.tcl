# l2p_slice constraints shared by both modes, after the clock and case analysis

set period [get_property [get_clocks clk] period]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The map macros have only a typical view, so they get 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drivers and loads
# Every slice net is driven and received at the top by a BUFx4 repeater placed within about 40 um of the
# slice pin, so an output sees that wire (7 fF at 0.17 fF/um) and one buffer input, which we round to 10 fF.
# Timing models are written with ideal drivers (IDEAL_PORT_DRIVERS), because write_timing_model
# would add the driver's delay to every arc of the model.
set_load 10 [all_outputs]
if {![info exists ::env(IDEAL_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets
# Every port meets a spine register at the die's centre line, 60 to 150 um from the pin in all four
# placements. Outside the slice we count the spine register's clock-to-output (about 60 ps at SS), its
# repeater (25 ps), 150 um of M4/M5 wire (about 60 ps) and the 50 ps of skew between the top's clock
# branches, about 200 ps. We budget 35% of the period outside, leaving 65% to the slice's side of each
# port, and the same share holds in shift. Minimum delays are 0 so that hold is checked at the pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.35 * $period}]

set_input_delay {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
