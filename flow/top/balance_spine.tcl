# Slice clock branches trimmed, and the spine's register groups at the slices' register arrival
# A slice's own registers are clocked its internal latency after its clock pin. We read that latency
# from the slice's timing model (the middle of its minimum and maximum clock-tree-path arcs) and add
# the arrival at the slice clock pins, which gives the target for the spine's registers. The spine's
# taps (flow/top/clock_trunk.tcl) are delayed to it, first together at the spine's root and then each
# on its own, and registers that still arrive early get buffers in front of them on their leaf nets.
# Sourced by flow/common/cts.tcl once the tree is built.

source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set corner [stage_env BALANCE_CORNER]
set master [$db findMaster [stage_env BALANCE_BUFFER]]

# Internal latency from the clock-tree-path arcs of the slice model at the balancing corner
# Only the rising arcs count, because every slice register takes the rising edge. The falling arcs are
# 12 to 15 ps longer and had put the spine 7 ps late.
set model [open [stage_env SLICE_TIMING_MODEL]]
set text [read $model]
close $model
set paths {}
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);}]
  if {![regexp $pattern $text -> rise]} {
    error "no ${kind}_clock_tree_path arc in [stage_env SLICE_TIMING_MODEL]"
  }
  lappend paths $rise
}
set internal [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0 * 1e-12}]

