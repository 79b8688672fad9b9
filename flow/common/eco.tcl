# Timing and slew repair on the routed database, then the router on the nets that changed

source [file join [file dirname [info script]] load.tcl]

set reports [stage_env REPORT_DIR]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal [stage_env SIGNAL_LAYERS] -clock [stage_env CLOCK_LAYERS]

proc timing_line {label} {
  return [format "%-8s setup SS %8.1f ps  TNS %10.1f ps  hold FF %8.1f ps  hold SS %8.1f ps" $label \
    [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS] \
    [sta::worst_slack -min -corner FF] [sta::worst_slack -min -corner SS]]
}

# Parasitics of the routed wires, extracted in a session of their own (extract.tcl): after an
# extraction in this session the detailed router read the kept wires wrongly, with over a million
# markers in its first round
foreach corner $corners {
  read_spef -corner $corner [require_file [stage_env INPUT_SPEF]]
}
set summary [list [timing_line before]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.txt

# Cells and the pins of each net as they stand, with the cells locked so that legalisation moves only
# new and resized cells
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set kept {}
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set kept_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set kept_pins [$net getName] [net_pins $net]
  }
}

# Drivers of nets over the slew limit on the extracted wires are sized up first, within their own family
# and Vt. The repair below reads global-route estimates, under which a scan flop's 56 um net of
# slice-route-16 passed and came out at 346 ps once extracted.
proc slew_violations {limit} {
  set_max_transition $limit [current_design]
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc stronger_master {master} {
  if {![regexp {^(.*?)x[0-9p]+f?(_ASAP7_75t_.*)$} $master -> family vt]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  foreach cell [get_lib_cells -quiet */${family}x*$vt] {
    set name [get_name $cell]
    set cell_area [get_property $cell area]
    if {$cell_area <= $area || ($best ne "" && $cell_area >= $best_area)} {
      continue
    }
    set allowed 1
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $name]} {
        set allowed 0
      }
    }
    if {$allowed} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

# Clock gates swapped to a stronger master (ECO_CLOCK_GATE_MASTER)
# Each gate of the slice drives up to 32 registers with no buffer below it, and at TT their clock pins
# reached 80 ps against the 60 ps limit for clock pins (1,961 of 9,144 pins, slice-route-17). ICGx8DC
# gave 55.9 ps on the same wires. The function and the pins do not change.
set swapped_gates 0
if {[info exists ::env(ECO_CLOCK_GATE_MASTER)]} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $master ne $::env(ECO_CLOCK_GATE_MASTER)} {
      if {![replace_cell [$inst getName] $::env(ECO_CLOCK_GATE_MASTER)]} {
        error "clock gate [$inst getName] cannot take $::env(ECO_CLOCK_GATE_MASTER)"
      }
      incr swapped_gates
    }
  }
}
lappend summary "clock gates swapped to a stronger master: $swapped_gates"

# Cells under a power strap (ECO_STRAP_CELLS, name patterns)
# The SRAM clock buffers stand at the row ends beside their macros, 3.5 um from the first M5 strap
# outside the macro's halo, and the rails between gave them the slice's largest static drop, 0.52%
# against its 0.5% share (slice-route-17). Each is moved under the nearest M5 strap of VDD.
set strap_moves 0
if {[info exists ::env(ECO_STRAP_CELLS)]} {
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {![llength $straps]} {
    error "no M5 straps of VDD"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set listed 0
    foreach pattern $::env(ECO_STRAP_CELLS) {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set half [expr {[$box getDX] / 2}]

    # Only a strap over the cell's own row feeds its rail
    set row_box ""
    foreach row [$block getRows] {
      set candidate [$row getBBox]
      if {[$candidate yMin] == [$box yMin] && [$candidate xMin] <= $center && $center <= [$candidate xMax]} {
        set row_box $candidate
      }
    }
    if {$row_box eq ""} {
      error "no row under $name"
    }
    set nearest ""
    foreach strap $straps {
      if {$strap - $half < [$row_box xMin] || $strap + $half > [$row_box xMax]} {
        continue
      }
      if {$nearest eq "" || abs($strap - $center) < abs($nearest - $center)} {
        set nearest $strap
      }
    }
    if {$nearest ne "" && abs($nearest - $center) > 500} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$box xMin] + $nearest - $center}] [$box yMin]
      puts "eco: $name moved under the power strap at [expr {$nearest / 1000.0}] um"
      incr strap_moves
    }
  }
}
lappend summary "cells moved under a power strap: $strap_moves"

