#!/bin/bash
# Bad input for tb/slice_flush_tb.sv: a slice whose flush leaves the walk while the last walk operation
# is still in the pipeline. The bench must print BENCH FAIL on it.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sed 's/if (walk_done \&\& !pipeline_busy) begin/if (walk_done \&\& pipeline_busy) begin/' rtl/slice/l2p_slice.sv > "$work/l2p_slice.sv"
if cmp -s rtl/slice/l2p_slice.sv "$work/l2p_slice.sv"; then
  echo "slice_flush_early_end: the patch no longer applies" >&2
  exit 2
fi

# The slice's files as the design file lists them, with the broken copy of l2p_slice.sv
mapfile -t sources < <(python3 -c "
import json
for path in json.load(open('designs/l2p_slice.json'))['files']:
    print('$work/l2p_slice.sv' if path == 'rtl/slice/l2p_slice.sv' else path)
")
if ! printf '%s\n' "${sources[@]}" | grep -qx "$work/l2p_slice.sv"; then
  echo "slice_flush_early_end: designs/l2p_slice.json does not list rtl/slice/l2p_slice.sv" >&2
  exit 2
fi
files=(views/fakeram_256x64_model.sv views/sim/ICGx1_ASAP7_75t_R.sv "${sources[@]}" tb/slice_flush_tb.sv)
verilator --timing --binary --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --Mdir "$work/obj" --top-module slice_flush_tb -o sim "${files[@]}" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 2; }

if "$work/obj/sim" +period_ns=1 | grep -q '^BENCH FAIL'; then
  echo "slice_flush_early_end: BENCH FAIL on the bad input, as it must"
else
  echo "slice_flush_early_end: the bench passed a flush that ends before its last write-back" >&2
  exit 1
fi