# Clock arrival at each of the spine's registers on one clock, by clock pin
proc register_arrivals {clock corner} {
  set arrivals {}
  set all [::clock_arrival::latencies clk_pll]
  if {![dict exists $all $clock]} {
    return {}
  }
  dict for {pin corners} [dict get $all $clock] {
    if {[[[$pin instance] cell] name] ne "l2p_slice"} {
      dict set arrivals $pin [dict get $corners $corner]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Load pin on a net whose buffers lead to registers and to no hardened block or PLL
# The builder names its register subtree *regs*, but its latency balancing can put delay buffers of
# other names in front of it, as it did on ref_clk at a coalescer depth of 16.
proc branch_sinks {net} {
  set registers 0
  set blocks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load_master [[$iterm getInst] getMaster]
    if {[$load_master isBlock]} {
      incr blocks
    } elseif {[string match BUF* [$load_master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [branch_sinks $output] more_registers more_blocks
        incr registers $more_registers
        incr blocks $more_blocks
      }
    } elseif {[$load_master isSequential]} {
      incr registers
    }
  }
  return [list $registers $blocks]
}

proc register_branch {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lassign [branch_sinks $output] registers blocks
    if {$registers > 0 && $blocks == 0} {
      return $iterm
    }
  }
  error "no register tree root on [$net getName]"
}

# A buffer of the balancing master in front of one input pin, at its cell
proc delay_pin {iterm name} {
  global block master
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set input_net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return $buffer
}

# A buffer of the balancing master in front of some sinks of one net, at their middle
proc buffer_sinks {iterms name} {
  global block master
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set input_net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

# New delay buffers (key: buffer) each take the master from a list that brings the arrival of their key
# (key: seconds, from the command measure) nearest its goal. Returns the smallest of the masters' mean
# gains over the arrivals before.
proc pick_masters {masters buffers goals measure before} {
  set misses {}
  set gains {}
  foreach candidate $masters {
    dict for {key buffer} $buffers {
      $buffer swapMaster $candidate
    }
    estimate_parasitics -placement
    set arrivals [{*}$measure]
    set shifts {}
    dict for {key buffer} $buffers {
      set time [dict get $arrivals $key]
      dict lappend misses $key [list [expr {abs($time - [dict get $goals $key])}] $candidate]
      lappend shifts [expr {$time - [dict get $before $key]}]
    }
    lappend gains [mean $shifts]
  }
  dict for {key buffer} $buffers {
    $buffer swapMaster [lindex [lsort -real -index 0 [dict get $misses $key]] 0 1]
  }
  estimate_parasitics -placement
  return [tcl::mathfunc::min {*}$gains]
}

proc find_masters {names} {
  global db
  return [lmap name $names {
    set found [$db findMaster $name]
    if {$found eq "NULL"} {
      error "no master $name"
    }
    set found
  }]
}

# Wide leaf nets split
# The builder's sink clusters can still span most of a spine column. One leaf buffer at y 261 um drove
# eleven delta-merge registers at y 295 um and nine at y 218 um, and those nine saw 63 ps of clock slew
# at TT against the limit of 60 (top-route-6); another reached an AXI register at the south edge 147 um
# away. A leaf whose registers span more than the cluster diameter is cut at the widest gap along its
# longer side, and the smaller part gets a copy of the leaf buffer at its middle, fed from the same net.
# The builder's dummy loads stay with the leaf.
set span_limit [ord::microns_to_dbu 40]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set sink_master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![$sink_master isBlock] && [$sink_master isSequential]} {
      lappend sinks $iterm
    } elseif {[llength [lmap output [[$iterm getInst] getITerms] {
      expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? 1 : [continue]}
    }]]} {
      set sinks {}
      break
    }
  }
  if {$driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
  set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span_limit} {
    continue
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -index 0 [lmap sink $sinks {list [lindex [[$sink getInst] getLocation] $axis] $sink}]]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set gap [expr {[lindex $ordered $index 0] - [lindex $ordered [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set low [lmap pair [lrange $ordered 0 [expr {$cut - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $ordered $cut end] {lindex $pair 1}]
  set moved [expr {[llength $low] < [llength $high] ? $low : $high}]
  set leaf [$driver getInst]
  set name "[$leaf getName]_split"
  set copy [odb::dbInst_create $block [$leaf getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  incr split
  puts [format "leaf split: %s, %d of %d registers to %s" [$net getName] [llength $moved] [llength $sinks] $name]
}
puts "leaf nets split: $split"

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slice branches trimmed to the latest pin
# A branch that arrives early gets the buffer from SLICE_TRIM_BUFFERS that brings its pin nearest the
# latest one. The rest of the tree hardly sees the change, so two rounds settle it.
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2p_slice"} {
    lappend slice_clock_pins [$inst findITerm clk]
  }
}

proc slice_pin_arrivals {corner} {
  global slice_clock_pins
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $slice_clock_pins {
    set name [[$pin getInst] getName]
    set vertex [lindex [[lindex [get_pins $name/clk] 0] vertices] 0]
    dict set arrivals $name [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
  }
  return $arrivals
}

proc format_arrivals {arrivals} {
  return [join [lmap {name time} $arrivals {format "%s %.1f" $name [expr {$time * 1e12}]}] ", "]
}

set tolerance [expr {[stage_env SLICE_PIN_TOLERANCE] * 1e-12}]
set trim_masters [find_masters [stage_env SLICE_TRIM_BUFFERS]]
set arrivals [slice_pin_arrivals $corner]
puts "slice pins: [format_arrivals $arrivals] ps"
foreach round {1 2} {
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early [dict filter $arrivals script {name time} {expr {$time < $latest - $tolerance}}]
  if {![dict size $early]} {
    break
  }
  set buffers [dict map {name time} $early {$block findInst clk_slice_$name}]
  set goals [dict map {name time} $early {set latest}]
  pick_masters $trim_masters $buffers $goals [list slice_pin_arrivals $corner] $early
  set arrivals [slice_pin_arrivals $corner]
}
set pin_times [dict values $arrivals]
puts [format "slice pins trimmed: %s ps, spread %.1f ps" [format_arrivals $arrivals] \
  [expr {([tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]) * 1e12}]]
puts "slice branch buffers: [join [lmap pin $slice_clock_pins {
  [[$block findInst clk_slice_[[$pin getInst] getName]] getMaster] getName
}] {, }]"

# Spine register groups, by the spine module in a register's name
set update_group u_dispatch

proc register_group {pin} {
  return [lindex [split [sta::get_full_name $pin] .] 0]
}

proc group_times {arrivals} {
  set times {}
  dict for {pin time} $arrivals {
    dict lappend times [register_group $pin] $time
  }
  return $times
}

# Registers below each tap, by clock pin name
proc branch_registers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend names {*}[branch_registers $output]
      }
    } elseif {[[$load getMaster] isSequential]} {
      lappend names [$load getName]/[[$iterm getMTerm] getName]
    }
  }
  return $names
}

set tap_registers {}
foreach name $::cts_spine_taps {
  set registers [branch_registers [[[$block findInst $name] findITerm Y] getNet]]
  if {[llength $registers]} {
    dict set tap_registers $name $registers
  }
}

