# l2p_slice power grid: M1 and M2 rails, M5 and M6 straps, power pins on M6

source [file join [file dirname [info script]] .. common load.tcl]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps carry the block pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Map macros
# Their supply pins are M4 bars across the whole macro, so the M5 straps that pass over them connect down.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x64 -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every macro supply pin must reach the grid
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_env OUTPUT_DB]
