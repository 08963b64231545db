#!/bin/bash

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

fail() {
  echo "handshake: FAIL $*"
  echo "HANDSHAKE FAIL"
  exit 1
}

# usage: run.sh [RTL_DIR [GROUP [CASE]]]
# The groups are release, pulse, halves and stopped, and the default is
# release, pulse and halves. The stopped group restarts pclk near the end of
# a core reset, which the interface note does not allow, and is run only when
# named. With a case number from its log, only that case runs, with a
# cycle-by-cycle trace of both handshake ends. RTL_DIR unmended is a copy of
# rtl with unmended.patch applied, the handshake before its reset mend.
rtl_dir=${1:-rtl}
groups=${2:-release pulse halves}
trace_case=${3:-}
if [ "$rtl_dir" = unmended ]; then
  rtl_dir=$root/build/handshake/unmended_rtl
  rm -rf "$rtl_dir"
  mkdir -p "$(dirname "$rtl_dir")" || fail "cannot create $rtl_dir"
  cp -r "$root/rtl" "$rtl_dir" || fail "cannot copy rtl"
  patch -s -p2 -d "$rtl_dir" < "$here/unmended.patch" || fail "unmended.patch does not apply"
fi
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
rtl_dir=$(cd "$rtl_dir" && pwd)
for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s|rtl/|$rtl_dir/|g")
for file in $macros $files "$root/tests/common/sg13g2_slgcp_1.sv"; do
  [ -r "$file" ] || fail "cannot read $file"
done

# BUILD
# One model per RTL folder, kept between runs
work=$root/build/handshake/$(echo "$rtl_dir" | sed "s|^$root/||; s|/|_|g")
mkdir -p "$work" || fail "cannot create $work"
start=$(date +%s)
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale-override 1ns/100fs +define+FUNCTIONAL \
  --top-module ane_handshake_tb -Mdir "$work/obj" -o ane_handshake \
  $macros $files "$root/tests/common/sg13g2_slgcp_1.sv" "$here/ane_handshake_tb.sv" > "$work/build.log" 2>&1 \
  || fail "build failed (see $work/build.log)"
built=$(date +%s)
echo "handshake: built $rtl_dir in $((built - start)) s"

# TRACE
if [ -n "$trace_case" ]; then
  trace=$work/trace_${groups}_$trace_case.log
  "$work/obj/ane_handshake" +group=$groups +log=$trace_case +limit=$trace_case > "$trace" 2>&1
  grep -q "^stopped after $trace_case cases" "$trace" || fail "case $trace_case of $groups did not run (see $trace)"
  echo "handshake: trace in $trace"
  exit 0
fi

# RUN
# One process of one thread a group, at most two side by side
pids=
running=0
for group in $groups; do
  case $group in
    release|pulse|halves|stopped) ;;
    *) fail "unknown group $group" ;;
  esac
  if [ $running -ge 2 ]; then
    wait -n
    running=$((running - 1))
  fi
  "$work/obj/ane_handshake" +group=$group > "$work/$group.log" 2>&1 &
  pids="$pids $!"
  running=$((running + 1))
done
for pid in $pids; do
  wait $pid
done
finished=$(date +%s)

# RESULTS
passed=0
failed=0
verdict=PASS
for group in $groups; do
  log=$work/$group.log
  grep "^FAIL" "$log" | head -20
  grep -E "^(release sweeps|reset pulses|stopped pclk|halves across core resets|accesses checked):" "$log"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ -z "$summary" ] || ! grep -q "^HANDSHAKE PASS" "$log"; then
    verdict=FAIL
  fi
  [ -n "$summary" ] || { echo "handshake: $group ended without a summary (see $log)"; continue; }
  passed=$((passed + ${summary%% passed*}))
  count=${summary#*, }
  failed=$((failed + ${count%% failed}))
done
echo "handshake: simulated in $((finished - built)) s, logs in $work"
echo "$passed passed, $failed failed"
echo "HANDSHAKE $verdict"
[ $verdict = PASS ]
