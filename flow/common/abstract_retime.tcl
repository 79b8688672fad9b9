# Timing view of the slice timed again with derates, as tables over the data transition
# Sourced by abstract.tcl when the level names its clock transitions (ABSTRACT_CLOCK_TRANSITION).

# Transitions at the pins
# write_timing_model gives every check one value at the input transition of the session, and every
# output arc a table over load alone, from an ideal clock edge. Under the top at SS the slice pins
# see 20 to 320 ps, and the slice's first clock buffers 210 to 270 ps. A level may therefore name the
# data transitions at which checks are tabulated (ABSTRACT_INPUT_TRANSITION, ps), and the lowest and
# highest transition at its clock pin (ABSTRACT_CLOCK_TRANSITION, ps). Setup checks and the earliest
# outputs are taken at the lowest, hold checks and the latest outputs at the highest, so that the
# clock's edge inside never comes out in the model's favour.
set data_grid [expr {[info exists ::env(ABSTRACT_INPUT_TRANSITION)] ? $::env(ABSTRACT_INPUT_TRANSITION) : {{}}}]
set clock_low ""
set clock_high ""
if {[info exists ::env(ABSTRACT_CLOCK_TRANSITION)]} {
  set clock_low [tcl::mathfunc::min {*}$::env(ABSTRACT_CLOCK_TRANSITION)]
  set clock_high [tcl::mathfunc::max {*}$::env(ABSTRACT_CLOCK_TRANSITION)]
}
if {[llength [all_clocks]] != 1} {
  error "the abstract stage takes one clock, the constraints have [llength [all_clocks]]"
}
set clock_name [get_full_name [get_property [lindex [all_clocks] 0] sources]]
set clock_port [get_ports $clock_name]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

write_timing_model -library_name ${design}_$corners -cell_name $design $::env(ABSTRACT_LIB)
set stream [open $::env(ABSTRACT_LIB)]
set text [read $stream]
close $stream
if {[regexp {timing_type : (setup|hold)_falling;} $text]} {
  error "$::env(ABSTRACT_LIB) has checks on a falling clock edge, which this stage does not write"
}

# Derated setup and hold values
# write_timing_model sets the derates aside, so its setup and hold values leave out the 5% that flat
# timing adds to the data and clock paths inside (22 ps at a fill input at SS in top-route-10). We
# time every input again with the derates and take its margin as the model counts it: the data delay
# from the pin, less the clock's delay to the register, plus the register's own check. Hold margins
# move to the highest clock transition by the change of each register's clock arrival.
proc derated_ends {port} {
  set ends {}
  foreach edge {rise fall} {
    foreach end [sta::find_timing_paths -${edge}_from $port -path_delay min_max \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      if {![$end is_check]} continue
      set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set side [$end min_max]
      set margin [expr {$side eq "max" ? $data - [$end target_clk_delay] : [$end target_clk_delay] - $data}]
      set margin [sta::time_sta_ui [expr {$margin + [$end margin]}]]
      set clock_path [$end target_clk_path]
      set register [expr {$clock_path eq "NULL" ? "" : [get_full_name [$clock_path pin]]}]
      lappend ends [list $side $edge $register $margin]
    }
  }
  return $ends
}

# The timer answers a pin property only once the design has been timed
proc clock_arrivals {registers} {
  sta::worst_slack_cmd max
  set arrivals [dict create "" 0]
  foreach register $registers {
    if {$register ne ""} {
      dict set arrivals $register [get_property [get_pins $register] arrival_max_rise]
    }
  }
  return $arrivals
}

if {$clock_low ne ""} {
  set_input_transition $clock_low $clock_port
}
set ends {}
set registers {}
foreach transition $data_grid {
  if {$transition ne ""} {
    set_input_transition $transition $inputs
  }
  foreach port $inputs {
    foreach end [derated_ends $port] {
      dict lappend ends [list [get_full_name $port] $transition] $end
      dict set registers [lindex $end 2] 1
    }
  }
}
set low_arrivals [clock_arrivals [dict keys $registers]]
if {$clock_high ne ""} {
  set_input_transition $clock_high $clock_port
}
set high_arrivals [clock_arrivals [dict keys $registers]]

# Margins by input, side and edge, listed over the data transitions
set margins {}
dict for {key port_ends} $ends {
  set port [lindex $key 0]
  set worst {}
  foreach end $port_ends {
    lassign $end side edge register margin
    if {$side eq "min"} {
      set margin [expr {$margin + [dict get $high_arrivals $register] - [dict get $low_arrivals $register]}]
    }
    if {![dict exists $worst $side $edge] || $margin > [dict get $worst $side $edge]} {
      dict set worst $side $edge $margin
    }
  }
  dict for {side edges} $worst {
    dict for {edge margin} $edges {
      dict lappend margins [list $port $side $edge] [format %.5f $margin]
    }
  }
}
dict for {key values} $margins {
  if {[llength $values] != [llength $data_grid]} {
    error "[lindex $key 0] has [llength $values] [lindex $key 1] margins at [lindex $key 2] for [llength $data_grid] transitions"
  }
}

