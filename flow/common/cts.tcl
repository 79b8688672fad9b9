# Clock tree, SRAM clock pins on the register tree, and repair with propagated clocks

source [file join [file dirname [info script]] load.tcl]

# Legal placement, after any moves that the level asks for (PRE_LEGALIZE_TCL). The top keeps nets out
# of the PLL ring that way.
proc legalize {} {
  if {[info exists ::env(PRE_LEGALIZE_TCL)]} {
    uplevel #0 [list source [require_file $::env(PRE_LEGALIZE_TCL)]]
  }
  detailed_placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [stage_env REPORT_DIR]

set_routing_layers -signal [stage_env SIGNAL_LAYERS] -clock [stage_env CLOCK_LAYERS]

# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 and M5, so it is estimated
# with M5's resistance instead.
set_wire_rc -clock -layer [stage_env CLOCK_RC_LAYER]

# SRAM clock pins off the tree
# The tree builder puts macro clock pins on a tree of their own, balanced apart from the registers,
# which clocked SRAMs well ahead of their flops. We take the pins off before the tree is built and give
# each one a copy of the nearest register leaf buffer afterwards, so SRAMs and flops share a level.
set sram_pattern [stage_env SRAM_MASTERS]
set srams {}
foreach inst [$block getInsts] {
  if {![string match $sram_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  lappend srams [list $inst [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $srams]"

# Clock gates upsized
# The RTL's clock gates are ICGx1 in RVT. Their gated registers came 80 to 135 ps after the gate's own
# clock pin, later than the free registers, so a level may name a stronger gate (CLOCK_GATE_MASTER).
# The drive strength and Vt change, and the function does not.
if {[info exists ::env(CLOCK_GATE_MASTER)]} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
  if {$gate_master eq "NULL"} {
    error "no master $::env(CLOCK_GATE_MASTER)"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "clock gates swapped to $::env(CLOCK_GATE_MASTER): $swapped"
}

# Clock gates cloned by location
# A gate that drives a whole 256-bit line buffer or a tracker slot got a subtree three buffers deep,
# and its registers came last, up to 375 ps at SS against 280 to 330 ps on the free tree
# (slice-route-4). A level may bound the
# registers behind one gate (CLOCK_GATE_FANOUT). Each larger group is cut in halves along its longer
# side until every part fits, and every part after the first gets a copy of the gate with the same
# clock, enable and test enable, placed at the middle of its registers.
proc split_by_location {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  set low_parts [expr {$parts / 2}]
  set cut [expr {[llength $ordered] * $low_parts / $parts}]
  return [concat [split_by_location [lrange $ordered 0 [expr {$cut - 1}]] $low_parts] \
    [split_by_location [lrange $ordered $cut end] [expr {$parts - $low_parts}]]]
}

# Driver of a net, or NULL
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc group_center {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

if {[info exists ::env(CLOCK_GATE_FANOUT)]} {
  set fanout_limit $::env(CLOCK_GATE_FANOUT)
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $gate} {
        lappend sinks $iterm
      }
    }
    set parts [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
    if {$parts <= 1} {
      continue
    }
    set groups [split_by_location $sinks $parts]
    for {set part 1} {$part < $parts} {incr part} {
      set name "[$gate getName]_clone$part"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink [lindex $groups $part] {
        $sink disconnect
        $sink connect $net
      }
      $clone setLocation {*}[group_center [lindex $groups $part]]
      $clone setPlacementStatus PLACED
      incr clones
    }

    # The first part keeps the gate, moved to the middle of its registers
    $gate setLocation {*}[group_center [lindex $groups 0]]
  }
  puts "clock gate copies added: $clones"
}

# Test enables of the clock gates, buffered by location
# One net carried test_mode to 40 clock gates over 72 um, and the write-back data gates at its far end
# saw 356 ps of slew at SS once routed, over the 320 ps limit, where the estimate at global route had
# been within it (slice-route-14). With TEST_ENABLE_FANOUT, a net that feeds more clock gate test
# enables than that is cut by location into groups of at most that many, and each group gets a buffer
# of its own (TEST_ENABLE_BUFFER) at its middle, fed from the net. Nets from tie cells stay as they are.
if {[info exists ::env(TEST_ENABLE_FANOUT)]} {
  set enable_limit $::env(TEST_ENABLE_FANOUT)
  set enable_master [[ord::get_db] findMaster [stage_env TEST_ENABLE_BUFFER]]
  if {$enable_master eq "NULL"} {
    error "no master [stage_env TEST_ENABLE_BUFFER]"
  }
  set enable_loads {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict lappend enable_loads [$net getName] $iterm
  }
  set enable_buffers 0
  foreach {net_name loads} $enable_loads {
    set net [$block findNet $net_name]
    set driver [leaf_driver $net]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parts [expr {([llength $loads] + $enable_limit - 1) / $enable_limit}]
    if {$parts <= 1} {
      continue
    }
    foreach group [split_by_location $loads $parts] {
      set name "test_enable_buf_$enable_buffers"
      set buffer [odb::dbInst_create $block $enable_master $name]
      set group_net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      foreach load $group {
        $load disconnect
        $load connect $group_net
      }
      $buffer setLocation {*}[group_center $group]
      $buffer setPlacementStatus PLACED
      incr enable_buffers
    }
  }
  puts "test enable buffers added: $enable_buffers"
}

# A level with its own trunk builds it first and names the nets below it
set tree_nets {}
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source [require_file $::env(CLOCK_TRUNK_TCL)]
  set tree_nets [list -clk_nets $::cts_clock_nets]
}

# Tree
# A level may name the builder's non-default rule strategy (CTS_NDR). On the slice the root nets of
# the tree, 470 of them with the clock gates' subtrees, got double spacing, and the global router gave back one rule
# every ten congestion rounds (GRT-0273), which kept it going for over an hour (slice-route-8).
set buffers [stage_env CTS_BUFFERS]
set ndr {}
if {[info exists ::env(CTS_NDR)]} {
  set ndr [list -apply_ndr $::env(CTS_NDR)]
}
clock_tree_synthesis {*}$tree_nets {*}$ndr \
  -buf_list $buffers \
  -root_buf [lindex $buffers end] \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# SRAM clock pins back on the register tree
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register_leaf {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Net at the top of a buffer chain, the clock port's net or a clock gate's output
proc tree_root {net} {
  while 1 {
    set driver [leaf_driver $net]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [leaf_driver $net]
  if {$driver eq "NULL" || ![is_register_leaf $net]} {
    continue
  }
  if {![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lappend leaves [list $driver [tree_root $net]]
}
puts "register leaf buffers: [llength $leaves]"

foreach entry $srams {
  lassign $entry inst root_name
  set pin [$inst findITerm clk]
  lassign [pin_location $pin] x y

  # Nearest leaf buffer under the same root, never one behind a clock gate
  set root [tree_root [$block findNet $root_name]]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf buffer for [$inst getName]"
  }

  # A copy of that buffer beside the SRAM pin, fed from the buffer's own input net
  set leaf_inst [$best getInst]
  set master [$leaf_inst getMaster]
  set input_net [[$leaf_inst findITerm A] getNet]
  set name "clkbuf_sram_[string map {/ _ . _} [$inst getName]]"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%s: clock from a copy of %s, %.1f um away" [$inst getName] [$leaf_inst getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Delay buffers off the register tree
# The builder pads the free register tree's root to match its estimate of the gated subtrees. In
# slice-route-3 its three buffers put the free registers 30 ps behind the gated ones on average and
# 185 ps behind the clock gates' own clock pins, whose enable checks then failed. With
# CTS_REMOVE_DELAY_BUFFERS=1 they go, and each buffer's loads move to its input net.
if {[info exists ::env(CTS_REMOVE_DELAY_BUFFERS)] && $::env(CTS_REMOVE_DELAY_BUFFERS)} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "delay buffers removed: $removed"
}

# A level with hardened blocks delays its own register branch to their registers' arrival
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source [require_file $::env(CLOCK_BALANCE_TCL)]
}

# Legal placement of the tree and the SRAM buffers, then supply pins
legalize
global_connect

# Constraints again, with the tree built, so that port budgets count from the mean register arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > $reports/cts_setup_before.txt
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded > $reports/cts_hold_before.txt
write_db [file rootname [stage_env OUTPUT_DB]]_tree.odb

# Repair with the tree. Hold keeps a margin because the flat timing of a placed block reads hold a few
# picoseconds worse than the block alone.
repair_design
# A level may bound setup repair to its worst endpoints (REPAIR_TNS, a percentage) and its passes
# (REPAIR_MAX_PASSES). On the slice with 1,424 failing endpoints, mostly set by clock skew, an unbounded
# first pass ran 40 minutes without a result (slice-route-4).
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
# A level may free delay cells for hold repair alone (HOLD_CELLS). The dont-use list bars them from the
# other repairs for their weak drive, and without them a zero-delay input took four or five buffers.
if {[info exists ::env(HOLD_CELLS)]} {
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -hold_margin [stage_env HOLD_MARGIN]
legalize
check_placement -verbose
global_connect
write_db [stage_env OUTPUT_DB]

# Report
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/cts_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
set summary [open $reports/cts_summary.txt w]
puts $summary [format "setup WNS SS   %8.1f ps" [sta::worst_slack -max -corner SS]]
puts $summary [format "setup TNS SS   %8.1f ps" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "hold WNS FF    %8.1f ps" [sta::worst_slack -min -corner FF]]
puts $summary [format "hold WNS SS    %8.1f ps" [sta::worst_slack -min -corner SS]]
close $summary
