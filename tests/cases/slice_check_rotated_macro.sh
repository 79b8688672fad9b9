#!/usr/bin/env bash
# The slice floorplan check must fail when one map macro is turned R90
set -euo pipefail
cd "$(dirname "$0")/../.."

placed=build/slice/3_place.odb
bad=build/slice/tests/rotated_macro.odb
test -f "$placed" || { echo "missing $placed: run make slice-place first" >&2; exit 1; }
mkdir -p "$(dirname "$bad")"

# One macro turned about its own origin
cat > "$(dirname "$bad")/rotate_macro.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getName] eq "fakeram_256x64"} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R90
    \$inst setPlacementStatus FIRM
    puts "turned [\$inst getName] to R90"
    break
  }
}
write_db $bad
TCL
openroad -no_init -exit "$(dirname "$bad")/rotate_macro.tcl"

set +e
make --no-print-directory slice-check SLICE_CHECK_DB=$bad > "$(dirname "$bad")/rotated_macro.log" 2>&1
status=$?
set -e

if [ "$status" -eq 0 ]; then
  echo "the check passed a database with a macro at R90" >&2
  exit 1
fi
if ! grep -q '^FAIL .* stands R90' "$(dirname "$bad")/rotated_macro.log"; then
  echo "the check failed, but not on the macro's orientation:" >&2
  grep '^FAIL' "$(dirname "$bad")/rotated_macro.log" >&2 || tail -5 "$(dirname "$bad")/rotated_macro.log" >&2
  exit 1
fi
echo "the check refuses the rotated macro (exit $status)"
