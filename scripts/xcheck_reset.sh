#!/bin/bash
# Four-state reset simulation of mehsana_l2p in Icarus: no control output may be X or Z
set -euo pipefail

cd "$(dirname "$0")/.."

bench=${BENCH:-tests/cases/reset_xcheck_tb.sv}
sram_model=${SRAM_MODEL:-views/fakeram_256x64_model.sv}
pll_model=${PLL_MODEL:-views/clk_pll_model.sv}
gate_model=views/sim/ICGx1_ASAP7_75t_R.sv
out=build/tb/xcheck

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "xcheck_reset: $tool is not installed" >&2
    exit 2
  fi
done

# Packages first; the PLL black box of synthesis is replaced by its model
shopt -s nullglob
packages=(rtl/*/*_pkg.sv)
sources=()
for file in rtl/common/*.sv rtl/slice/*.sv rtl/spine/*.sv; do
  case "$file" in
    *_pkg.sv | rtl/spine/clk_pll.sv) ;;
    *) sources+=("$file") ;;
  esac
done
files=("${packages[@]}" "${sources[@]}" "$sram_model" "$pll_model" "$gate_model" "$bench")

for file in "${files[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "xcheck_reset: missing $file" >&2
    exit 2
  fi
done
if [[ ! -f rtl/spine/mehsana_l2p.sv ]]; then
  echo "xcheck_reset: missing rtl/spine/mehsana_l2p.sv" >&2
  exit 2
fi

mkdir -p "$out"
# Icarus skips the concurrent assertions, which the Verilator bench runs
iverilog -g2012 -gno-assertions -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb "${files[@]}" > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log" >&2
  echo "xcheck_reset: Icarus could not compile the design" >&2
  exit 1
}
vvp -n "$out/reset_xcheck.vvp" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log"

# Every checkpoint must have reported, and none may have failed
status=0
for point in "after power-up reset" "after bring-up" "during rst_n" "after rst_n" \
             "during presetn" "after presetn" "during ref_rst_n" "after ref_rst_n"; do
  if ! grep -q "XCHECK \(checked\|FAIL\) $point" "$out/sim.log"; then
    echo "xcheck_reset: no report for the checkpoint '$point'" >&2
    status=1
  fi
done
if grep -q "XCHECK FAIL" "$out/sim.log" || ! grep -q "^XCHECK PASS" "$out/sim.log"; then
  status=1
fi
if [[ $status -ne 0 ]]; then
  echo "xcheck_reset: FAIL"
else
  echo "xcheck_reset: PASS"
fi
exit $status
