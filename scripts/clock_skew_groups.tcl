# Clock arrival at every slice sink at SS, grouped by branch, unit, location and tree depth
# make slice-tcl SCRIPT=scripts/clock_skew_groups.tcl DB=..., and SPEF=... in the environment for
# extracted parasitics

set ::env(CORNERS) SS
source [file join [file dirname [info script]] .. flow common load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_um [expr {[info exists ::env(BIN_UM)] ? $::env(BIN_UM) : 40}]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extracted parasitics when given, else the estimate of the stage that wrote the database
if {[info exists ::env(SPEF)]} {
  read_spef [require_file $::env(SPEF)]
  set source "extracted ([file tail $::env(SPEF)])"
} else {
  set_wire_rc -clock -layer [stage_env CLOCK_RC_LAYER]
  if {[grt::have_routes]} {
    if {[info exists ::env(LAYER_RC)]} {
      foreach {layer resistance capacitance} $::env(LAYER_RC) {
        set_layer_rc -corner SS -layer $layer -resistance $resistance -capacitance $capacitance
      }
    }
    estimate_parasitics -global_routing
    set source "global route estimate"
  } else {
    estimate_parasitics -placement
    set source "placement estimate"
  }
}

# Insertion is the tree's own delay, so the OCV derates come off
unset_timing_derate

# Buffers and clock gates between the clock port and a net, memoised per net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_chain {net} {
  set name [$net getName]
  if {[info exists ::chains($name)]} {
    return $::chains($name)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set ::chains($name) {}
    return {}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set input $iterm
    }
  }
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  }
  set chain {}
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set chain [net_chain [$input getNet]]
  }
  lappend chain [list [$inst getName] $master]
  set ::chains($name) $chain
  return $chain
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)[/.]} $name -> unit]} {
    return $unit
  }
  return top
}

# Sinks: flops, SRAM clock pins and clock gates
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "flop"}]
  lappend sinks [list $iterm $kind]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend sinks [list [$inst findITerm CLK] gate]
  }
}

# Arrival at each sink and at the input of the cell that drives its net
proc arrival {pin_name} {
  return [expr {[get_property [get_pins $pin_name] arrival_max_rise] * 1.0}]
}

set records {}
foreach sink $sinks {
  lassign $sink iterm kind
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    puts "no clock net at $name"
    continue
  }
  set chain [net_chain $net]
  set buffers 0
  set gates 0
  foreach link $chain {
    if {[string match ICG* [lindex $link 1]]} {
      incr gates
    } else {
      incr buffers
    }
  }
  set time [arrival $name]
  set leaf_in 0.0
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set leaf_inst [$driver getInst]
    set input_pin [expr {[string match ICG* [[$leaf_inst getMaster] getName]] ? "CLK" : "A"}]
    set leaf_in [arrival "[$leaf_inst getName]/$input_pin"]
  }
  lassign [[$iterm getInst] getLocation] x y
  set branch [expr {$kind eq "gate" ? "gate" : ($gates > 0 ? "gated" : "free")}]
  if {$kind eq "sram"} {
    set branch sram
  }
  lappend records [dict create name $name kind $kind branch $branch unit [unit_of $name] \
    bin "[expr {int($x / $dbu / $bin_um) * $bin_um}],[expr {int($y / $dbu / $bin_um) * $bin_um}]" \
    depth "${buffers}b${gates}g" time $time leaf [$net getName] leaf_in $leaf_in]
}

proc summary {title key records} {
  puts ""
  puts [format "%-34s %6s %8s %8s %8s %8s %9s" $title sinks min_ps mean_ps max_ps spread leaf_in]
  set groups {}
  foreach record $records {
    dict lappend groups [dict get $record $key] $record
  }
  foreach group [lsort [dict keys $groups]] {
    set times {}
    set leaf_times {}
    foreach record [dict get $groups $group] {
      lappend times [dict get $record time]
      lappend leaf_times [dict get $record leaf_in]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]
    puts [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $group [llength $times] $low $mean $high \
      [expr {$high - $low}] $leaf_mean]
  }
}

# Skew counts flop and SRAM clock pins only, as the flat clock check does
set timed {}
set gate_records {}
foreach record $records {
  if {[dict get $record kind] eq "gate"} {
    lappend gate_records $record
  } else {
    lappend timed $record
  }
}

puts "clock clk at SS, $source, OCV derates off"
puts "leaf_in is the mean arrival at the input of the cell that drives each sink's net"
summary "branch" branch $records
summary "unit (flops and SRAMs)" unit $timed
summary "depth (buffers b, gates g)" depth $timed
summary "location (${bin_um} um bins, x,y)" bin $timed

set mixed {}
foreach record $timed {
  lappend mixed [dict replace $record unit "[dict get $record branch] [dict get $record unit]"]
}
foreach record $gate_records {
  lappend mixed [dict replace $record unit "gate [dict get $record unit]"]
}
summary "branch and unit" unit $mixed

# Leaf nets at both ends
set leaves {}
foreach record $timed {
  dict lappend leaves [dict get $record leaf] $record
}
set leaf_rows {}
foreach {leaf members} $leaves {
  set times {}
  foreach record $members {
    lappend times [dict get $record time]
  }
  set net [$block findNet $leaf]
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $dbu}]
  set driver [[net_driver $net] getInst]
  lappend leaf_rows [list $leaf [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] \
    [llength $members] [[$driver getMaster] getName] $span [dict get [lindex $members 0] leaf_in] \
    [dict get [lindex $members 0] depth]]
}
proc leaf_table {title rows} {
  puts ""
  puts $title
  puts [format "  %8s %8s %8s %5s %7s %-6s %-22s %s" min_ps max_ps leaf_in sinks hpwl_um depth driver net]
  foreach row $rows {
    lassign $row leaf high low count master span leaf_in depth
    puts [format "  %8.1f %8.1f %8.1f %5d %7.1f %-6s %-22s %s" $low $high $leaf_in $count $span $depth \
      $master $leaf]
  }
}
set sorted [lsort -real -index 1 $leaf_rows]
leaf_table "latest leaf nets" [lrange [lreverse $sorted] 0 11]
leaf_table "earliest leaf nets" [lrange [lsort -real -index 2 $leaf_rows] 0 11]

# Totals
set times {}
foreach record $timed {
  lappend times [dict get $record time]
}
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set gate_times {}
foreach record $gate_records {
  lappend gate_times [dict get $record time]
}
set buffer_count 0
set buffer_area 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
    incr buffer_count
    set buffer_area [expr {$buffer_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# The port's arrival is the delay of the SDC's driving cell, which the top's tree replaces
set port_net [[$block findBTerm clk] getNet]
set port_arrival {}
foreach iterm [$port_net getITerms] {
  lappend port_arrival [arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set port_arrival [tcl::mathfunc::min {*}$port_arrival]

puts ""
puts [format "flops and SRAM pins   %d sinks, insertion %.1f .. %.1f ps, skew %.1f ps" [llength $times] \
  $low $high [expr {$high - $low}]]
puts [format "from the slice pin    %.1f .. %.1f ps (pin at %.1f ps)" [expr {$low - $port_arrival}] \
  [expr {$high - $port_arrival}] $port_arrival]
if {[llength $gate_times]} {
  puts [format "clock gate CLK pins   %d, %.1f .. %.1f ps" [llength $gate_times] \
    [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times]]
}
puts [format "clock tree buffers    %d, %.1f um2" $buffer_count $buffer_area]
