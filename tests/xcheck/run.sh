#!/bin/sh
# Four-state simulation of bedale_ctp with the kit's cell and SRAM models (Icarus).
# XCHECK_DESIGN names the design description whose RTL files are simulated:
# design.json (release 1.1.1's rtl/) or eco/eco1/design.json (ECO 1's patched copy).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XCHECK_DIR:-$root/build/xcheck}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
mkdir -p "$work"
cd "$root" || exit 1

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "XCHECK FAIL: $tool not found"; exit 1; }
done

design=${XCHECK_DESIGN:-design.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || {
  echo "XCHECK FAIL: cannot read the file list from $design"; exit 1; }
[ -n "$files" ] || { echo "XCHECK FAIL: $design lists no file"; exit 1; }
for file in $files; do
  [ -s "$file" ] || { echo "XCHECK FAIL: $file of $design is missing (ECO 1's copy is written by make eco1-src)"; exit 1; }
done
echo "design: $design ($(echo $files | wc -w) files)"

# Icarus cannot bind the SRAM models' reads of mem ahead of its declaration, so a copy with the
# declaration moved up is simulated instead
srams=""
for macro in sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  awk '/^reg \[DATA_WIDTH-1:0\] +mem / { next }
       { print }
       /output \[DATA_WIDTH-1:0\] dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' \
    "$kit/sky130_sram_macros/verilog/$macro.v" > "$work/$macro.v" || { echo "XCHECK FAIL: cannot copy $macro"; exit 1; }
  grep -q "reg \[DATA_WIDTH-1:0\] mem" "$work/$macro.v" || { echo "XCHECK FAIL: $macro model not as expected"; exit 1; }
  srams="$srams $work/$macro.v"
done

# FUNCTIONAL selects the cell models without timing checks
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s ctp_xcheck_tb -o "$work/xcheck.vvp" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    $srams $files tests/xcheck/ctp_xcheck_tb.sv > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  echo "XCHECK FAIL: compile"
  exit 1
fi

timeout 600 vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v "Reading\|Writing" "$work/sim.log" | tail -n 15
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL: simulator exit status $status"
  exit 1
fi
if grep -q "XCHECK FAIL" "$work/sim.log" || ! grep -q "^XCHECK PASS" "$work/sim.log"; then
  echo "XCHECK FAIL ($design)"
  exit 1
fi
echo "XCHECK PASS ($design)"