# Clock to output
# write_timing_model builds an output's table from its driver cell's own table over load, which
# leaves the slice's wire between driver and pin out, and it keeps only the latest arrival, which
# the level above then takes for hold as well. We time every output at each load of the model's axis
# instead, without derates as write_timing_model does, since the level above derates the arcs. The
# latest arrival comes at the highest clock transition and the earliest at the lowest. The earliest
# goes into a second group, which OpenSTA keeps apart from the first by its sdf_cond alone.
if {![regexp {lu_table_template\((template_\d+)\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\);} \
        $text -> load_template load_index]} {
  error "no load table template in $::env(ABSTRACT_LIB)"
}
set loads [split [string map {" " ""} $load_index] ,]
unset_timing_derate
set arcs {}
foreach {side transition} [list max $clock_high min $clock_low] {
  if {$transition ne ""} {
    set_input_transition $transition $clock_port
  }
  foreach load $loads {
    set_load $load $outputs
    sta::worst_slack_cmd max
    foreach port $outputs {
      set pin [sta::get_port_pin_error pin $port]
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slew [get_property $pin slew_${side}_$edge]
        if {$arrival eq "INF" || abs($arrival) > 1e20} continue
        dict lappend arcs [list [get_full_name $port] $side $edge delay] [format %.5f $arrival]
        dict lappend arcs [list [get_full_name $port] $side $edge slew] [format %.5f $slew]
      }
    }
  }
}

# Input loads
# The model gives an input the largest load of its net inside, and the level above then times hold
# with it too. Flat, the early load takes the smallest pin capacitances (0.39 against 0.68 fF at a
# hold buffer), which drives the pin 2.6 ps sooner at SS. Inputs get their net's range.
set scene [sta::cmd_scene]
set input_loads {}
foreach port $inputs {
  set net [[[sta::get_port_pin_error pin $port] term] net]
  if {$net eq "NULL" || [$net is_power] || [$net is_ground]} continue
  dict set input_loads [get_full_name $port] [lmap side {min max} {
    format %.4f [sta::capacitance_sta_ui [$net capacitance $scene $side]]
  }]
}

# Timing groups of every pin, written again
set table_form [expr {[llength $data_grid] > 1 ? "view_check" : "scalar"}]
set edits {}
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  set pin_at [string first "    pin(\"$name\") \{" $text]
  set pin_end [string first "\n    \}" $text $pin_at]
  if {$pin_at < 0 || $pin_end < 0} {
    error "no pin $name in $::env(ABSTRACT_LIB)"
  }
  set group_at [string first "\n      timing() \{" $text $pin_at]
  if {$group_at < 0 || $group_at > $pin_end} {
    set group_at $pin_end
  }
  if {[dict exists $input_loads $name]} {
    lassign [dict get $input_loads $name] low high
    set line_at [string first "\n      capacitance : " $text $pin_at]
    set line_end [string first "\n" $text [expr {$line_at + 1}]]
    if {$line_at < 0 || $line_end > $group_at} {
      error "no capacitance line at $name in $::env(ABSTRACT_LIB)"
    }
    set lines "\n      capacitance : $high;"
    foreach edge {rise fall} {
      append lines "\n      ${edge}_capacitance_range ($low, $high);"
    }
    lappend edits [list $line_at [expr {$line_end - 1}] $lines]
  }
  set groups ""
  foreach {side type} {min hold_rising max setup_rising} {
    if {![dict exists $margins [list $name $side rise]] && ![dict exists $margins [list $name $side fall]]} continue
    append groups "\n      timing() \{\n        related_pin : \"$clock_name\";\n        timing_type : $type;"
    foreach edge {rise fall} {
      if {[dict exists $margins [list $name $side $edge]]} {
        set values [join [dict get $margins [list $name $side $edge]] {, }]
        append groups "\n        ${edge}_constraint($table_form) \{\n          values(\"$values\");\n        \}"
      }
    }
    append groups "\n      \}"
  }
  foreach {side condition} {max "" min "\n        sdf_cond : \"early\";"} {
    if {![dict exists $arcs [list $name $side rise delay]] && ![dict exists $arcs [list $name $side fall delay]]} continue
    append groups "\n      timing() \{\n        related_pin : \"$clock_name\";\n        timing_type : rising_edge;$condition"
    foreach {edge delay slew} {rise cell_rise rise_transition fall cell_fall fall_transition} {
      if {![dict exists $arcs [list $name $side $edge delay]]} continue
      foreach {table kind} [list $delay delay $slew slew] {
        set values [join [dict get $arcs [list $name $side $edge $kind]] {, }]
        append groups "\n        $table\($load_template) \{\n          index_1(\"$load_index\");\n          values(\"$values\");\n        \}"
      }
    }
    append groups "\n      \}"
  }
  if {$groups eq "" && $group_at < $pin_end} {
    error "write_timing_model has timing at $name where this stage finds none"
  }
  lappend edits [list $group_at [expr {$pin_end - 1}] $groups]
}
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  lassign $edit first last replacement
  set text "[string range $text 0 [expr {$first - 1}]]$replacement[string range $text [expr {$last + 1}] end]"
}

# The model has no slew limit of its own, so the level above would not see a slow net into a pin. A
# level may give it the cell libraries' limit (ABSTRACT_MAX_TRANSITION, ps), as the library default.
set library_lines ""
if {[info exists ::env(ABSTRACT_MAX_TRANSITION)]} {
  append library_lines "  default_max_transition : $::env(ABSTRACT_MAX_TRANSITION);\n"
}
if {$table_form ne "scalar"} {
  append library_lines "  lu_table_template(view_check) \{\n    variable_1 : constrained_pin_transition;\n"
  append library_lines "    index_1(\"[join $data_grid {, }]\");\n  \}\n"
}
set anchor "  slew_derate_from_library : 1.0;\n"
set at [string first $anchor $text]
if {$at < 0} {
  error "no '[string trim $anchor]' line in $::env(ABSTRACT_LIB) to put the library lines after"
}
set at [expr {$at + [string length $anchor]}]
set text "[string range $text 0 [expr {$at - 1}]]$library_lines[string range $text $at end]"

set stream [open $::env(ABSTRACT_LIB) w]
puts -nonewline $stream $text
close $stream
