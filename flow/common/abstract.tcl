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
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$corners -cell_name $design $::env(ABSTRACT_LIB)
}
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
