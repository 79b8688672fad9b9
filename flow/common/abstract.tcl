# Abstract of a placed block: LEF, and Liberty for the one corner loaded
# Run one session a corner, because with several corners loaded every model gets the slow
# clock-to-output. The drivers stay ideal, because write_timing_model adds a port driver to every arc.

set ::env(IDEAL_PORT_DRIVERS) 1
source [file join [file dirname [info script]] load.tcl]

if {[llength $corners] != 1} {
  error "the abstract stage takes one corner, CORNERS is '$corners'"
}
set design [stage_env DESIGN]

if {[info exists ::env(ABSTRACT_LIB)]} {
  # A block with its tree is timed with propagated clocks, on extracted wires once it is routed
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::env(RCX_RULES)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    # The extractor only fills the database: the timer reads its parasitics through a SPEF
    write_spef [file rootname $::env(ABSTRACT_LIB)].spef
    read_spef [file rootname $::env(ABSTRACT_LIB)].spef
  } else {
    if {[info exists ::env(CLOCK_RC_LAYER)]} {
      set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
    }
    estimate_parasitics -placement
  }
  if {[info exists ::env(ABSTRACT_CLOCK_TRANSITION)]} {
    source [file join [file dirname [info script]] abstract_retime.tcl]
  } else {
    # The model's setup and hold values are scalars at one input transition. A level may name it for
    # the data inputs (ABSTRACT_INPUT_TRANSITION, ps), where the ideal driver reads the first cell inside
    # too fast. Views of the earlier stages, for the top's trials and CI, are written so, in a minute.
    if {[info exists ::env(ABSTRACT_INPUT_TRANSITION)]} {
      set_input_transition $::env(ABSTRACT_INPUT_TRANSITION) [all_inputs -no_clocks]
    }
    write_timing_model -library_name ${design}_$corners -cell_name $design $::env(ABSTRACT_LIB)

    # The model has no slew limit of its own, so the level above would not see a slow net into a pin.
    # A level may give it the cell libraries' limit (ABSTRACT_MAX_TRANSITION, ps), as the library default.
    if {[info exists ::env(ABSTRACT_MAX_TRANSITION)]} {
      set stream [open $::env(ABSTRACT_LIB)]
      set text [read $stream]
      close $stream
      set anchor "  slew_derate_from_library : 1.0;\n"
      set at [string first $anchor $text]
      if {$at < 0} {
        error "no '[string trim $anchor]' line in $::env(ABSTRACT_LIB) to put the slew limit after"
      }
      set at [expr {$at + [string length $anchor]}]
      set text "[string range $text 0 [expr {$at - 1}]]  default_max_transition :\
        $::env(ABSTRACT_MAX_TRANSITION);\n[string range $text $at end]"
      set stream [open $::env(ABSTRACT_LIB) w]
      puts -nonewline $stream $text
      close $stream
    }
  }
}
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
