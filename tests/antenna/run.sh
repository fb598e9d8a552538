#!/usr/bin/env bash
# Test of the GDS antenna check (scripts/antenna_gds.drc) on five small
# layouts written by tests/antenna/layouts.py: a long met2 wire on a gate must
# fail at its ratio, a diode joined through met1 must clear it, the same diode
# joined only through met3 must not, the same wire on a supply net is left
# out and counted, and with the gate inside a placed cell the violation gives
# the gate's area as lying inside a block. A violation line is compared by its
# kind, layer, ratio and gate area inside blocks.
set -u -o pipefail
cd "$(dirname "$0")/../.."

out=${ANTENNA_TEST_DIR:-build/antenna_test}
rm -rf "$out"
mkdir -p "$out"
python3 tests/antenna/layouts.py "$out" || { echo "ANTENNA TEST FAIL: layouts not written"; exit 1; }

status=0
check() {
  local name=$1 expected=$2
  if ! klayout -b -r scripts/antenna_gds.drc -rd input="$out/$name.gds" -rd top=TOP -rd out="$out/$name.txt" \
       -rd threads=1 > "$out/$name.log" 2>&1; then
    echo "FAIL  $name: KLayout failed (see $out/$name.log)"
    status=1
    return
  fi
  local got
  got=$(awk '$1 == "VIOLATION" { print $1, $2, $3, $8; next } /^BLOCKS / { print $1, $2; next } /^(SUPPLY|CHECKED) / { print $1, $2, $3 }' \
    "$out/$name.txt" | tr '\n' ';')
  if [ "$got" = "$expected" ]; then
    echo "PASS  $name: $got"
  else
    echo "FAIL  $name: expected '$expected', got '$got'"
    status=1
  fi
}
check bad "VIOLATION met2 748.0 0.0000;SUPPLY 0 components;BLOCKS none;CHECKED li1,mcon,met1,via,met2,via2,met3,via3,met4,via4,met5 VIOLATIONS;"
check good "SUPPLY 0 components;BLOCKS none;CHECKED li1,mcon,met1,via,met2,via2,met3,via3,met4,via4,met5 VIOLATIONS;"
check late "VIOLATION met2 748.0 0.0000;SUPPLY 0 components;BLOCKS none;CHECKED li1,mcon,met1,via,met2,via2,met3,via3,met4,via4,met5 VIOLATIONS;"
check supply "SUPPLY 1 components;BLOCKS none;CHECKED li1,mcon,met1,via,met2,via2,met3,via3,met4,via4,met5 VIOLATIONS;"
check block "VIOLATION met2 748.0 0.0750;SUPPLY 0 components;BLOCKS BLOCK;CHECKED li1,mcon,met1,via,met2,via2,met3,via3,met4,via4,met5 VIOLATIONS;"
if [ "$status" = 0 ]; then
  echo "ANTENNA TEST PASS"
else
  echo "ANTENNA TEST FAIL"
fi
exit $status
