#!/usr/bin/env bash
# Antenna check of one level's final GDS, flat through its macros and
# partitions (scripts/antenna_gds.drc), with the violating nets named from the
# level's final database (scripts/antenna_names.py):
#   scripts/antenna_gds.sh GDS TOP_CELL OUT_DIR DATABASE
# Prints PASS with the layers checked, or FAIL with each violation, and the
# number of listed components whose wires of this level charge a gate inside a
# block (an SRAM or a partition), with the largest ratio among them. A missing
# file or tool, a KLayout error, a time-out or a report without its last line
# fails.
set -u -o pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "FAIL  usage: scripts/antenna_gds.sh GDS TOP_CELL OUT_DIR DATABASE"
  exit 1
fi
gds=$1 top=$2 out=$3 database=$4
layers=li1,mcon,met1,via,met2,via2,met3,via3,met4,via4,met5
mkdir -p "$out"
rm -f "$out/antenna.txt" "$out/names.txt"

for file in "$gds" "$database"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  antenna $top: $file is missing"
    exit 1
  fi
done
for tool in klayout openroad; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  antenna $top: $tool is not installed"
    exit 1
  fi
done

start=$(date +%s)
if ! timeout 3600 klayout -b -r scripts/antenna_gds.drc -rd input="$gds" -rd top="$top" -rd out="$out/antenna.txt" \
     -rd threads=4 > "$out/klayout.log" 2>&1; then
  echo "FAIL  antenna $top: KLayout failed or timed out (see $out/klayout.log)"
  tail -5 "$out/klayout.log"
  exit 1
fi
seconds=$(( $(date +%s) - start ))

last=$(tail -n 1 "$out/antenna.txt" 2>/dev/null)
if [[ ! "$last" =~ ^CHECKED\ ${layers}\ VIOLATIONS\ ([0-9]+)$ ]]; then
  echo "FAIL  antenna $top: the report has no complete last line ($out/antenna.txt: '$last')"
  exit 1
fi
count=${BASH_REMATCH[1]}
lines=$(grep -c '^VIOLATION ' "$out/antenna.txt")
near=$(grep -c '^NEAR ' "$out/antenna.txt")
others=$(grep -v -c -E '^(VIOLATION |NEAR |SUPPLY [0-9]+ components |BLOCKS |CHECKED )' "$out/antenna.txt")
supply=$(grep -E '^SUPPLY [0-9]+ components ' "$out/antenna.txt")
blocks=$(sed -n 's/^BLOCKS //p' "$out/antenna.txt")
if [ "$lines" -ne "$count" ] || [ "$others" -ne 0 ] || [ -z "$supply" ] || [ -z "$blocks" ]; then
  echo "FAIL  antenna $top: the report has $lines violation lines for $count counted, $others unread lines," \
    "${supply:-no supply line} and ${blocks:-no blocks line}"
  exit 1
fi
supply=${supply#SUPPLY }
# The largest ratio over its limit among the listed components
worst=$(awk '$1 == "VIOLATION" || $1 == "NEAR" { r = $3 / $4; if (r > w) w = r } END { printf "%.3f", w }' \
  "$out/antenna.txt")

# Every listed component is named from the database
if [ $((count + near)) -gt 0 ]; then
  if ! ANTENNA_DB="$database" ANTENNA_REPORT="$out/antenna.txt" \
       openroad -no_init -threads 1 -python -exit scripts/antenna_names.py > "$out/names.txt" 2>&1 \
     || [ "$(grep -c '^NAMED ' "$out/names.txt")" -ne $((count + near)) ]; then
    echo "FAIL  antenna $top: $count violations and $near components within a tenth of their limit, which could" \
      "not be named (see $out/names.txt):"
    sed 's/^/      /' "$out/antenna.txt"
    exit 1
  fi
fi
listing() {
  grep "^NAMED $1 " "$out/names.txt" | sed -e "s/^NAMED $1 /      $2/"
}
# Components across a block's edge: wires of this level's database that charge
# a gate inside a block (field 9, the gate area inside blocks, above 0)
across="none"
if [ $((count + near)) -gt 0 ]; then
  across=$(awk '$1 == "NAMED" && $9 > 0 && !/no wire of this database/ { n++; r = $4 / $5; if (r > w) w = r }
    END { if (n) printf "%d, the largest at %.3f of its limit", n, w; else print "none" }' "$out/names.txt")
fi
across="components with wires of this level on a gate inside a block ($blocks), over or within a tenth of their limit: $across"

if [ "$count" -eq 0 ]; then
  echo "PASS  antenna $top: no violation on signal nets on $layers of $gds, flat through its macros" \
    "($supply; $near components within a tenth of their limit, the largest at $worst of it; $seconds s)"
  echo "      $across"
  [ "$near" -eq 0 ] || listing NEAR "near: "
  exit 0
fi
echo "FAIL  antenna $top: $count violations on signal nets on $gds ($supply; largest at $worst of its limit;" \
  "layer ratio limit gate_um2 metal_um2 diff_um2 block_gate_um2 box):"
echo "      $across"
listing VIOLATION ""
[ "$near" -eq 0 ] || listing NEAR "near: "
exit 1