proc tap_means {corner} {
  global tap_registers
  set times {}
  dict for {pin time} [register_arrivals clk $corner] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set times [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $time
  }
  return [dict map {name registers} $tap_registers {
    mean [lmap register $registers {dict get $times $register}]
  }]
}

proc latest_tap {means} {
  set latest {"" 0}
  dict for {name time} $means {
    if {$time > [lindex $latest 1]} {
      set latest [list $name $time]
    }
  }
  return $latest
}

puts "spine balance: timing the tree"
set target [expr {[mean $pin_times] + $internal}]

# Spine root delayed to the latest tap
# Buffers go in front of the spine's root while the latest tap's mean arrival stays before the target,
# so that the root never puts a tap late.
set root_pin [[$block findInst clk_spine_root] findITerm A]
set limit [stage_env BALANCE_LIMIT]
set added 0
lassign [latest_tap [tap_means $corner]] latest current
puts [format "spine balance: slice pins plus %.1f ps inside = %.1f ps, latest tap %s at %.1f ps" \
  [expr {$internal * 1e12}] [expr {$target * 1e12}] $latest [expr {$current * 1e12}]]
set step 25e-12
while {$current + $step <= $target && $added < $limit} {
  delay_pin $root_pin clk_balance_$added
  incr added
  estimate_parasitics -placement
  lassign [latest_tap [tap_means $corner]] latest now
  set step [expr {$now - $current}]
  set current $now
}
puts [format "spine balance: %d buffers at the root, latest tap %s now %.1f ps against %.1f ps" $added \
  $latest [expr {$current * 1e12}] [expr {$target * 1e12}]]

# Taps delayed each to the target
# Taps nearer the centre point arrive earlier, by about a feeder a band. Each tap whose registers'
# mean lies more than half the smallest step before the target gets one more buffer in front of it, a
# round at a time, and the buffer's master is chosen from BALANCE_STEP_BUFFERS to land nearest the
# target.
set step_masters [find_masters [stage_env BALANCE_STEP_BUFFERS]]
set smallest_step 10e-12
set tap_buffers 0
set means [tap_means $corner]
for {set round 0} {$round < $limit} {incr round} {
  set early [dict filter $means script {name time} {expr {$time < $target - $smallest_step / 2}}]
  if {![dict size $early]} {
    break
  }
  set buffers {}
  dict for {name time} $early {
    dict set buffers $name [delay_pin [[$block findInst $name] findITerm A] clk_tap_delay_$tap_buffers]
    incr tap_buffers
  }
  set goals [dict map {name time} $early {set target}]
  set smallest_step [pick_masters $step_masters $buffers $goals [list tap_means $corner] $early]
  set means [tap_means $corner]
}
puts [format "spine balance: %d buffers at the taps, tap means %.1f to %.1f ps" $tap_buffers \
  [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e12}] [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e12}]]

# Early registers delayed on their leaf nets
# Registers that still arrive more than half the smallest step before their target get a buffer in
# front of them on each leaf net, in up to BALANCE_LEAF_PASSES passes, again with the master that lands
# their mean nearest the target.
#
# The update port's registers take a target UPDATE_OFFSET later. The port's input delay counts from
# the mean register arrival, and the slice hash and the choice of the arriving update's slice lie
# between the pin and the dispatch's registers. Because the late reference and the early capture each
# carry the derate on the whole insertion delay, that path missed by 21 ps at SS with the dispatch
# clocked 9 ps before the mean (top-route-6). An offset of 25 ps keeps them inside the 50 ps
# port-register window, and their outputs go to registers of the next stage with over 130 ps to spare.
set update_offset [expr {[stage_env UPDATE_OFFSET] * 1e-12}]

proc set_means {sets corner} {
  set arrivals [register_arrivals clk $corner]
  return [dict map {key pins} $sets {mean [lmap pin $pins {dict get $arrivals $pin}]}]
}

