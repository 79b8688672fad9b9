# Core clock arrivals at the top after the tree, with the slices' internal latency from their model
# openroad -exit flow/top/clock_report.tcl, with the top's stage settings and INPUT_DB

source [file join [file dirname [info script]] .. common load.tcl]
source /opt/signoff/sdc.tcl

set corner [stage_env BALANCE_CORNER]
set_wire_rc -clock -layer [stage_env CLOCK_RC_LAYER]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising clock-tree-path arcs of the slice model; the slices' registers take the rising edge
set model [open [stage_env SLICE_TIMING_MODEL]]
set text [read $model]
close $model
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);}]
  if {![regexp $pattern $text -> inside($kind)]} {
    error "no ${kind}_clock_tree_path arc in [stage_env SLICE_TIMING_MODEL]"
  }
}
set inside(mid) [expr {($inside(min) + $inside(max)) / 2.0}]

# Arrivals in ps, midway between early and late, so the OCV derates cancel
set slice_pins {}
set groups {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set time [expr {[dict get $corners $corner] * 1e12}]
  set name [sta::get_full_name $pin]
  if {[[[$pin instance] cell] name] eq "l2p_slice"} {
    dict set slice_pins [lindex [split $name /] 0] $time
  } else {
    set group [lindex [split $name .] 0]
    if {$group eq $name} {
      set group top
    }
    dict lappend groups $group $time
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set pin_times [dict values $slice_pins]
set pin_mean [mean $pin_times]
set target [expr {$pin_mean + $inside(mid)}]

puts [format "clk at %s, estimated parasitics; slice model %.1f to %.1f ps inside, target %.1f ps" \
  $corner $inside(min) $inside(max) $target]
puts ""
puts [format "%-16s %8s %8s %8s" "slice pin" arrival "pin+min" "pin+max"]
foreach slice [lsort [dict keys $slice_pins]] {
  set time [dict get $slice_pins $slice]
  puts [format "%-16s %8.1f %8.1f %8.1f" $slice $time [expr {$time + $inside(min)}] [expr {$time + $inside(max)}]]
}
puts [format "%-16s %8.1f to %.1f, spread %.1f" "pins" [tcl::mathfunc::min {*}$pin_times] \
  [tcl::mathfunc::max {*}$pin_times] [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]]
puts ""

puts [format "%-16s %8s %8s %8s %8s %8s %8s" "spine group" registers min mean max spread "mean-T"]
set spine_times {}
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-16s %8d %8.1f %8.1f %8.1f %8.1f %+8.1f" $group [llength $times] $low [mean $times] $high \
    [expr {$high - $low}] [expr {[mean $times] - $target}]]
  lappend spine_times {*}$times
}
set spine_low [tcl::mathfunc::min {*}$spine_times]
set spine_high [tcl::mathfunc::max {*}$spine_times]
puts [format "%-16s %8d %8.1f %8.1f %8.1f %8.1f %+8.1f" spine [llength $spine_times] $spine_low [mean $spine_times] \
  $spine_high [expr {$spine_high - $spine_low}] [expr {[mean $spine_times] - $target}]]
puts ""

# Flat estimate: each slice's registers between its pin plus the model's arcs, and again with the
# slice's own spread cut to 50 ps about the middle of the arcs
foreach {label low_inside high_inside} [list "model arcs" $inside(min) $inside(max) \
    "slice at 50 ps" [expr {$inside(mid) - 25}] [expr {$inside(mid) + 25}]] {
  set low $spine_low
  set high $spine_high
  foreach time $pin_times {
    set low [expr {min($low, $time + $low_inside)}]
    set high [expr {max($high, $time + $high_inside)}]
  }
  puts [format "flat, %-14s %.1f to %.1f ps, skew %.1f ps, insertion at most %.1f ps" $label $low $high \
    [expr {$high - $low}] $high]
}

# Buffers on clock nets, by the name of the step that added them
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
      || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  dict incr buffers [regsub {_(u_|[0-9]).*$} [$inst getName] {}]
}
puts ""
puts "clock buffers: [join [lmap {name count} [lsort -stride 2 $buffers] {list $name $count}] {, }]"
