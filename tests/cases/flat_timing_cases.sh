#!/usr/bin/env bash
# scripts/flat_timing.tcl on the two-level test netlist: clean, a slow net in the slice (setup and slew), no PLL hold
# padding, a net without parasitics, and PLL configuration pins left without their checks
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases
out=${CHECKS_BUILD:-build/checks}/cases/flat_timing
mkdir -p "$out"

inputs=${CASE_INPUTS:-build/checks_cases}
CASE_INPUTS=$inputs python3 $cases/make_check_inputs.py || { echo "could not write the case inputs to $inputs"; exit 1; }

export FLAT_TOP_NETLIST=$inputs/flat_timing_top.v FLAT_SLICE_NETLIST=$inputs/flat_timing_slice.v
export FLAT_TOP_SPEF=$inputs/flat_timing_top.spef FLAT_SLICE_SPEF=$inputs/flat_timing_slice.spef
export FLAT_SDC_FUNC=$cases/flat_timing_func.sdc FLAT_SDC_SHIFT=$cases/flat_timing_shift.sdc
status=0

run() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  env "$@" FLAT_OUT="$out/$name" sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
  if tail -1 "$out/$name.log" | grep -q "FLAT_TIMING $expected" && grep -q "$pattern" "$out/$name.log"; then
    echo "$name: $expected as expected"
  else
    echo "$name: expected $expected with '$pattern', see $out/$name.log"
    status=1
  fi
}

run clean PASS "func   SS     setup"
run slow_slice_net FAIL "func/SS setup WNS" FLAT_SLICE_SPEF=$inputs/flat_timing_slice_heavy_net.spef
run slow_slice_net_slew FAIL "func/SS [0-9]* pins over their slew limit" FLAT_SLICE_SPEF=$inputs/flat_timing_slice_heavy_net.spef
run pll_hold FAIL "PLL configuration hold" \
  FLAT_TOP_NETLIST=$inputs/flat_timing_pll_hold_top.v FLAT_TOP_SPEF=$inputs/flat_timing_pll_hold_top.spef
run missing_spef FAIL "could not run" FLAT_SLICE_SPEF=$inputs/no_such.spef

# A slice SPEF that lost one loaded net
awk '/^\*D_NET chain1 /{skip=1} skip && /^\*END/{skip=0; next} !skip' $inputs/flat_timing_slice.spef \
  > $inputs/flat_timing_slice_lost_net.spef
run lost_net FAIL "loaded drivers without parasitics" FLAT_SLICE_SPEF=$inputs/flat_timing_slice_lost_net.spef

# The functional constraint that held BYPASS at 0 on the PLL pin instead of stopping ref_clk at CLKOUT
sed 's|^set_sense -type clock -stop_propagation .*|set_case_analysis 0 [get_pins u_pll/BYPASS]|' \
  $cases/flat_timing_func.sdc > $inputs/flat_timing_bypass_held.sdc
run bypass_held FAIL "func/SS PLL configuration pins without a setup check: u_pll/BYPASS" \
  FLAT_SDC_FUNC=$inputs/flat_timing_bypass_held.sdc

# A false path that takes one divider pin out of hold
{ cat $cases/flat_timing_func.sdc; echo 'set_false_path -hold -to [get_pins {u_pll/FBDIV[0]}]'; } \
  > $inputs/flat_timing_divider_false_path.sdc
run divider_false_path FAIL "func/FF PLL configuration pins without a hold check: u_pll/FBDIV.0" \
  FLAT_SDC_FUNC=$inputs/flat_timing_divider_false_path.sdc
exit $status