set slew_limit [expr {[rsz::default_max_slew] * 1e12}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set sized {}
for {set round 1} {$round <= 4} {incr round} {
  set drivers {}
  foreach pin [slew_violations [expr {$slew_limit * (1 - $slew_margin / 100.0)}]] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {[$net_iterm isOutputSignal]} {
        dict set drivers [[$net_iterm getInst] getName] [$net_iterm getInst]
      }
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master ne "" && [replace_cell $name $master]} {
      dict lappend sized $name $master
      incr resized
    }
  }
  if {$resized == 0} {
    break
  }
}
set_max_transition $slew_limit [current_design]
dict for {name masters} $sized {
  puts "eco: $name sized to [lindex $masters end] for slew on the extracted wires"
}
lappend summary "drivers sized for slew on the extracted wires: [dict size $sized]"

global_route -start_incremental

# Slew and capacitance first, then setup, then hold with the delay cells free
# The repair reads global-route estimates, which put two routed nets of slice-route-16 under the 320 ps
# limit that the extracted wires broke by 25 ps, so a level may give it a margin (ECO_SLEW_MARGIN, %)
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
} else {
  repair_design
}
# The routed wires of repaired nets come out slower than the estimates that the repair works on, so the
# stage can take a larger margin of its own (ECO_SETUP_MARGIN)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : [stage_env SETUP_MARGIN]}]
# A level may keep cells of some masters as they are during setup repair (ECO_KEEP_MASTERS): in
# top-route-8 the setup repair downsized a hold delay cell, whose rerouted net then reached 372 ps of
# slew against the 320 ps limit
set kept_cells {}
if {[info exists ::env(ECO_KEEP_MASTERS)]} {
  foreach pattern $::env(ECO_KEEP_MASTERS) {
    lappend kept_cells {*}[get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *]
  }
  if {[llength $kept_cells]} {
    set_dont_touch $kept_cells
  }
  puts "cells kept through setup repair: [llength $kept_cells]"
}
# A level may also leave out the moves that join or split nets (ECO_SETUP_SIZING_ONLY=1). On
# top-route-12 the removal of a placement buffer stopped the repair with RSZ-0074, because the
# incremental router opened on the routed database held a route for one part of the joined net only.
set sizing_only {}
if {[info exists ::env(ECO_SETUP_SIZING_ONLY)] && $::env(ECO_SETUP_SIZING_ONLY)} {
  set sizing_only {-skip_buffer_removal -skip_gate_cloning}
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering {*}$sizing_only
if {[llength $kept_cells]} {
  unset_dont_touch $kept_cells
}
if {[info exists ::env(HOLD_CELLS)]} {
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -hold_margin [stage_env HOLD_MARGIN]

# Resized cells are freed, because they keep the lock of the cell they replace and would be left
# overlapping their neighbours
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name] && [lindex [dict get $kept $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
# A buffer that drives one macro pin alone, on a net at a marker beside that macro, is moved in front of
# the pin. Placed on the far side of a macro column, such a buffer left its net to find a way round the
# column beside the macro's obstruction, which the router of slice-route-17 did not settle in 40 rounds.
proc marker_pairs {path} {
  global block
  set pairs {}
  set file [open [require_file $path]]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    set macro ""
    set net ""
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[string match inst:* $source]} {
        set inst [$block findInst [string range $source 5 end]]
        if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
          set macro $inst
        }
      } elseif {[string match net:* $source]} {
        set net [$block findNet [string range $source 4 end]]
      }
    }
    if {$macro ne "" && $net ne "" && $net ne "NULL"} {
      lappend pairs [list $macro $net]
    }
  }
  close $file
  return $pairs
}

