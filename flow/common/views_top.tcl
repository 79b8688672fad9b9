# Hand-off view of a finished level, one OpenROAD session each: VIEW is lef, lib or sdc

proc view_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "view setting $name is missing"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing input $path"
  }
  return $path
}

# Every loaded net must take its parasitics from the SPEF, or the SPEF belongs to another layout.
# Drivers with nothing on their net carry none: the tree builder's dummy clock loads, unused slice
# outputs and unread input ports.
proc check_annotation {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set loaded {}
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ partially} $line]} break
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers have no parasitics in $spef, such as [lrange $loaded 0 4]"
  }
}

set view [view_env VIEW]
set output [view_env OUTPUT]
file delete $output

# The kit's files give timing groups on output pins
suppress_msg 1212

if {$view eq "lef"} {
  read_db [require_file [view_env INPUT_DB]]
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# Libraries of one corner. The Liberty takes one corner a session, because with several corners
# loaded the fast view gets the slow delays.
foreach lib [view_env LIB_FILES] {
  read_liberty [require_file $lib]
}
set design [view_env DESIGN]
set spef [require_file [view_env SPEF]]

if {$view eq "lib"} {
  read_db [require_file [view_env INPUT_DB]]
  foreach {master count} [view_env MACRO_COUNTS] {
    set placed [llength [get_cells -quiet -filter "ref_name == $master" *]]
    if {$placed != $count || ![llength [get_lib_cells -quiet */$master]]} {
      error "$design holds $placed timed instances of $master, where $count are expected"
    }
  }
} elseif {$view eq "sdc"} {
  foreach lef [view_env LEF_FILES] {
    read_lef [require_file $lef]
  }
  read_verilog [require_file [view_env NETLIST]]
  link_design $design
} else {
  error "VIEW is '$view', where lef, lib or sdc is expected"
}

# Parasitics before the constraints, so that the port budgets count from the clock arrival on the
# routed wires, as at sign-off
read_spef $spef
check_annotation $spef

# Constraints as sign-off reads them, from the repository root with the tree built
set ::clock_tree_built 1
set sdc [require_file [view_env SDC_FILE]]

if {$view eq "sdc"} {
  read_sdc $sdc
  write_sdc -no_timestamp $output
  exit
}

# write_timing_model counts a port's driving cell into every arc from a clock port, so the Liberty
# is written from the constraints without set_driving_cell
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# clk_out is a clock generated on an output port, and write_timing_model would give that port arcs
# from itself. The Liberty leaves the clock out.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        delete_generated_clock $clock
        break
      }
    }
  }
}

write_timing_model -library_name ${design}_[view_env CORNER] -cell_name $design $output
