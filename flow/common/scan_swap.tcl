# Scan swap: every DFFHQN becomes the SDFH of the same drive and Vt, by odb
# The flow's scan_replace fails on ASAP7. SDFH has only QN, as DFFHQN does, so the functional
# polarity is unchanged, while each scan stage inverts the shifted data.

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_en"}]
set enable_term [$block findBTerm $enable_port]
if {$enable_term eq "NULL"} {
  error "no port $enable_port"
}
set enable_net [$enable_term getNet]

# Registers that stay plain must be named
set keep_patterns [expr {[info exists ::env(SCAN_KEEP)] ? $::env(SCAN_KEEP) : {}}]
set swapped [dict create]
set kept {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  set master_name [[$inst getMaster] getName]

  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_\w+)$} $master_name {SDFH\1} scan_name]} {
    set listed 0
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      error "register $name ($master_name) has no scan twin and is not listed in SCAN_KEEP"
    }
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no master $scan_name for $name"
  }

  # Replace the instance under the same name
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  dict incr swapped "$master_name -> $scan_name"
}

set report [open [stage_env REPORT_DIR]/scan_swap.txt w]
dict for {pair count} $swapped {
  puts $report [format "%6d  %s" $count $pair]
}
puts $report [format "%6d  registers kept plain" [llength $kept]]
foreach name $kept {
  puts $report "        $name"
}
close $report

write_db [stage_env OUTPUT_DB]
