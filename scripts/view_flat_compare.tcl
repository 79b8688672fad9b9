# Slack at every slice pin, top over the slice views against flat timing; ends VIEW_FLAT_COMPARE PASS or FAIL
# sta -no_init -exit scripts/view_flat_compare.tcl, with the inputs of flat_timing.tcl and VIEW_SLICE_LIB

set script [file normalize [info script]]
set root [file normalize [file join [file dirname $script] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path what} {
  if {![file readable $path]} {
    error "$what not found: $path"
  }
  return $path
}

proc view_lib {corner} {
  set path [setting VIEW_SLICE_LIB $::root/build/slice/abstract/l2p_slice_{corner}.lib]
  return [string map [list \{corner\} [string tolower $corner]] $path]
}

set out [file normalize [setting VIEW_COMPARE_OUT $root/build/checks/view_flat_compare]]
set mode [setting VIEW_COMPARE_MODE func]
set slice_instances [setting FLAT_SLICE_INSTANCES "u_slice0 u_slice1 u_slice2 u_slice3"]

# One session per level (view or flat) and corner
if {[info exists env(VIEW_COMPARE_SESSION)]} {
  lassign [split $env(VIEW_COMPARE_SESSION) /] level corner

  if {$level eq "flat"} {
    source [file join [file dirname $script] flat_design.tcl]
  } else {
    set top_signoff [setting TOP_SIGNOFF $root/build/signoff/mehsana_l2p]
    set top_netlist [require_file [setting FLAT_TOP_NETLIST $top_signoff/layout/final.v] "top netlist"]
    set top_spef [setting FLAT_TOP_SPEF $top_signoff/parasitics/{corner}.spef]
    set top_spef [require_file [string map [list \{corner\} $corner] $top_spef] "top SPEF"]
    set view_lib [require_file [view_lib $corner] "slice view"]
    set sdc [require_file [setting FLAT_SDC_[string toupper $mode] $root/constraints/mehsana_l2p_$mode.sdc] "$mode SDC"]

    # Cell libraries of the flavours in the top netlist, as flat_design.tcl reads them
    set stream [open $top_netlist]
    set text [read $stream]
    close $stream
    set flavours {}
    foreach {match tag} [regexp -all -inline {_ASAP7_75t_(SL|L|R|SRAM)\M} $text] {
      dict set flavours $tag 1
    }
    suppress_msg 1212
    set library_dir [setting FLAT_LIBRARY_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
    set vt_names {L LVT R RVT SL SLVT SRAM SRAM}
    foreach tag [dict keys $flavours] {
      set vt [dict get $vt_names $tag]
      foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                         OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                         SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty [require_file $library_dir/asap7sc7p5t_$file "Liberty"]
      }
    }
    read_liberty [require_file [setting FLAT_PLL_LIB $root/views/clk_pll_[string tolower $corner].lib] "PLL Liberty"]
    read_liberty $view_lib

    read_verilog $top_netlist
    link_design [setting FLAT_TOP_MODULE mehsana_l2p]
    foreach instance $slice_instances {
      set cell [get_cells -quiet $instance]
      if {$cell eq "" || [get_property $cell is_hierarchical]} {
        error "$instance is not a slice view in $top_netlist"
      }
    }
    read_spef $top_spef

    set ::clock_tree_built 1
    set working_dir [pwd]
    cd $root
    read_sdc $sdc
    cd $working_dir
  }

  # The top's port budgets count from the register nearest the mean clock arrival, and flat timing
  # counts the slices' registers into that mean, which moves the reference by 40 ps at SS. Paths from
  # and to the top's ports are therefore left out in both sessions.
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]

  # Slack is read from the timing graph, whose required times carry the reconvergence credit of the
  # worst path into each endpoint, which a path through a slice pin need not share (53 ps at a slice
  # output at SS). Every path through a slice pin leaves its capture clock in the top's tree, where
  # the credit is the same flat and with views, so we compare without it.
  sta::set_crpr_enabled 0

  # A slice pin's slack is that of the worst path through it. Flat, the pin is hierarchical and has no
  # vertex, so we take the worst of the leaf pins that it feeds: inside the slice for an input, outside
  # for an output. The timer reads an unconstrained pin as INF or as an infinite number, and we return
  # an empty slack for it.
  proc slack_through {pin instance side} {
    if {![get_property $pin is_hierarchical]} {
      set slack [get_property $pin slack_$side]
      if {$slack eq "INF" || abs($slack) > 1e20} {
        return ""
      }
      return $slack
    }
    set net [$pin net]
    set input [expr {[get_property $pin direction] eq "input"}]
    set worst ""
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set leaf [$pins next]
      if {[get_property $leaf is_hierarchical]} continue
      set inside [string match $instance/* [get_full_name $leaf]]
      if {[$leaf is_top_level_port]} {
        set load [expr {[get_property $leaf direction] eq "output"}]
      } else {
        set load [expr {[get_property $leaf direction] eq "input"}]
      }
      if {!$load || $inside != $input} continue
      set slack [get_property $leaf slack_$side]
      if {$slack ne "INF" && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    $pins finish
    return $worst
  }

  set table [open $out/$level.$corner.pins w]
  foreach instance $slice_instances {
    foreach pin [get_pins $instance/*] {
      set direction [get_property $pin direction]
      if {$direction ni {input output}} continue
      set port [string range [get_full_name $pin] [string length $instance/] end]
      # The view's supply pins and any pin that the top leaves open
      if {[$pin net] eq "NULL"} {
        puts $table "open $instance $port"
        continue
      }
      # Clock pins are marked in the view, whose clock port is a leaf pin
      set clock [expr {![get_property $pin is_hierarchical] && [get_property $pin is_clock]}]
      set setup [slack_through $pin $instance max]
      set hold [slack_through $pin $instance min]
      set row [list pin $instance $port $direction $clock]
      foreach slack [list $setup $hold] {
        if {$slack eq ""} {
          lappend row INF
        } else {
          lappend row [format %.3f $slack]
        }
      }
      puts $table [join $row]
    }
  }
  puts $table "done"
  close $table
  exit 0
}

# Driver: a view and a flat session may run side by side, but never two of one level, because a flat
# session holds several GB
set tool [info nameofexecutable]
set checks [setting VIEW_COMPARE_CHECKS "SS/setup FF/hold"]
set limit [setting VIEW_COMPARE_LIMIT 0]
set threads [setting VIEW_COMPARE_THREADS 2]
set sessions {}
foreach check $checks {
  lassign [split $check /] corner kind
  if {$kind ni {setup hold}} {
    puts "view_flat_compare: '$check' is no corner/setup or corner/hold"
    puts "VIEW_FLAT_COMPARE FAIL"
    exit 1
  }
  if {![file readable [view_lib $corner]]} {
    puts "view_flat_compare: slice view not found: [view_lib $corner]"
    puts "VIEW_FLAT_COMPARE FAIL"
    exit 1
  }
  foreach level {view flat} {
    if {"$level/$corner" ni $sessions} {
      lappend sessions $level/$corner
    }
  }
}
file mkdir $out

set running {}
set pending $sessions
while {[llength $pending] || [llength $running]} {
  set waiting {}
  foreach session $pending {
    set level [lindex [split $session /] 0]
    if {$level in [lmap entry $running {lindex $entry 1}]} {
      lappend waiting $session
      continue
    }
    set name [string map {/ .} $session]
    file delete $out/$name.pins
    set env(VIEW_COMPARE_SESSION) $session
    set channel [open "|[list $tool -no_init -no_splash -threads $threads -exit $script >& $out/$name.log]" w]
    unset env(VIEW_COMPARE_SESSION)
    lappend running [list $session $level $channel [clock seconds]]
  }
  set pending $waiting
  set running [lassign $running oldest]
  lassign $oldest session level channel started
  if {[catch {close $channel} message]} {
    puts "view_flat_compare: session $session ended with an error: [lindex [split $message \n] 0]"
  }
  puts "session $session: [expr {[clock seconds] - $started}] s"
}

# Read one session's table: {instance/port {direction clock setup hold}}
proc read_table {name} {
  global out
  set path $out/$name.pins
  if {![file readable $path]} {
    set reason "no table"
    if {[file readable $out/$name.log]} {
      set stream [open $out/$name.log]
      set lines [split [string trim [read $stream]] \n]
      close $stream
      set errors [lsearch -all -inline -regexp $lines {^Error}]
      set reason [expr {[llength $errors] ? [lindex $errors end] : [lindex $lines end]}]
    }
    error "$name could not run: $reason"
  }
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {[lindex $lines end] ne "done"} {
    error "$name table is incomplete"
  }
  set number {(-?[\d.]+|INF)}
  set rows {}
  foreach line [lrange $lines 0 end-1] {
    if {[regexp {^open \S+ \S+$} $line]} continue
    if {![regexp "^pin (\\S+) (\\S+) (input|output) (\[01\]) $number $number\$" $line -> instance port direction clock setup hold]} {
      error "$name table has an unparsed line: $line"
    }
    dict set rows $instance/$port [list $direction $clock $setup $hold]
  }
  if {![dict size $rows]} {
    error "$name table lists no slice pin"
  }
  return $rows
}

proc port_group {port} {
  if {[regexp {^(upd|dlt|fill|wb|cfg|sts|scan)_} $port -> prefix]} {
    return ${prefix}_
  }
  return other
}

# Per group: timed pins, worst view and flat slack, largest and smallest difference with its pin
proc add_to {summary key pin view flat difference} {
  upvar $summary table
  if {![dict exists $table $key]} {
    dict set table $key [list 0 $view $flat $difference $pin $difference]
  }
  lassign [dict get $table $key] count view_worst flat_worst largest at smallest
  incr count
  set view_worst [expr {min($view_worst, $view)}]
  set flat_worst [expr {min($flat_worst, $flat)}]
  if {$difference > $largest} {
    set largest $difference
    set at $pin
  }
  set smallest [expr {min($smallest, $difference)}]
  dict set table $key [list $count $view_worst $flat_worst $largest $at $smallest]
}

proc print_summary {title summary} {
  puts [format "  %-9s %6s %10s %10s %9s %9s  %s" $title pins view_worst flat_worst smallest largest "largest at"]
  dict for {key entry} $summary {
    lassign $entry count view_worst flat_worst largest at smallest
    puts [format "  %-9s %6d %10.1f %10.1f %9.1f %9.1f  %s" $key $count $view_worst $flat_worst $smallest $largest $at]
  }
}

set failures {}
foreach check $checks {
  lassign [split $check /] corner kind
  if {[catch {
    set view [read_table view.$corner]
    set flat [read_table flat.$corner]
  } message]} {
    puts "view_flat_compare: $message"
    lappend failures $message
    continue
  }
  set column [expr {$kind eq "setup" ? 2 : 3}]

  set missing {}
  foreach pin [dict keys $view] {
    if {![dict exists $flat $pin]} {
      lappend missing $pin
    }
  }
  foreach pin [dict keys $flat] {
    if {![dict exists $view $pin]} {
      lappend missing $pin
    }
  }
  if {[llength $missing]} {
    lappend failures "$check: [llength $missing] pins are in only one of the two tables, such as [lrange $missing 0 2]"
  }

  set groups {}
  set slices {}
  set directions {}
  set rows {}
  set untimed 0
  set clocks 0
  set view_only 0
  set flat_only {}
  dict for {pin entry} $view {
    if {![dict exists $flat $pin]} continue
    set direction [lindex $entry 0]
    set view_slack [lindex $entry $column]
    set flat_slack [lindex [dict get $flat $pin] $column]
    if {[lindex $entry 1] || [lindex [dict get $flat $pin] 1]} {
      incr clocks
      continue
    }
    if {$view_slack eq "INF" && $flat_slack eq "INF"} {
      incr untimed
      continue
    }
    if {$flat_slack eq "INF"} {
      incr view_only
      continue
    }
    if {$view_slack eq "INF"} {
      lappend flat_only $pin
      continue
    }
    set difference [expr {$view_slack - $flat_slack}]
    lassign [split $pin /] instance port
    add_to groups [port_group $port] $pin $view_slack $flat_slack $difference
    add_to slices $instance $pin $view_slack $flat_slack $difference
    add_to directions $direction $pin $view_slack $flat_slack $difference
    lappend rows [list $pin $direction $view_slack $flat_slack $difference]
  }
  if {![llength $rows]} {
    lappend failures "$check: no slice pin is timed in both tables"
    continue
  }
  set rows [lsort -real -decreasing -index 4 $rows]

  set stream [open $out/$corner.$kind.tsv w]
  puts $stream "pin\tdirection\tview_ps\tflat_ps\tview_minus_flat_ps"
  foreach row $rows {
    lassign $row pin direction view_slack flat_slack difference
    puts $stream [format "%s\t%s\t%.1f\t%.1f\t%.1f" $pin $direction $view_slack $flat_slack $difference]
  }
  close $stream

  puts "$check: view minus flat slack without CRPR at [llength $rows] slice pins, ps (positive: the view is more optimistic)"
  print_summary group $groups
  print_summary slice $slices
  print_summary direction $directions
  puts "  pins untimed in both: $untimed, clock pins: $clocks, timed in the view only: $view_only"
  puts "  most optimistic pins:"
  foreach row [lrange $rows 0 4] {
    lassign $row pin direction view_slack flat_slack difference
    puts [format "    %-36s %-6s view %8.1f  flat %8.1f  %+7.1f" $pin $direction $view_slack $flat_slack $difference]
  }

  # Differences are judged at the reports' 0.1 ps
  lassign [lindex $rows 0] pin direction view_slack flat_slack largest
  set largest [expr {round($largest * 10) / 10.0}]
  puts [format "  largest: %.1f ps at %s, limit %s ps" $largest $pin $limit]
  if {$largest > $limit} {
    set over [llength [lmap row $rows {expr {round([lindex $row 4] * 10) / 10.0 > $limit ? 1 : [continue]}}]]
    lappend failures [format "%s: the view is %.1f ps more optimistic than flat at %s (%d pins over %s ps)" \
      $check $largest $pin $over $limit]
  }
  if {[llength $flat_only]} {
    lappend failures "$check: [llength $flat_only] pins are timed flat but not in the view, such as [lrange $flat_only 0 2]"
  }
}

puts "reports in $out"
foreach failure $failures {
  puts "view_flat_compare: $failure"
}
if {[llength $failures]} {
  puts "VIEW_FLAT_COMPARE FAIL"
  exit 1
}
puts "VIEW_FLAT_COMPARE PASS"
exit 0
