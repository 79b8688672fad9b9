# Global route, repair on its parasitics, and the congestion and timing reports

source [file join [file dirname [info script]] load.tcl]

# Legal placement, after any moves that the level asks for (PRE_LEGALIZE_TCL). The top keeps nets out
# of the PLL ring that way.
proc legalize {} {
  if {[info exists ::env(PRE_LEGALIZE_TCL)]} {
    uplevel #0 [list source [require_file $::env(PRE_LEGALIZE_TCL)]]
  }
  detailed_placement
}

set reports [stage_env REPORT_DIR]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Signal layer RC for the estimates on the global routes (LAYER_RC: layer, kohm/um, fF/um), in place
# of the platform's. Each call names both values, because set_layer_rc sets a value it is not given to
# zero, and names the corner, so that the database keeps the platform's values.
if {[info exists ::env(LAYER_RC)]} {
  foreach {layer resistance capacitance} $::env(LAYER_RC) {
    foreach corner $corners {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
}

# Setup margin for the registers of a dense block (BLOCK_SETUP_MARGIN: instance prefix, ps), on top of
# SETUP_MARGIN, as clock uncertainty on their clock pins. A pin's uncertainty replaces the clock's for
# setup and hold alike, so both figures of the SDC are set there again (CLOCK_UNCERTAINTY: setup,
# hold, ps). It reaches only this stage's repair.
if {[info exists ::env(BLOCK_SETUP_MARGIN)]} {
  lassign [stage_env CLOCK_UNCERTAINTY] setup_uncertainty hold_uncertainty
  foreach {block margin} $::env(BLOCK_SETUP_MARGIN) {
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
      if {[string match $block/* [get_full_name $pin]]} {
        lappend clock_pins $pin
      }
    }
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $margin}] $clock_pins
    set_clock_uncertainty -hold $hold_uncertainty $clock_pins
  }
}

# Routing resources
# Lower layers lose a share of their tracks to pin access and to the rails, so the router is told
# so before it spreads the wires.
set_routing_layers -signal [stage_env SIGNAL_LAYERS] -clock [stage_env CLOCK_LAYERS]
foreach {layer adjustment} [stage_env LAYER_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
# A run that still overflows after its rounds is written out with its congestion report, to be judged
# from that report rather than routed further
global_route -congestion_iterations [stage_env GRT_ITERATIONS] -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global-route parasitics, then route the nets that moved. The incremental routes also keep
# going with overflow, because the first one stopped the stage on 33 overflowing gcells (GRT-0232).
estimate_parasitics -global_routing
# Routed wires came out slower than these estimates, with slews up to 14% over the limit at SS
# (slice-route-13), so the repair can keep a margin below it (SLEW_MARGIN, in percent)
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
# Setup repair bounded as after the tree (REPAIR_TNS, REPAIR_MAX_PASSES)
set tns_share {}
if {[info exists ::env(REPAIR_TNS)]} {
  set tns_share [list -repair_tns $::env(REPAIR_TNS)]
}
if {[info exists ::env(REPAIR_MAX_PASSES)]} {
  lappend tns_share -max_passes $::env(REPAIR_MAX_PASSES)
}
# A routability trial may leave setup to a later ECO (SKIP_SETUP_REPAIR=1)
if {![info exists ::env(SKIP_SETUP_REPAIR)] || !$::env(SKIP_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin [stage_env SETUP_MARGIN] -skip_pin_swap {*}$tns_share
}
# Delay cells for hold repair alone, as after the tree (HOLD_CELLS)
if {[info exists ::env(HOLD_CELLS)]} {
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -hold_margin [stage_env HOLD_MARGIN]
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_timing.rpt

check_placement -verbose
global_connect
write_db [stage_env OUTPUT_DB]

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/grt_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_clock_skew > $reports/grt_skew.txt
set summary [open $reports/grt_summary.txt w]
puts $summary [format "setup WNS SS   %8.1f ps" [sta::worst_slack -max -corner SS]]
puts $summary [format "setup TNS SS   %8.1f ps" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "hold WNS FF    %8.1f ps" [sta::worst_slack -min -corner FF]]
puts $summary [format "hold WNS SS    %8.1f ps" [sta::worst_slack -min -corner SS]]
close $summary