set moved_buffers 0
if {[info exists ::env(ECO_MARKERS)]} {
  foreach pair [marker_pairs $::env(ECO_MARKERS)] {
    lassign $pair macro net
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
      continue
    }
    set driver ""
    set macro_pin ""
    foreach iterm $iterms {
      if {[[$iterm getInst] getMaster] eq [$macro getMaster] || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set macro_pin $iterm
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $macro_pin eq "" || ![[$driver getMaster] isCoreAutoPlaceable]
        || [llength [[$driver getMaster] getMTerms]] > 4} {
      continue
    }
    set pin_macro [[$macro_pin getInst] getBBox]
    lassign [$macro_pin getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }
    if {$pin_x > ([$pin_macro xMin] + [$pin_macro xMax]) / 2} {
      set x [expr {[$pin_macro xMax] + 1000}]
    } else {
      set x [expr {[$pin_macro xMin] - 1000 - [[$driver getMaster] getWidth]}]
    }
    $driver setPlacementStatus PLACED
    $driver setLocation $x $pin_y
    puts "eco: [$driver getName] moved in front of [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
    incr moved_buffers
  }
}
lappend summary "buffers moved in front of their macro pins: $moved_buffers"

detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on new, resized or moved cells, and nets that gained or lost a pin (a clone takes loads from its
# original's net, whose cell stays as it was), are routed again
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name] && [dict get $kept $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  if {![dict exists $kept_pins [$net getName]] || [dict get $kept_pins [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] $net
  }
}

# So are the signal nets at the last detailed route's markers. The report writes names as the database
# holds them, with escaped brackets where the netlist has them.
set marked 0
if {[info exists ::env(ECO_MARKERS)]} {
  set file [open [require_file $::env(ECO_MARKERS)]]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {![string match net:* $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        error "marker net [string range $source 4 end] is not in the design"
      }
      if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr marked
      }
    }
  }
  close $file
}

# A net loses its wires, and has a pin taken off and put back so that the incremental global route,
# which takes only nets that changed while it was open, gives it guides
proc reroute_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
dict for {name net} $touched {
  reroute_net $net
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

puts "eco: $changed_cells cells new, resized or moved; [dict size $touched] nets routed again, $marked of them at markers"

# The router keeps the wires of the other nets, and may move them where it needs room, inside their
# guides. It can stop on a pin of a kept net that has no access point left (DRT-1231). That net then
# loses its wires too and the router starts again. Its old guides serve, because a second incremental
# global route moved the guides of thousands of nets around its congestion, and the router then routed
# most of the block again (32,631 markers in its first round).
set rounds {}
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set rounds [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
proc eco_detailed_route {} {
  global rounds reports
  detailed_route {*}$rounds \
    -output_drc $reports/eco_route_drc.rpt \
    -drc_report_iter_step 5 \
    -save_guide_updates \
    -verbose 1
}
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable route_log eco_detailed_route} message]
  if {!$failed} {
    break
  }
  if {$attempt >= 6 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
    error "eco route: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ ""} $pin]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco route: no net on pin $pin"
  }
  set net [$iterm getNet]
  puts "eco: pin $pin has no access point, net [$net getName] is routed again inside its guides"
  dict set touched [$net getName] $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
check_placement -verbose
global_connect
write_db [stage_env OUTPUT_DB]

# Timing of the repaired database on its own extracted wires
set spef [file rootname [stage_env OUTPUT_DB]].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [stage_env RCX_RULES]
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
lappend summary [timing_line after]
set file [open $reports/eco_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
lappend summary "cells changed $changed_cells, nets routed again [dict size $touched], router markers left $markers"
set file [open $reports/eco_summary.txt w]
puts $file [join $summary \n]
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
