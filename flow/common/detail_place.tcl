# Port buffers, design repair, detailed placement and the placement timing report

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal [stage_env SIGNAL_LAYERS] -clock [stage_env CLOCK_LAYERS]
estimate_parasitics -placement

# Repair
buffer_ports -inputs -outputs
repair_design
foreach tie_port [stage_env TIE_PORTS] {
  repair_tie_fanout -separation 2 $tie_port
}

# Setup repair with ideal clocks, where the level has no repair stage of its own
if {[stage_env SETUP_REPAIR]} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap
}

# Legal placement
# A level may pad the cells in one area at legalisation (PAD_AREA: x1 y1 x2 y2 um, PAD_SITES on each
# side), to spread a spot that the detailed router could not finish. Later legalisations keep the
# spread cells where they are.
if {[info exists ::env(PAD_AREA)]} {
  lassign $::env(PAD_AREA) pad_x1 pad_y1 pad_x2 pad_y2
  set pad_block [ord::get_db_block]
  set pad_dbu [$pad_block getDbUnitsPerMicron]
  set padded {}
  foreach inst [$pad_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $pad_dbu}]
    set y [expr {double($y) / $pad_dbu}]
    if {$x >= $pad_x1 && $x < $pad_x2 && $y >= $pad_y1 && $y < $pad_y2} {
      lappend padded $inst
    }
  }
  if {[llength $padded] == 0} {
    error "PAD_AREA $::env(PAD_AREA) holds no movable cell"
  }
  # set_placement_padding -instances takes SDC names, which the escaped bus names break, so each
  # database instance is padded directly
  foreach inst $padded {
    dpl::set_padding_inst $inst [stage_env PAD_SITES] [stage_env PAD_SITES]
  }
  puts "cells padded in PAD_AREA: [llength $padded]"
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Swapped flops and repair buffers join the supply nets
global_connect
write_db [stage_env OUTPUT_DB]

# Timing with parasitics estimated from placement
estimate_parasitics -placement
set reports [stage_env REPORT_DIR]
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/place_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron]) ** 2}]

set summary [open $reports/place_summary.txt w]
puts $summary [format "setup WNS SS   %8.1f ps" [sta::worst_slack -max -corner SS]]
puts $summary [format "setup TNS SS   %8.1f ps" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "hold WNS FF    %8.1f ps" [sta::worst_slack -min -corner FF]]
puts $summary [format "hold WNS SS    %8.1f ps" [sta::worst_slack -min -corner SS]]
puts $summary [format "cells          %8d" $cells]
puts $summary [format "cell area      %8.1f um2" $cell_area]
puts $summary [format "macro area     %8.1f um2" $macro_area]
puts $summary [format "utilization    %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
