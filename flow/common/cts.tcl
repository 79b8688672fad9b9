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

# Registers behind a clock gate driven by the gate itself
# The builder gives every gate's net two buffer levels of its own, even for 18 registers, and in
# slice-route-15 the gated registers came last (305 ps at SS, against 264 ps for the earliest free
# ones). With CLOCK_GATE_DIRECT=1 the builder leaves those nets to the gates, which CLOCK_GATE_MASTER
# and CLOCK_GATE_FANOUT size for the load.
if {[info exists ::env(CLOCK_GATE_DIRECT)] && $::env(CLOCK_GATE_DIRECT)} {
  set gate_nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_nets [get_nets -of_objects [get_pins "[$inst getName]/GCLK"]]
    }
  }
  set_cts_config -skip_nets $gate_nets
  puts "clock gate nets left to their gates: [llength $gate_nets]"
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

# Whether a wire along x at y between x1 and x2 runs over a macro
proc crosses_macro {x1 x2 y} {
  foreach box $::macro_boxes {
    lassign $box xmin ymin xmax ymax
    if {$y > $ymin && $y < $ymax && max($x1, $x2) > $xmin && min($x1, $x2) < $xmax} {
      return 1
    }
  }
  return 0
}

# An SRAM's branch buffer fed from the same net as a register tree buffer, beside it
proc hang_branch {branch source} {
  set input [$branch findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [[$source findITerm A] getNet]
  lassign [$source getLocation] x y
  $branch setLocation [expr {$x + [[$source getMaster] getWidth]}] $y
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

# Copies of leaf buffers reached the SRAMs through up to 48 um of wire with the 25 fF pin at its far end,
# and clocked them up to 65 ps after the registers at SS (slice-route-15). With SRAM_CLOCK_BUFFER, each
# SRAM instead gets a buffer of that master beside its pin and a second one that drives the wire to it,
# fed from the register tree. The pins of the top row sit at the closed end of a channel, up to 100 um
# from any tree buffer, so the level that feeds the branch is chosen by the arrival at the pin.
if {![info exists ::env(SRAM_CLOCK_BUFFER)]} {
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
} else {
  set sram_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  if {$sram_master eq "NULL"} {
    error "no master $::env(SRAM_CLOCK_BUFFER)"
  }

  # Register tree buffers by level above the leaves, with their roots
  set level {}
  foreach leaf $leaves {
    dict set level {*}$leaf
  }
  set levels {}
  while {[dict size $level]} {
    set parents {}
    dict for {driver leaf_root} $level {
      set parent [leaf_driver [[[$driver getInst] findITerm A] getNet]]
      if {$parent ne "NULL" && [string match "BUF*" [[[$parent getInst] getMaster] getName]]} {
        dict set parents $parent $leaf_root
      }
    }
    set level $parents
    if {[dict size $level]} {
      lappend levels $level
    }
  }

  # A wire along x can't cross a macro, which blocks M4, because M5 runs along y. A source counts only
  # where one of the two L-shaped routes to the pin keeps its leg along x clear of macros, so that the
  # distance is what the router will need.
  set ::macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Both buffers of each branch, and the nearest reachable source on every level
  set branches {}
  foreach entry $srams {
    lassign $entry inst root_name
    set pin [$inst findITerm clk]
    lassign [pin_location $pin] x y
    set root [tree_root [$block findNet $root_name]]
    set name "clkbuf_sram_[string map {/ _ . _} [$inst getName]]"
    set buffer [odb::dbInst_create $block $sram_master $name]
    $buffer setLocation [expr {$x - [$sram_master getWidth]}] [expr {$y - [$sram_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set branch [odb::dbInst_create $block $sram_master "${name}_branch"]
    $branch setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block "${name}_branch_net"]
    $branch_net setSigType CLOCK
    [$branch findITerm Y] connect $branch_net
    [$buffer findITerm A] connect $branch_net

    set sources {}
    foreach level $levels {
      set best ""
      set best_distance 0
      dict for {driver source_root} $level {
        lassign [[$driver getInst] getLocation] bx by
        if {$source_root ne $root || ([crosses_macro $bx $x $y] && [crosses_macro $bx $x $by])} {
          continue
        }
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$driver getInst]
          set best_distance $distance
        }
      }
      lappend sources $best
    }
    dict set branches $inst [list $branch $sources]
  }

  # Every level tried at once for all SRAMs, at SS with the tree's own constraints
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set trials {}
  for {set depth 0} {$depth < [llength $levels]} {incr depth} {
    dict for {inst branch_entry} $branches {
      lassign $branch_entry branch sources
      set source [lindex $sources $depth]
      if {$source ne ""} {
        hang_branch $branch $source
      }
    }
    estimate_parasitics -placement
    if {$depth == 0} {
      set register_times {}
      foreach clock_pin [all_registers -edge_triggered -clock_pins] {
        if {![[[[sta::sta_to_db_pin $clock_pin] getInst] getMaster] isBlock]} {
          lappend register_times [get_property $clock_pin arrival_max_rise]
        }
      }
      set latest [tcl::mathfunc::max {*}$register_times]
    }
    dict for {inst branch_entry} $branches {
      if {[lindex $branch_entry 1 $depth] ne ""} {
        set time [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
        dict lappend trials $inst [list $depth $time [expr {$latest - $time}]]
      }
    }
  }

  # Each SRAM keeps the lowest level, and so the shortest wire, that clocks it at least 10 ps before the
  # latest register, or else the earliest level. An early SRAM is delayed with the early leaves below,
  # and long wires came out slower at global route than estimated here.
  dict for {inst branch_entry} $branches {
    lassign $branch_entry branch sources
    if {![dict exists $trials $inst]} {
      error "no register tree buffer reaches [$inst getName]"
    }
    set tried {}
    foreach trial [dict get $trials $inst] {
      lappend tried [format "%d:%.1f" [expr {[lindex $trial 0] + 1}] [lindex $trial 1]]
    }
    set choice [lindex [lsort -real -index 1 [dict get $trials $inst]] 0]
    foreach trial [lsort -integer -index 0 [dict get $trials $inst]] {
      if {[lindex $trial 2] >= 10} {
        set choice $trial
        break
      }
    }
    lassign $choice depth time
    hang_branch $branch [lindex $sources $depth]
    puts [format "%s: clock from a copy of %s, %d levels above the leaves, %.1f ps at SS (tried %s)" \
      [$inst getName] [[lindex $sources $depth] getName] [expr {$depth + 1}] $time $tried]
  }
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

# Early leaves delayed
# The builder balances the gates' tree against the register tree only coarsely, and short branches
# still came 30 to 40 ps before the latest registers. With CLOCK_TRIM_WINDOW (ps), every leaf net whose
# first sink comes more than the window before the latest sink at SS gets a buffer (CLOCK_TRIM_BUFFER)
# in front of its driver, one a round, for up to CLOCK_TRIM_ROUNDS rounds. One buffer in front of a
# clock gate adds up to 30 ps, so a buffer that makes its leaf the latest is taken out again.
proc leaf_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend arrivals [$net getName] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc latest_arrival {arrivals} {
  return [tcl::mathfunc::max {*}[concat {*}[dict values $arrivals]]]
}

proc remove_trim_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

if {[info exists ::env(CLOCK_TRIM_WINDOW)]} {
  set window $::env(CLOCK_TRIM_WINDOW)
  set trim_master [[ord::get_db] findMaster [stage_env CLOCK_TRIM_BUFFER]]
  if {$trim_master eq "NULL"} {
    error "no master $::env(CLOCK_TRIM_BUFFER)"
  }
  set rounds [expr {[info exists ::env(CLOCK_TRIM_ROUNDS)] ? $::env(CLOCK_TRIM_ROUNDS) : 3}]
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set trimmed 0
  set inserted {}
  set settled {}
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -placement
    set arrivals [leaf_arrivals]

    # Last round's overshoots out
    set undone 0
    foreach {net_name buffer} $inserted {
      if {[tcl::mathfunc::max {*}[dict get $arrivals $net_name]] > $round_latest} {
        remove_trim_buffer $buffer
        lappend settled $net_name
        incr undone
      }
    }
    if {$undone} {
      legalize
      estimate_parasitics -placement
      set arrivals [leaf_arrivals]
    }
    set trimmed [expr {$trimmed + [dict size $inserted] - $undone}]
    set inserted {}
    set round_latest [latest_arrival $arrivals]
    puts [format "trim round %d: latest sink %.1f ps, %d buffers taken out" $round $round_latest $undone]
    if {$round > $rounds} {
      break
    }

    foreach {net_name times} $arrivals {
      set net [$block findNet $net_name]
      if {$net_name in $settled || [tcl::mathfunc::min {*}$times] > $round_latest - $window} {
        continue
      }
      set driver [[leaf_driver $net] getInst]
      set input NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input $iterm
        }
      }
      if {$input eq "NULL"} {
        continue
      }
      set name "clkbuf_trim_${round}_[dict size $inserted]"
      set buffer [odb::dbInst_create $block $trim_master $name]
      set trim_net [odb::dbNet_create $block "${name}_net"]
      $trim_net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      $input disconnect
      $input connect $trim_net
      [$buffer findITerm Y] connect $trim_net
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      dict set inserted $net_name $buffer
    }
    puts "trim round $round: [dict size $inserted] leaves delayed"
    if {![dict size $inserted]} {
      break
    }
    legalize
  }
  puts "trim buffers added: $trimmed"
  global_connect
}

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
