# Port environment, derates and interface budgets shared by both modes (ps, fF)

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc constrain_ports {reference patterns input_max output_max} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $input_max $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $output_max $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}
