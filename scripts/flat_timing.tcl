# Flat setup, hold and slew of Mehsana-L2P across both levels, PLL configuration pins included
# sta -no_init -exit scripts/flat_timing.tcl; ends FLAT_TIMING PASS or FAIL

set script [file normalize [info script]]
set root [file normalize [file join [file dirname $script] ..]]
set out [file normalize [expr {[info exists env(FLAT_OUT)] ? $env(FLAT_OUT) : "$root/build/checks/flat_timing"}]]

# One session per mode and corner
if {[info exists env(FLAT_SESSION)]} {
  lassign [split $env(FLAT_SESSION) /] mode corner
  source [file join [file dirname $script] flat_design.tcl]
  set summary [open $out/$mode.$corner.summary w]

  set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set wns [sta::format_time [sta::worst_slack_cmd $side] 1]
    set tns [sta::format_time [sta::total_negative_slack_cmd $side] 1]
    set failing [sta::endpoint_violation_count $side]
    if {$wns > 1e6} {
      error "no $check path is timed in $mode at $corner"
    }
    puts $summary "result $check $wns $tns $failing"
    report_checks -path_delay $side -group_path_count 20 -format end -no_line_splits > $out/$mode.$corner.$check.endpoints.rpt
    report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/$mode.$corner.$check.paths.rpt
    set stream [open $out/$mode.$corner.$check.endpoints.rpt]
    set endpoints {}
    foreach line [split [read $stream] \n] {
      if {[regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:VIOLATED|MET)\)} $line -> endpoint slack]} {
        lappend endpoints [list $endpoint $slack]
      }
    }
    close $stream
    foreach endpoint [lrange [lsort -real -index 1 $endpoints] 0 4] {
      puts $summary "endpoint $check [join $endpoint]"
    }
  }

  # Slew limits across the hierarchy. Sign-off's top run reads the slice as a timing view, whose input
  # pins carry no limit, so a slow net into a slice shows only here, at the slice's first cells.
  set slew_report $out/$mode.$corner.slew.rpt
  report_check_types -max_slew -violators -digits 1 > $slew_report
  set stream [open $slew_report]
  set slew_pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend slew_pins [list $pin $slew $slack]
    }
  }
  close $stream
  puts $summary "slew [llength $slew_pins]"
  foreach entry [lrange [lsort -real -index 2 $slew_pins] 0 4] {
    puts $summary "slew_pin [join $entry]"
  }

  # PLL configuration inputs, sampled on REFCLK with the Liberty's 150 ps setup and 80 ps hold. Each one
  # must be timed unless the mode holds it constant. Such a constant must come from a case setting on a
  # port or from a tie cell. A case setting on the PLL pin, or on any pin ahead of it, would hide a pin
  # that the register file drives (as BYPASS held at 0 in func once did), so that pin counts as untimed.
  set pll [setting FLAT_PLL_INSTANCE u_pll]
  if {[get_cells -quiet $pll] eq ""} {
    error "PLL instance $pll not found"
  }
  set config_pins {}
  foreach pin [get_pins -quiet -filter "direction == input" $pll/*] {
    if {![get_property $pin is_clock]} {
      lappend config_pins $pin
    }
  }
  set timed 0
  foreach pin $config_pins {
    set name [get_full_name $pin]
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      set settings {}
      foreach source [get_fanin -to $pin -flat -trace_arcs all] {
        if {[$source is_top_level_port]} continue
        if {[sta::pin_case_logic_value $source] ne "X" || [sta::pin_logic_value $source] ne "X"} {
          lappend settings [get_full_name $source]
        }
      }
      if {![llength $settings]} {
        puts $summary "pll_constant $name $value"
        continue
      }
      foreach check $checks {
        puts $summary "pll_untimed $check $name constant $value set on [join $settings ,]"
      }
      continue
    }
    foreach check $checks {
      set side [expr {$check eq "setup" ? "max" : "min"}]
      set slack [get_property $pin slack_$side]
      if {$slack eq "INF"} {
        puts $summary "pll_untimed $check $name no path"
        continue
      }
      incr timed
      puts $summary "pll $check $name [format %.1f $slack]"
    }
  }
  puts $summary "pll_timed $timed [llength $config_pins]"
  if {$timed} {
    foreach check $checks {
      set side [expr {$check eq "setup" ? "max" : "min"}]
      report_checks -path_delay $side -to $config_pins -group_path_count 3 -digits 1 > $out/$mode.$corner.pll_$check.rpt
    }
  }
  puts $summary "done"
  close $summary
  exit 0
}

# Driver: start the sessions, at most four at a time, and judge their summaries
set tool [info nameofexecutable]
set sessions [expr {[info exists env(FLAT_SESSIONS)] ? $env(FLAT_SESSIONS) : "func/SS func/FF shift/SS shift/FF"}]
set jobs [expr {[info exists env(FLAT_JOBS)] ? $env(FLAT_JOBS) : 4}]
file mkdir $out
set failures {}
set running {}
set pending $sessions
while {[llength $pending] || [llength $running]} {
  while {[llength $pending] && [llength $running] < $jobs} {
    set pending [lassign $pending session]
    set name [string map {/ .} $session]
    file delete $out/$name.summary
    set env(FLAT_SESSION) $session
    set channel [open "|[list $tool -no_init -no_splash -threads 1 -exit $script >& $out/$name.log]" w]
    unset env(FLAT_SESSION)
    lappend running [list $session $channel]
  }
  set running [lassign $running oldest]
  lassign $oldest session channel
  if {[catch {close $channel} message]} {
    puts "flat_timing: session $session ended with an error: [lindex [split $message \n] 0]"
  }
}

puts [format "%-6s %-6s %-6s %10s %12s %8s" mode corner check worst_ps tns_ps failing]
foreach session $sessions {
  lassign [split $session /] mode corner
  set name [string map {/ .} $session]
  set log $out/$name.log
  if {![file readable $out/$name.summary]} {
    set reason "no summary"
    if {[file readable $log]} {
      set stream [open $log]
      set lines [split [string trim [read $stream]] \n]
      close $stream
      set errors [lsearch -all -inline -regexp $lines {^Error}]
      set reason [expr {[llength $errors] ? [lindex $errors end] : [lindex $lines end]}]
    }
    puts [format "%-6s %-6s could not run: %s" $mode $corner $reason]
    lappend failures "$session did not run"
    continue
  }
  set stream [open $out/$name.summary]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {[lindex $lines end] ne "done"} {
    puts [format "%-6s %-6s summary is incomplete" $mode $corner]
    lappend failures "$session incomplete"
    continue
  }
  set endpoints {}
  set pll_lines {}
  set pll_worst {}
  set pll_constant {}
  set pll_untimed {}
  set pll_missing {}
  set pll_pins 0
  foreach line $lines {
    switch -- [lindex $line 0] {
      result {
        lassign $line - check wns tns failing
        puts [format "%-6s %-6s %-6s %10.1f %12.1f %8d" $mode $corner $check $wns $tns $failing]
        if {$wns < 0 || $failing > 0} {
          lappend failures "$session $check WNS $wns ps over $failing endpoints"
        }
      }
      endpoint {
        lassign $line - check pin slack
        lappend endpoints [format "  %-6s %-48s %10.1f" $check $pin $slack]
      }
      pll {
        lassign $line - check pin slack
        lappend pll_lines [format "  %-6s %-24s %10.1f" $check $pin $slack]
        if {$slack < 0} {
          dict incr pll_worst "$check count"
          if {![dict exists $pll_worst "$check slack"] || $slack < [dict get $pll_worst "$check slack"]} {
            dict set pll_worst "$check slack" $slack
          }
        }
      }
      slew {
        set count [lindex $line 1]
        puts [format "%-6s %-6s %-6s %d pins over their slew limit" $mode $corner slew $count]
        if {$count > 0} {
          lappend failures "$session $count pins over their slew limit"
        }
      }
      slew_pin {
        lassign $line - pin slew slack
        lappend endpoints [format "  %-6s %-48s %10.1f" slew $pin $slack]
      }
      pll_constant {
        lassign $line - pin value
        lappend pll_constant "$pin=$value"
      }
      pll_untimed {
        set reason [lrange $line 3 end]
        lappend pll_untimed [format "  %-6s %-24s untimed, %s" [lindex $line 1] [lindex $line 2] $reason]
        dict lappend pll_missing [lindex $line 1] [lindex $line 2]
      }
      pll_timed {
        lassign $line - pll_checks pll_pins
        if {$pll_checks == 0} {
          lappend failures "$session no PLL configuration pin is timed"
        }
      }
    }
  }
  foreach check {setup hold} {
    if {[dict exists $pll_missing $check]} {
      set missing [dict get $pll_missing $check]
      lappend failures "$session PLL configuration pins without a $check check: [join $missing { }]"
    }
    if {[dict exists $pll_worst "$check count"]} {
      lappend failures "$session PLL configuration $check [dict get $pll_worst "$check slack"] ps over [dict get $pll_worst "$check count"] pins"
    }
  }
  if {[llength $endpoints]} {
    puts "  worst endpoints:"
    puts [join $endpoints \n]
  }
  set constant [expr {[llength $pll_constant] ? [join $pll_constant { }] : "none"}]
  puts [format "%-6s %-6s %-6s %d checks on %d pins, %d untimed, constant %s" $mode $corner pll \
    [llength $pll_lines] $pll_pins [llength $pll_untimed] $constant]
  foreach line $pll_untimed {
    puts $line
  }
  if {[llength $pll_lines]} {
    puts "  PLL configuration checks, worst first:"
    foreach line [lrange [lsort -real -index 2 $pll_lines] 0 5] {
      puts $line
    }
  }
}

puts "reports in $out"
foreach failure $failures {
  puts "flat_timing: $failure"
}
if {[llength $failures]} {
  puts "FLAT_TIMING FAIL"
  exit 1
}
puts "FLAT_TIMING PASS"
exit 0
