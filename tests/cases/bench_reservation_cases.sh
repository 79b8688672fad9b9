#!/bin/bash
# The top bench must refuse two copies of the RTL whose reservation ignores the room for delta pairs:
# one that launches a replay with no slot for its pair in the delta queue (case held_replay), and one
# whose upd_ready no longer looks at the delta queue (case full_tables, coalescer filled from the
# bottom). Each patch of the same name in this folder is applied to a copy of rtl/.
#   tests/cases/bench_reservation_cases.sh                     both
#   tests/cases/bench_reservation_cases.sh replay_without_room one of replay_without_room, ready_without_room
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${BENCH_CASES:-build/bench_cases}
threads=${THREADS:-4}
cases=("$@")
if ((${#cases[@]} == 0)); then
  cases=(replay_without_room ready_without_room)
fi

for tool in verilator python3 patch; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 2; }
done

status=0
for name in "${cases[@]}"; do
  case "$name" in
    replay_without_room)
      run=held_replay
      expect='BENCH FAIL: updates held behind a fill in slice [0-9] with credits withheld: [0-9]+ chunks with a wrong net count'
      ;;
    ready_without_room)
      run=full_tables
      expect='BENCH FAIL: slice [0-9] took all [0-9]+ decrements with no credit'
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

  # The slice's own assertions may fire first, so the error limit is raised to let the bench judge
  "$dir/obj/bench" +test=$run +period_ns=10 +verilator+error+limit+1000000 > "$dir/run.log" 2>&1
  if grep -qE "$expect" "$dir/run.log"; then
    grep -m 1 -E "$expect" "$dir/run.log"
    echo "$name: refused by the bench, as it must be"
  elif grep -q '^BENCH PASS' "$dir/run.log"; then
    echo "$name: the bench passed the broken design" >&2
    status=1
  else
    grep -m 3 'BENCH FAIL' "$dir/run.log" >&2
    echo "$name: the bench failed, but not on the check this case is for" >&2
    status=1
  fi
done
exit $status
