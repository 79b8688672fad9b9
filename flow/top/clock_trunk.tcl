# Core clock trunk from u_pll/CLKOUT north along the spine to the die's centre point, and the branches
# from there to the four slice clock pins and to the spine's register regions
# The slice pins get equal branches of their own. The spine's registers hang on taps by region, and the
# tree builder grows one tree under each tap. flow/top/balance_spine.tcl then balances the taps to
# the slices' registers. clk_out keeps its own buffer at the PLL. Sourced by flow/common/cts.tcl
# before the tree is built.

set block [ord::get_db_block]
set db [ord::get_db]

set pll [$block findInst u_pll]
set clock_pin [$pll findITerm CLKOUT]
set core_clock [$clock_pin getNet]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# The trunk starts north of the keep-out ring, on the line of the PLL's clock pin
set ring [ord::microns_to_dbu [stage_env PLL_RING]]
set start_y [expr {[[$pll getBBox] yMax] + $ring + [ord::microns_to_dbu 2.0]}]
set stages [stage_env TRUNK_STAGES]
set trunk_master [$db findMaster [stage_env TRUNK_BUFFER]]
if {$trunk_master eq "NULL"} {
  error "no trunk buffer master [stage_env TRUNK_BUFFER]"
}
set branch_master [$db findMaster [stage_env SLICE_BRANCH_BUFFER]]
if {$branch_master eq "NULL"} {
  error "no slice branch buffer master [stage_env SLICE_BRANCH_BUFFER]"
}

# A buffer placed with its middle at a point, between two nets; a new output net if none is given
proc clock_buffer {master name x y input_net {output_net ""}} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  if {$output_net eq ""} {
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

# Sinks that move: everything on the core clock but the clk_out buffer, slice pins apart
set slice_pins {}
set sinks {}
foreach iterm [$core_clock getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[$iterm getInst] getName] eq "clk_out_buffer"} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "l2p_slice"} {
    lappend slice_pins $iterm
  } else {
    lappend sinks $iterm
  }
}

# Trunk buffers spaced evenly from the ring to the centre point
set input_net $core_clock
for {set stage 0} {$stage < $stages} {incr stage} {
  set y [expr {$start_y + ($centre_y - $start_y) * $stage / ($stages - 1)}]
  set buffer [clock_buffer $trunk_master clk_trunk_$stage $centre_x $y $input_net]
  set input_net [[$buffer findITerm Y] getNet]
}
set centre_net $input_net
puts [format "clock trunk: %d buffers from y %.1f to %.1f um, ending on %s" $stages \
  [ord::dbu_to_microns $start_y] [ord::dbu_to_microns $centre_y] [$centre_net getName]]

# Slice clock pins on equal branches
# The builder drove each slice clock pin from a buffer at the centre point, over about 50 um of wire
# into the slice's own 25 fF clock net, and the four routed pins spread over 18.7 ps (top-route-10).
# Each pin gets a buffer beside it instead, and one buffer at the middle of the four pins feeds them,
# so the branches have the same cells and, in the mirrored floorplan, the same length of wire.
set sum_x 0
set sum_y 0
foreach pin $slice_pins {
  set box [$pin getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set slice_root [clock_buffer $branch_master clk_slice_root [expr {$sum_x / [llength $slice_pins]}] \
  [expr {$sum_y / [llength $slice_pins]}] $centre_net]
set slice_root_net [[$slice_root findITerm Y] getNet]
foreach pin $slice_pins {
  set inst [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # On the spine's side of the slice edge
  set offset [expr {[ord::microns_to_dbu 1.0] + [$branch_master getWidth] / 2}]
  set slice_box [$inst getBBox]
  if {$x > ([$slice_box xMin] + [$slice_box xMax]) / 2} {
    set x [expr {$x + $offset}]
  } else {
    set x [expr {$x - $offset}]
  }
  $pin disconnect
  set buffer [clock_buffer $branch_master clk_slice_[$inst getName] $x $y $slice_root_net]
  $pin connect [[$buffer findITerm Y] getNet]
}
puts "slice clock branches: [llength $slice_pins] from clk_slice_root"

# Spine registers on taps by region
# The builder's single tree over the spine, 100 um wide and 400 um long, drove leaf buffers up to
# 110 um from their branch and then repaired those wires with buffers, which put about 70 registers
# 85 ps behind the rest. We cut the spine into bands of SPINE_TAP_HEIGHT north and south of the
# centre point, split each band at the centre line into west and east, and give each region a tap
# at the middle of its registers. A chain of feeder buffers runs from the centre point to the north
# and to the south, one feeder a band, and each feeder drives the taps of its band and the next
# feeder. South feeders stay north of the PLL ring, and the corridors beside the ring each get a tap
# of their own.
set tap_height [ord::microns_to_dbu [stage_env SPINE_TAP_HEIGHT]]
set regions {}
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  if {$y >= $centre_y} {
    set band [list north [expr {($y - $centre_y) / $tap_height}]]
  } else {
    set band [list south [expr {($centre_y - $y - 1) / $tap_height}]]
  }
  dict lappend regions [list {*}$band [expr {$x < $centre_x ? "west" : "east"}]] $iterm
}

set spine_root [clock_buffer $trunk_master clk_spine_root $centre_x $centre_y $centre_net]
set ::cts_spine_taps {}
foreach direction {north south} {
  set bands [lmap key [dict keys $regions] {expr {[lindex $key 0] eq $direction ? [lindex $key 1] : [continue]}}]
  if {![llength $bands]} {
    continue
  }
  set feeder_net [[$spine_root findITerm Y] getNet]
  for {set band 0} {$band <= [tcl::mathfunc::max {*}$bands]} {incr band} {
    set offset [expr {$tap_height * $band + $tap_height / 2}]
    if {$direction eq "north"} {
      set y [expr {$centre_y + $offset}]
    } else {
      set y [expr {max($centre_y - $offset, $start_y)}]
    }
    set feeder [clock_buffer $trunk_master clk_feed_${direction}_$band $centre_x $y $feeder_net]
    set feeder_net [[$feeder findITerm Y] getNet]
    foreach side {west east} {
      if {![dict exists $regions [list $direction $band $side]]} {
        continue
      }
      set members [dict get $regions [list $direction $band $side]]
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name clk_tap_${direction}_${band}_$side
      set tap [clock_buffer $trunk_master $name [expr {$sum_x / [llength $members]}] \
        [expr {$sum_y / [llength $members]}] $feeder_net]
      set tap_net [[$tap findITerm Y] getNet]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $tap_net
      }
      lappend ::cts_spine_taps $name
    }
  }
}
puts "spine taps: [llength $::cts_spine_taps] for [llength $sinks] sinks, [join [lmap name $::cts_spine_taps {
  format "%s %d" $name [expr {[llength [[[[$block findInst $name] findITerm Y] getNet] getITerms]] - 1}]
}] {, }]"

# The tree builder works below the taps only, and on the APB and reference clocks
set ::cts_clock_nets [lmap name $::cts_spine_taps {[[[$block findInst $name] findITerm Y] getNet] getName}]
foreach port {pclk ref_clk} {
  lappend ::cts_clock_nets [[[$block findBTerm $port] getNet] getName]
}
