#!/bin/bash

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

fail() {
  echo "bench range: FAIL $*"
  exit 1
}

# usage: bench_range.sh [WORK_DIR]
# The largest |3 p1| that the polynomial meets in each run of the bench
# (design.json), from a copy of the RTL that prints it at every evaluation.
work=${1:-build/polynomial_bench_range}
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
cp -r "$root/rtl" "$work/rtl" || fail "cannot copy rtl"
python3 - "$work/rtl/ane_poly.sv" << 'EDIT' || fail "the print does not fit ane_poly.sv"
import sys
path = sys.argv[1]
text = open(path).read()
old = "  always_ff @(posedge poly_clk) begin\n    u <= rate_term + drift_term;"
if text.count(old) != 1:
    sys.exit(1)
probe = """  always @(posedge poly_clk) begin
    if (|valid) $display("RANGE p1_triple %0d", p1_triple);
  end

"""
open(path, "w").write(text.replace(old, probe + old))
EDIT

sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s|rtl/|$work/rtl/|g")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
plusargs=$(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
[ -n "$bench" ] && [ -n "$plusargs" ] || fail "no bench in design.json"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale-override 1ns/1ps +define+FUNCTIONAL --top-module ane_tb -Mdir "$work/obj" -o ane_tb \
  $macros $files "$root/tests/common/sg13g2_slgcp_1.sv" $bench > "$work/build.log" 2>&1 \
  || fail "build failed (see $work/build.log)"

overall=0
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' =' ',_')
  log=$work/$name.log
  timeout 300 "$work/obj/ane_tb" $args +period_ns=9.615 > "$log" 2>&1
  grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log" || fail "$args did not pass (see $log)"
  largest=$(grep '^RANGE p1_triple' "$log" | awk '{v = $3 < 0 ? -$3 : $3; if (v > m) m = v} END {printf "%d", m}')
  count=$(grep -c '^RANGE p1_triple' "$log")
  echo "bench range: $args: $count values, largest |3 p1| $largest"
  [ "$largest" -gt "$overall" ] && overall=$largest
done <<< "$plusargs"
echo "bench range: largest |3 p1| over all runs $overall, 2^36 = 68719476736"
