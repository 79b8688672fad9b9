#!/usr/bin/env bash
# scripts/view_flat_compare.tcl at SS on the signed-off pair: the slice's SS view, a copy with 60 ps less setup at fill_rsp_buffer, no view
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${CHECKS_BUILD:-build/checks}/cases/view_flat_compare
mkdir -p "$out"

view=${VIEW_SLICE_LIB_SS:-build/slice/abstract/l2p_slice_ss.lib}
test -f "$view" || { echo "missing $view" >&2; exit 1; }
export VIEW_COMPARE_CHECKS=SS/setup
status=0

run() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  env "$@" VIEW_COMPARE_OUT="$out/$name" sta -no_init -no_splash -exit scripts/view_flat_compare.tcl > "$out/$name.log" 2>&1
  if tail -1 "$out/$name.log" | grep -q "VIEW_FLAT_COMPARE $expected" && grep -q "$pattern" "$out/$name.log"; then
    echo "$name: $expected as expected"
  else
    echo "$name: expected $expected with '$pattern', see $out/$name.log"
    status=1
  fi
}

# Setup of fill_rsp_buffer 60 ps smaller at both data edges, in every cell of a table
short=$out/l2p_slice_ss_short_setup.lib
awk '
  index($0, "pin(\"fill_rsp_buffer\")") { inside = 1 }
  inside && /timing_type : setup_rising;/ { setup = 1 }
  inside && setup && /values\(/ {
    line = $0
    while (match(line, /-?[0-9]+\.[0-9]+/)) {
      printf "%s%.5f", substr(line, 1, RSTART - 1), substr(line, RSTART, RLENGTH) - 60
      line = substr(line, RSTART + RLENGTH)
    }
    print line
    next
  }
  inside && /^    }/ { inside = 0; setup = 0 }
  { print }
' "$view" > "$short"
if cmp -s "$view" "$short"; then
  echo "no setup values at fill_rsp_buffer in $view" >&2
  exit 1
fi

run signed_off PASS "largest: " VIEW_SLICE_LIB="$view"
run short_setup FAIL "more optimistic than flat at u_slice[0-3]/fill_rsp_buffer" VIEW_SLICE_LIB="$short"
run no_view FAIL "slice view not found" VIEW_SLICE_LIB="$out/no_such.lib"
exit $status
