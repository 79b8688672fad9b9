# Mehsana-L2P top level, functional mode (ps, fF)
set constraints_dir [file dirname [file normalize [info script]]]

# Test inputs held off
set_case_analysis 0 [get_ports test_mode] ;# scan and clock-gate override off
set_case_analysis 0 [get_ports scan_en] ;# scan flops capture functional data

# Core clock from the PLL output pin
create_clock -name clk -period 1000 [get_pins u_pll/CLKOUT]
create_generated_clock -name clk_out -source [get_pins u_pll/CLKOUT] -divide_by 1 [get_ports clk_out]

# Pad reference and APB clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# The PLL's REFCLK to CLKOUT arc is the bypass, which is timed in shift. Here ref_clk is stopped at
# CLKOUT, rather than BYPASS held at 0, so BYPASS keeps its setup and hold to REFCLK, because
# PLL_CTRL.BYPASS changes it in functional use. A disabled arc would leave CLKOUT without a driver
# model, and OpenSTA then gives every clk path 0 ps.
set_sense -type clock -stop_propagation -clocks [get_clocks ref_clk] [get_pins u_pll/CLKOUT]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join $constraints_dir mehsana_l2p_common.tcl]
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set reference [at_mean_arrival ref_clk]

# Update and delta ports
constrain_ports $core {upd_*} 400 400
constrain_ports $core {dlt_*} 500 500

# AXI4 master, and the core reset that leaves beside it for the DRAM controller
constrain_ports $core {m_axi_* rst_out_n} 350 350

# APB and its interrupt
constrain_ports $apb {apb_* irq} 5000 5000

# Scan ports still reach flops in this mode. Chains 20 and 21 belong to pclk and ref_clk, every other one to clk.
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
constrain_ports $core $core_chains 350 350
constrain_ports $apb {scan_in[20] scan_out[20]} 3000 3000
constrain_ports $reference {scan_in[21] scan_out[21]} 3000 3000

# Asynchronous resets are released through a synchronizer in their own domain, so each needs only a bound
# on its skew to the first stage, and no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# asynchronous assertion
set_max_delay -ignore_clock_latency 5000 -from [get_ports {presetn ref_rst_n}]
set_false_path -hold -from [get_ports {presetn ref_rst_n}] ;# asynchronous assertion

# In shift mode the synchronizers are bypassed and the reset ports are ordinary inputs with a hold check
# (the shift constraints), which the flat timing of top-route-8 failed by 17.5 ps at SS on ref_rst_n. The
# flow repairs hold on these constraints alone, so where it asks for that check (FLOW_RESET_HOLD), the
# two reset ports whose synchronizers keep their clock in both modes get the shift mode's hold relation
# here as well, with the flow's input hold margin. The core reset's synchronizer runs on clk here and on
# ref_clk in shift mode, so rst_n has no such relation in this mode. Sign-off reads this file without it.
if {[info exists ::env(FLOW_RESET_HOLD)] && $::env(FLOW_RESET_HOLD)} {
  set hold_margin [expr {[info exists ::env(INPUT_HOLD_MARGIN)] ? $::env(INPUT_HOLD_MARGIN) : 0}]
  foreach {port reference_clock} [list ref_rst_n $reference presetn $apb] {
    set_input_delay {*}$reference_clock -max 0 [get_ports $port]
    set_input_delay {*}$reference_clock -min -$hold_margin [get_ports $port]
  }
  unset_path_exceptions -hold -from [get_ports {presetn ref_rst_n}]
}

# The PLL's lock output has no timing arc. We bound it as an asynchronous signal into its synchronizers
# in clk and pclk and into the core reset synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_pins u_pll/LOCK] ;# one core period to each first stage
set_false_path -hold -from [get_pins u_pll/LOCK] ;# no phase relation to the capturing clocks

# Every crossing between clk and pclk is a two-flop synchronizer or data held under a request-acknowledge
# handshake. We bound each to one core period so that held data settles before its request is sampled,
# and drop hold because the clocks have no phase relation.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# asynchronous clocks
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk] ;# as above, towards clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# asynchronous clocks

# PLL configuration crosses from pclk to ref_clk by handshake, and its acknowledge returns. Both clocks
# run at 10 ns, so the bound is one of their periods.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks ref_clk] ;# asynchronous clocks
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ref_clk] -to [get_clocks pclk] ;# acknowledge back
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks pclk] ;# asynchronous clocks

# The PLL control reset and its settle flag reach the core reset through a synchronizer in clk.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk] ;# asynchronous clocks
