# Router vias that stand too close to a cell's own V1 cuts, routed again around a blockage
#
# Some cells (the scan flops, the clock gates, XOR2 and XNOR2) carry V1 cuts and M2 inside their pins.
# The technology LEF gives V1 only an 18 nm spacing, while the kit's rule deck asks 23 nm from corner to
# corner where both cuts have an M2 end cap (V1.S.2). On slice-route-19 the router reached the clock pin
# of one ICGx8DC through its M1 with a VIA12 18.5 nm from the pin's own cut, and the rule deck flagged it
# at the top. Each such via gets a V1 blockage over its own cut, its net loses its wires and is routed
# again, and the blockages are taken out once the router is done.

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set reports [stage_env REPORT_DIR]
set_routing_layers -signal [stage_env SIGNAL_LAYERS] -clock [stage_env CLOCK_LAYERS]
set cut_layer [[ord::get_db_tech] findLayer V1]
set spacing [expr {round([stage_env CUT_CORNER_SPACING] * [$block getDbUnitsPerMicron])}]

# V1 cuts of each master, in the master's own frame
proc master_cuts {master} {
  global cut_layer
  set cuts {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $cut_layer} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $cut_layer} {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $cuts
}

# Cell cuts on the die, binned by micron
proc cell_cuts {} {
  global block
  set by_master {}
  set bins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $by_master $name]} {
      dict set by_master $name [master_cuts $master]
    }
    set cuts [dict get $by_master $name]
    if {![llength $cuts]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach cut $cuts {
      lassign $cut left bottom right top
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
      } elseif {$orient ni {R0 MX}} {
        error "[$inst getName] stands in $orient"
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
      }
      set rect [list [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]]
      dict lappend bins "[expr {[lindex $rect 0] / 1000}],[expr {[lindex $rect 1] / 1000}]" $rect
    }
  }
  return $bins
}

# Router V1 cuts whose corner lies nearer than the spacing to a cell cut's corner
proc close_vias {bins} {
  global block cut_layer spacing
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set boxes [[$decoder getTechVia] getBoxes]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set boxes [[$decoder getVia] getBoxes]
      } else {
        continue
      }
      lassign [$decoder getPoint] x y
      foreach box $boxes {
        if {[$box getTechLayer] ne $cut_layer} {
          continue
        }
        set via [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        set bin_x [expr {[lindex $via 0] / 1000}]
        set bin_y [expr {[lindex $via 1] / 1000}]
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
            if {![dict exists $bins $key]} {
              continue
            }
            foreach cut [dict get $bins $key] {
              set gap_x [expr {max([lindex $cut 0] - [lindex $via 2], [lindex $via 0] - [lindex $cut 2])}]
              set gap_y [expr {max([lindex $cut 1] - [lindex $via 3], [lindex $via 1] - [lindex $cut 3])}]
              if {$gap_x > 0 && $gap_y > 0 && $gap_x * $gap_x + $gap_y * $gap_y < $spacing * $spacing} {
                lappend found [list $net $via $cut]
              }
            }
          }
        }
      }
    }
  }
  return $found
}

file delete $reports/cut_spacing_route_drc.rpt
set bins [cell_cuts]
set summary {}
set blockages {}
set rounds [expr {[info exists ::env(CUT_SPACING_ROUNDS)] ? $::env(CUT_SPACING_ROUNDS) : 3}]
for {set round 1} {1} {incr round} {
  set found [close_vias $bins]
  lappend summary "round $round: [llength $found] router V1 cuts closer than $spacing nm corner to corner to a cell cut"
  foreach item $found {
    lassign $item net via cut
    puts "cut spacing: net [$net getName] via cut {$via} beside cell cut {$cut}"
  }
  if {![llength $found] || $round > $rounds} {
    break
  }

  # Blockage over each close cut, and its net routed again
  global_route -start_incremental
  set nets {}
  foreach item $found {
    lassign $item net via
    lappend blockages [odb::dbObstruction_create $block $cut_layer {*}$via]
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion
  set end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? [list -droute_end_iter $::env(ROUTE_END_ITERATION)] : {}}]
  detailed_route {*}$end_iteration -output_drc $reports/cut_spacing_route_drc.rpt -save_guide_updates -verbose 1
}

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set markers 0
if {[file exists $reports/cut_spacing_route_drc.rpt]} {
  set file [open $reports/cut_spacing_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
lappend summary "router markers left: $markers"
set file [open $reports/cut_spacing_summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

if {[llength $found]} {
  error "[llength $found] router V1 cuts still stand too close to a cell cut"
}
if {$markers} {
  error "the router left $markers markers"
}
write_db [stage_env OUTPUT_DB]
