# Timing-driven global placement

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal [stage_env SIGNAL_LAYERS] -clock [stage_env CLOCK_LAYERS]
global_placement -timing_driven -density [stage_env PLACE_DENSITY]

write_db [stage_env OUTPUT_DB]
