#!/bin/bash

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

fail() {
  echo "polynomial range: FAIL $*"
  echo "POLYNOMIAL RANGE FAIL"
  exit 1
}

# usage: run.sh [WORK_DIR]
# Each fault of faults.txt, one line of the RTL changed, must fail the
# bench with wrong sample words first; then the RTL must pass it.
work=${1:-build/polynomial}
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
bench="$root/model/ane_model.sv $root/tests/common/sg13g2_slgcp_1.sv $here/ane_poly_range_tb.sv"
for file in $macros $bench "$here/faults.txt"; do
  [ -r "$file" ] || fail "cannot read $file"
done

# Builds and runs the bench on one RTL folder; prints PASS, FAIL or the
# reason that the run gave no verdict.
run_bench() {
  local rtl_dir=$1 name=$2
  local files log
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s|rtl/|$rtl_dir/|g")
  [ -n "$files" ] || { echo "no RTL files in design.json"; return; }
  rm -rf "$work/$name/obj" "$work/$name/build.log" "$work/$name/run.log"
  mkdir -p "$work/$name"
  if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       --timescale-override 1ns/100fs +define+FUNCTIONAL \
       --top-module ane_poly_range_tb -Mdir "$work/$name/obj" -o ane_poly_range \
       $macros $files $bench > "$work/$name/build.log" 2>&1; then
    echo "build failed (see $work/$name/build.log)"
    return
  fi
  log=$work/$name/run.log
  timeout 600 "$work/$name/obj/ane_poly_range" > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "timed out (see $log)"
  elif [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo PASS
  elif grep -q "BENCH FAIL" "$log"; then
    echo FAIL
  else
    echo "no verdict, status $status (see $log)"
  fi
}

# FAULTS
# A line of faults.txt is NAME|FILE|OLD|NEW: OLD stands once in FILE and
# NEW replaces it.
count=0
while IFS='|' read -r name file old new; do
  case $name in ''|'#'*) continue ;; esac
  [ -n "$file" ] && [ -n "$old" ] && [ -n "$new" ] || fail "fault $name: line not of the form NAME|FILE|OLD|NEW"
  [ -r "$root/$file" ] || fail "fault $name: cannot read $file"
  copy=$work/$name/rtl
  rm -rf "$work/$name"
  mkdir -p "$work/$name" || fail "cannot create $work/$name"
  cp -r "$root/rtl" "$copy" || fail "cannot copy rtl"
  python3 - "$root/$file" "$copy/${file#rtl/}" "$old" "$new" << 'EDIT' || fail "fault $name: $old does not stand once in $file"
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(1)
open(target, "w").write(text.replace(old, new))
EDIT
  [ "$(diff "$root/$file" "$copy/${file#rtl/}" | grep -c '^>')" -eq 1 ] || fail "fault $name changed other than one line"
  result=$(run_bench "$copy" "$name")
  log=$work/$name/run.log
  [ "$result" = FAIL ] || fail "fault $name: $result, expected FAIL"
  grep -q "sample word: expected" "$log" || fail "fault $name failed, but not on a sample word (see $log)"
  echo "polynomial range: fault $name fails: $(grep '^polynomial range:' "$log")"
  count=$((count + 1))
done < "$here/faults.txt"
[ $count -gt 0 ] || fail "no fault in faults.txt"

# DESIGN
result=$(run_bench "$root/rtl" rtl)
grep '^frame ' "$work/rtl/run.log"
grep '^polynomial range:' "$work/rtl/run.log"
[ "$result" = PASS ] || fail "rtl: $result"
echo "POLYNOMIAL RANGE PASS"
