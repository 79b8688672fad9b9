# Timing-driven global placement

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal [stage_env SIGNAL_LAYERS] -clock [stage_env CLOCK_LAYERS]
# A level may ask for routability-driven placement (PLACE_ROUTABILITY=1), which inflates cells where
# the placer's own global route sees congestion.
set routability {}
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY)} {
  set routability -routability_driven
}

# The global placer does not read set_placement_padding, so the padding that every legalisation keeps
# (PLACE_PADDING, in load.tcl) is given to it as its own option. Padding on the coalescer's instances
# alone changed nothing in slice-route-9.
# A level may lower the placement density in one area (PLACE_BLOCKAGE: x1 y1 x2 y2 um and the highest
# density there in percent), as a partial blockage that the global placer fills with dummy cells
if {[info exists ::env(PLACE_BLOCKAGE)]} {
  lassign $::env(PLACE_BLOCKAGE) x1 y1 x2 y2 max_density
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity $max_density
}

global_placement -timing_driven {*}$routability -density [stage_env PLACE_DENSITY] \
  -pad_left $place_padding -pad_right $place_padding

# The blockage serves the global placer alone, so it is taken out before any later stage reads it
if {[info exists blockage]} {
  odb::dbBlockage_destroy $blockage
}
write_db [stage_env OUTPUT_DB]