set arrivals [register_arrivals clk $corner]
set leaf_buffers 0
for {set pass 1} {$pass <= [stage_env BALANCE_LEAF_PASSES]} {incr pass} {
  set sets {}
  set goals {}
  dict for {pin time} $arrivals {
    set update [expr {[register_group $pin] eq $update_group}]
    set goal [expr {$target + $update * $update_offset}]
    if {$time > $goal - $smallest_step / 2} {
      continue
    }
    set key [list [[[sta::sta_to_db_pin $pin] getNet] getName] $update]
    dict lappend sets $key $pin
    dict set goals $key $goal
  }
  if {![dict size $sets]} {
    break
  }
  set before [dict map {key pins} $sets {mean [lmap pin $pins {dict get $arrivals $pin}]}]
  set buffers {}
  dict for {key pins} $sets {
    dict set buffers $key [buffer_sinks [lmap pin $pins {sta::sta_to_db_pin $pin}] clk_leaf_$leaf_buffers]
    incr leaf_buffers
  }
  set smallest_step [pick_masters $step_masters $buffers $goals [list set_means $sets $corner] $before]
  set arrivals [register_arrivals clk $corner]
  puts [format "leaf pass %d: %d buffers" $pass [dict size $sets]]
}
dict for {group times} [group_times $arrivals] {
  set goal [expr {$target + ($group eq $update_group) * $update_offset}]
  puts [format "spine group %s: %d registers, %.1f to %.1f ps, mean %.1f ps against %.1f ps" $group \
    [llength $times] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
    [expr {[mean $times] * 1e12}] [expr {$goal * 1e12}]]
}
set spine_mean [mean [dict values $arrivals]]
puts [format "spine balance: %d leaf buffers, spine registers %.1f ps on average" $leaf_buffers \
  [expr {$spine_mean * 1e12}]]

# Reference clock registers at the core's arrival in shift
# In shift the core runs on ref_clk through the PLL bypass, so its registers see the REFCLK arrival, the
# bypass arc and the core tree, while the PLL control's registers hang on a short tree of their own from
# the port, over 500 ps earlier. Their port registers then broke the port-register window in shift, and
# the chain that ends at scan_out[21] missed output hold by 177 ps (top-route-6). We put buffers in
# front of their tree until they arrive with the core in shift. In func this only delays their launch
# towards the PLL's configuration pins, which have a 10 ns period.
set refclk [lindex [get_pins u_pll/REFCLK] 0]
set refclk_arrival [dict get [::clock_arrival::at_vertex [lindex [$refclk vertices] 0] rise] ref_clk $corner]
sta::redirect_string_begin
report_dcalc -from [get_pins u_pll/REFCLK] -to [get_pins u_pll/CLKOUT] -corner $corner -max
set report [sta::redirect_string_end]
if {![regexp {Delay = ([0-9.]+)} $report -> bypass]} {
  error "no bypass arc from u_pll/REFCLK to u_pll/CLKOUT"
}
set reference_target [expr {$refclk_arrival + [sta::time_ui_sta $bypass] + $spine_mean}]

set port_net [[$block findBTerm ref_clk] getNet]
set reference_root [register_branch $port_net]
set reference_now [mean [dict values [register_arrivals ref_clk $corner]]]
puts [format "reference registers: %.1f ps, core in shift %.1f ps (REFCLK %.1f, bypass %.1f, core %.1f)" \
  [expr {$reference_now * 1e12}] [expr {$reference_target * 1e12}] [expr {$refclk_arrival * 1e12}] \
  $bypass [expr {$spine_mean * 1e12}]]

set reference_added 0
set reference_limit 40
set reference_step 0
while {$reference_now < $reference_target - 10e-12 && $reference_added < $reference_limit} {
  if {$reference_step == 0} {
    set count 1
  } else {
    set count [expr {max(1, int(($reference_target - $reference_now) / $reference_step))}]
    set count [expr {min($count, $reference_limit - $reference_added)}]
  }
  set start $reference_now
  for {set index 0} {$index < $count} {incr index} {
    delay_pin $reference_root ref_clk_balance_$reference_added
    incr reference_added
  }
  estimate_parasitics -placement
  set reference_now [mean [dict values [register_arrivals ref_clk $corner]]]
  set reference_step [expr {($reference_now - $start) / $count}]
}
puts [format "reference registers: %d buffers, now %.1f ps against %.1f ps" $reference_added \
  [expr {$reference_now * 1e12}] [expr {$reference_target * 1e12}]]
