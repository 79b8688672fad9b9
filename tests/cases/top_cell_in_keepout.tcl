# Bad input for scripts/check_top_floorplan.tcl: one spine cell moved into the PLL keep-out ring
# INPUT_DB=build/top/3_place.odb OUTPUT_DB=build/top/cases/cell_in_keepout.odb openroad -exit tests/cases/top_cell_in_keepout.tcl
# make top-check TOP_CHECK_DB=build/top/cases/cell_in_keepout.odb must then fail on "no cell in the keep-out".
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set pll_box [[$block findInst u_pll] getBBox]
set victim ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no standard cell to move"
}

# Into the south band of the ring, 5 um below the PLL
$victim setLocation [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}] [expr {[$pll_box yMin] - [ord::microns_to_dbu 5]}]
puts "moved [$victim getName] into the keep-out"

file mkdir [file dirname $::env(OUTPUT_DB)]
write_db $::env(OUTPUT_DB)
