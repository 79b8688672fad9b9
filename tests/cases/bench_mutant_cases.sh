#!/bin/bash
# Broken copies of the RTL that the benches must refuse, one for each check added against the mutant
# survivors. Each patch of the same name in this folder is applied to a copy of rtl/, and the run
# named below must fail with the given message. Case unchanged builds both benches on rtl/ as it is,
# and both runs must pass.
#   tests/cases/bench_mutant_cases.sh                  every case
#   tests/cases/bench_mutant_cases.sh late_demand      some of unchanged, wrong_free_entry, early_release,
#                                                      late_demand, slots_short, youngest_replay, early_limit,
#                                                      wrong_config_word
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${BENCH_CASES:-build/bench_cases}
threads=${THREADS:-4}
cases=("$@")
if ((${#cases[@]} == 0)); then
  cases=(unchanged wrong_free_entry early_release late_demand slots_short youngest_replay early_limit wrong_config_word)
fi

for tool in verilator python3 patch; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 2; }
done

# The slice's own bench, on the slice's design files
build_slice() {
  local dir=$1
  mapfile -t sources < <(python3 -c "
import json
for path in json.load(open('designs/l2p_slice.json'))['files']:
    print('$dir/' + path)
")
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --prefix Vbench --Mdir "$dir/obj" --top-module slice_flush_tb -o bench \
    views/fakeram_256x64_model.sv views/sim/ICGx1_ASAP7_75t_R.sv "${sources[@]}" tb/slice_flush_tb.sv \
    > "$dir/build.log" 2>&1 &&
  make -s -C "$dir/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$dir/build.log" 2>&1
}

# The top bench as the design file lists it. The function of its initial block is compiled
# unoptimized, as in tb/bench.mk.
build_top() {
  local dir=$1
  mapfile -t sources < <(python3 -c "
import json
design = json.load(open('designs/mehsana_l2p.json'))
for path in design['files']:
    print('$dir/' + path)
for path in design['bench']['files']:
    print(path)
")
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --output-split-cfuncs 1000 --output-groups 4 --prefix Vbench \
    --Mdir "$dir/obj" --top-module mehsana_l2p_tb -Itb \
    -o bench views/clk_pll_model.sv views/fakeram_256x64_model.sv views/sim/ICGx1_ASAP7_75t_R.sv \
    "${sources[@]}" > "$dir/build.log" 2>&1 &&
  sed -i -e '/^  Vbench___024root__0 \\$/d' -e 's/^VM_CLASSES_SLOW += \\$/&\n  Vbench___024root__0 \\/' \
    "$dir/obj/Vbench_classes.mk" &&
  make -s -C "$dir/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$dir/build.log" 2>&1
}

# A run passes when its last line is BENCH PASS and it printed no BENCH FAIL
judge() {
  local name=$1 log=$2 expect=$3
  if [ -z "$expect" ]; then
    if [ "$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "$name: passed, as it must"
      return 0
    fi
    grep -m 3 'BENCH FAIL' "$log" >&2
    echo "$name: the bench failed on the unchanged RTL" >&2
    return 1
  fi
  if grep -qE "$expect" "$log"; then
    grep -m 1 -E "$expect" "$log"
    echo "$name: refused by the bench, as it must be"
    return 0
  elif grep -q '^BENCH PASS' "$log"; then
    echo "$name: the bench passed the broken design" >&2
  else
    grep -m 3 'BENCH FAIL' "$log" >&2
    echo "$name: the bench failed, but not on the check this case is for" >&2
  fi
  return 1
}

status=0
for name in "${cases[@]}"; do
  case "$name" in
    unchanged)
      expect=''
      ;;
    wrong_free_entry)
      bench=slice
      expect='BENCH FAIL: (sts_idle did not rise: twelve misses|twelve misses: [0-9]+ chunks with a wrong net count)'
      ;;
    early_release)
      bench=slice
      expect='BENCH FAIL: sts_idle did not rise: twelve misses'
      ;;
    late_demand)
      bench=slice
      expect='BENCH FAIL: 9 of 12 misses were taken with every fill held'
      ;;
    slots_short)
      bench=slice
      expect='BENCH FAIL: 1[0-5] of 28 updates were taken behind two held fills'
      ;;
    youngest_replay)
      bench=slice
      expect='BENCH FAIL: (sts_idle did not rise: held updates|held updates: [0-9]+ chunks with a wrong net count)'
      ;;
    early_limit)
      bench=top
      run=hot_chunk
      expect='BENCH FAIL: credits withheld: the limit value 2047 was never sent'
      ;;
    wrong_config_word)
      bench=top
      run=config_writes
      expect='BENCH FAIL: (STATUS read [1-6] after a write to the read-only ID shows [0-9a-f]+, CFG_VALID fell|upd_ready high in [0-9]+ of 200 core cycles once CFG_VALID was due after CTRL.ENABLE was cleared)'
      ;;
    *)
      echo "no case named $name" >&2
      exit 2
      ;;
  esac

  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  # Both benches on the RTL as it is
  if [ "$name" = unchanged ]; then
    for level in slice top; do
      mkdir -p "$dir/$level"
      cp -r rtl "$dir/$level/rtl"
      if ! build_$level "$dir/$level"; then
        tail -20 "$dir/$level/build.log" >&2
        echo "$name: the $level bench did not build" >&2
        status=1
        continue
      fi
      if [ $level = slice ]; then
        "$dir/$level/obj/bench" +case=flush +period_ns=1 > "$dir/$level/run.log" 2>&1
      else
        "$dir/$level/obj/bench" +test=hot_chunk +period_ns=10 > "$dir/$level/run.log" 2>&1
      fi
      judge "$name ($level)" "$dir/$level/run.log" '' || status=1
    done
    continue
  fi

  # Broken copy of the RTL
  cp -r rtl "$dir/rtl"
  if ! patch -s -p1 -d "$dir" < "tests/cases/bench_$name.patch"; then
    echo "$name: the patch no longer applies" >&2
    status=1
    continue
  fi

  if ! build_$bench "$dir"; then
    tail -20 "$dir/build.log" >&2
    echo "$name: the bench did not build" >&2
    status=1
    continue
  fi
  # The slice's own assertions may fire first, so the error limit is raised to let the bench judge
  if [ $bench = slice ]; then
    "$dir/obj/bench" +case=flush +period_ns=1 +verilator+error+limit+1000000 > "$dir/run.log" 2>&1
  else
    "$dir/obj/bench" +test=$run +period_ns=10 +verilator+error+limit+1000000 > "$dir/run.log" 2>&1
  fi
  judge "$name" "$dir/run.log" "$expect" || status=1
done
exit $status
