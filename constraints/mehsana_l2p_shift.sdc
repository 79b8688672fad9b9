# Mehsana-L2P top level, scan shift mode (ps, fF)
set constraints_dir [file dirname [file normalize [info script]]]

# Shift held on. test_mode also forces the PLL bypass and opens every clock gate.
set_case_analysis 1 [get_ports test_mode] ;# PLL bypass, reset synchronizers bypassed, clock gates open
set_case_analysis 1 [get_ports scan_en] ;# scan flops shift

# The core clock is ref_clk through the PLL bypass, so only the two pad clocks exist
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_generated_clock -name clk_out -source [get_ports ref_clk] -divide_by 1 [get_ports clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join $constraints_dir mehsana_l2p_common.tcl]
set core [at_mean_arrival ref_clk]
set apb [at_mean_arrival pclk]

# Every port is driven and strobed by the tester at 3 ns from its clock. Chain 20 and the APB side run on
# pclk, everything else on the core clock. With test_mode set the reset synchronizers are bypassed, so the
# reset ports are ordinary inputs here.
set core_ports {upd_* dlt_* m_axi_* rst_out_n rst_n ref_rst_n}
for {set chain 0} {$chain < 22} {incr chain} {
  if {$chain != 20} {
    lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
constrain_ports $core $core_ports 3000 3000
constrain_ports $apb {apb_* irq presetn scan_in[20] scan_out[20]} 3000 3000

# The PLL's lock output has no timing arc. We bound it as an asynchronous signal into its synchronizers.
set_max_delay -ignore_clock_latency 5000 -from [get_pins u_pll/LOCK] ;# half a shift period
# LOCK comes from the PLL's lock detector with no arc to REFCLK and feeds only synchronizer first stages,
# so it has no hold relation to the bypassed core clock either.
set_false_path -hold -from [get_pins u_pll/LOCK]

# pclk stays asynchronous to ref_clk, which now clocks the core as well. Every crossing is a synchronizer
# or handshake, bounded to one period with hold dropped.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks ref_clk] ;# asynchronous clocks
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ref_clk] -to [get_clocks pclk] ;# towards pclk
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks pclk] ;# asynchronous clocks
