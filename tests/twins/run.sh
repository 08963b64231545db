#!/bin/bash

set -u
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "twins: FAIL $*"
  echo "TWINS FAIL"
  exit 1
}

[ $# -eq 2 ] || fail "usage: run.sh NETLIST WORK_DIR"
netlist=$1
work=$2

# INPUTS
liberty=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib"
for file in "$netlist" $liberty $macros; do
  [ -r "$file" ] && [ -s "$file" ] || fail "cannot read $file"
done
for tool in yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/netlist.json "$work"/miter.v "$work"/*.log

# NETLIST
yosys -q -l "$work/read.log" -p "read_liberty -lib $liberty; read_liberty -lib $macros; \
  read_verilog $netlist; hierarchy -check -top ane_top; write_json $work/netlist.json" > /dev/null 2>&1 \
  || fail "cannot read $netlist (see $work/read.log)"

# STRUCTURE
python3 "$here/twins.py" "$work/netlist.json" "$liberty" "$work/miter.v"
structure=$?
rm -f "$work/netlist.json"
[ -s "$work/miter.v" ] || fail "no next-state cone written"

# NEXT STATE
# The copies are stepped once from an equal state. Every register outside
# the pair is a free input in both steps.
proved=0
for bit in 0 1 2 3 4 5 6 7; do
  log=$work/proof_$bit.log
  timeout 600 yosys -l "$log" -p "read_liberty -ignore_miss_func $liberty; read_verilog $work/miter.v; \
    hierarchy -check -top twins_miter; flatten; async2sync; check -assert; \
    sat -seq 2 -set-at 1 q_a q_b -prove-skip 1 -prove q_a[$bit] q_b[$bit] -timeout 120 -verify -show-inputs" \
    > /dev/null 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS!" "$log"; then
    echo "twins: bit $bit next state: proved equal in functional mode"
    proved=$((proved + 1))
  elif grep -q "TIMEOUT" "$log" || [ $status -eq 124 ]; then
    echo "twins: FAIL bit $bit next state: undecided, solver time-out (see $log)"
  elif grep -q "proof did fail" "$log"; then
    echo "twins: FAIL bit $bit next state: differs, counterexample in $log"
  else
    echo "twins: FAIL bit $bit next state: proof did not run (see $log)"
  fi
done

# VERDICT
if [ $structure -eq 0 ] && [ $proved -eq 8 ]; then
  echo "TWINS PASS"
  exit 0
fi
echo "TWINS FAIL"
exit 1
