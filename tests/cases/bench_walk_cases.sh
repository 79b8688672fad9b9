#!/bin/bash
# The top bench must refuse copies of the RTL with a fault in one coalescer entry, wherever that entry
# sits, and a copy whose delta merge never moves its round-robin pointer. Each patch of the same name
# in this folder is applied to a copy of rtl/. A patch that breaks one entry reads the entry from
# +broken_entry, so one build serves every entry of the package's COALESCE_DEPTH.
#   expired_entry  the age condition of the entry is inverted (held_walk, in case same_lba)
#   merge_entry    a +1 merged into the entry counts 2 (case ladder)
#   fixed_turn     the pointer stays where it is (case lane_turns)
#   tests/cases/bench_walk_cases.sh                both entry cases and fixed_turn
#   tests/cases/bench_walk_cases.sh merge_entry    some of them
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${BENCH_CASES:-build/bench_cases}
threads=${THREADS:-4}
cases=("$@")
if ((${#cases[@]} == 0)); then
  cases=(expired_entry merge_entry fixed_turn)
fi

for tool in verilator python3 patch; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 2; }
done

depth=$(sed -n -E 's/^  localparam int COALESCE_DEPTH = ([0-9]+);$/\1/p' rtl/common/l2p_pkg.sv)
if [ -z "$depth" ]; then
  echo "no COALESCE_DEPTH in rtl/common/l2p_pkg.sv" >&2
  exit 2
fi

status=0
for name in "${cases[@]}"; do
  case "$name" in
    expired_entry)
      run=same_lba
      entries=$(seq 0 $((depth - 1)))
      expect='BENCH FAIL: held deltas beside [0-9]+ blockers at the +[a-z]+ with COAL_HOLD at [0-9]+: (no )?delta for chunk'
      ;;
    merge_entry)
      run=ladder
      entries=$(seq 0 $((depth - 1)))
      expect='BENCH FAIL: coalescer ladder, pass [01]: [0-9]+ chunks with a wrong net count'
      ;;
    fixed_turn)
      run=lane_turns
      entries=all
      expect='BENCH FAIL: slice sent [0-9]+ deltas in a row at one credit a cycle'
      ;;
    *)
      echo "no case named $name" >&2
      exit 2
      ;;
  esac

  # Broken copy of the RTL
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if ! patch -s -p1 -d "$dir" < "tests/cases/bench_$name.patch"; then
    echo "$name: the patch no longer applies" >&2
    status=1
    continue
  fi

  # The bench as the design file lists it, with the views' models of the macros and the clock gate
  mapfile -t sources < <(python3 -c "
import json
design = json.load(open('designs/mehsana_l2p.json'))
for path in design['files']:
    print('$dir/' + path if path.startswith('rtl/') else path)
for path in design['bench']['files']:
    print(path)
")
  # The function of the testbench's initial block is compiled unoptimized, as in tb/bench.mk.
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --output-split-cfuncs 1000 --output-groups 4 --prefix Vbench \
    --Mdir "$dir/obj" --top-module mehsana_l2p_tb -Itb \
    -o bench views/clk_pll_model.sv views/fakeram_256x64_model.sv views/sim/ICGx1_ASAP7_75t_R.sv \
    "${sources[@]}" > "$dir/build.log" 2>&1 &&
  sed -i -e '/^  Vbench___024root__0 \\$/d' -e 's/^VM_CLASSES_SLOW += \\$/&\n  Vbench___024root__0 \\/' \
    "$dir/obj/Vbench_classes.mk" &&
  make -s -C "$dir/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$dir/build.log" 2>&1 || {
    tail -20 "$dir/build.log" >&2
    echo "$name: the bench did not build" >&2
    status=1
    continue
  }

  # One run for each broken entry, up to $threads at a time
  for entry in $entries; do
    options=(+test=$run +period_ns=10 +verilator+error+limit+1000000)
    if [ "$entry" != all ]; then
      options+=(+broken_entry=$entry)
    fi
    "$dir/obj/bench" "${options[@]}" > "$dir/run.$entry.log" 2>&1 &
    while (($(jobs -rp | wc -l) >= threads)); do
      sleep 1
    done
  done
  wait

  missed=""
  for entry in $entries; do
    log=$dir/run.$entry.log
    label=$name
    if [ "$entry" != all ]; then
      label="$name, entry $entry"
    fi
    if grep -qE "$expect" "$log"; then
      echo "$label: $(grep -m 1 -E "$expect" "$log" | cut -c 1-160)"
    elif grep -q '^BENCH PASS' "$log"; then
      echo "$label: the bench passed the broken design" >&2
      missed="$missed $entry"
    else
      grep -m 3 'BENCH FAIL' "$log" >&2
      echo "$label: the bench failed, but not on the check this case is for" >&2
      missed="$missed $entry"
    fi
  done
  if [ -z "$missed" ]; then
    echo "$name: refused by the bench, as it must be"
  else
    echo "$name: not refused for$missed" >&2
    status=1
  fi
done
exit $status
