#!/bin/bash

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "mutant proofs: FAIL $*"
  echo "MUTANT PROOFS FAIL"
  exit 1
}

[ $# -eq 1 ] || fail "usage: run.sh WORK_DIR"
work=$1
buffer=$root/rtl/ane_enc_buffer.sv
for file in "$buffer" "$root/rtl/ane_clock_gate.sv"; do
  [ -r "$file" ] || fail "cannot read $file"
done
command -v yosys > /dev/null || fail "yosys not found"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.log "$work"/bad_buffer.sv

# CLOCK GATE MODEL
cat > "$work/gate.sv" << 'MODEL'
module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
MODEL

# WINDOW REACH
# One step from a free state, so every write pointer and push count is
# tried. Prints proved, disproved or the reason it could not decide.
window_reach() {
  local source=$1 log=$2
  timeout 300 yosys -q -l "$log" -p "read_slang $work/gate.sv $root/rtl/ane_clock_gate.sv $source \
    --top ane_enc_buffer -G NUM_PATHS=1; proc; flatten; async2sync; opt_clean; \
    sat -seq 1 -prove window_write[15:12] 4'b0000 -verify" > /dev/null 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS!" "$log"; then
    echo proved
  elif [ $status -ne 0 ] && grep -q "SAT proof finished - model found: FAIL!" "$log"; then
    echo disproved
  elif [ $status -eq 124 ]; then
    echo "timed out (see $log)"
  else
    echo "no verdict, status $status (see $log)"
  fi
}

# BAD COPY
# Six chips a push reach position 12, so the proof must fail.
sed -e 's/for (int i = 0; i < 5; i++) begin/for (int i = 0; i < 6; i++) begin/' \
    -e "s/if (3'(i) < push_count) begin/if (3'(i) <= push_count) begin/" "$buffer" > "$work/bad_buffer.sv"
[ "$(diff "$buffer" "$work/bad_buffer.sv" | grep -c '^>')" -eq 2 ] || fail "the bad copy did not change both lines"
result=$(window_reach "$work/bad_buffer.sv" "$work/bad.log")
[ "$result" = disproved ] || fail "bad copy with six chips a push: $result, expected disproved"
echo "mutant proofs: the bad copy with six chips a push reaches window position 12, as it should"

# DESIGN
result=$(window_reach "$buffer" "$work/window_reach.log")
[ "$result" = proved ] || fail "window positions 12 to 15: $result"
echo "mutant proofs: window positions 12 to 15 of the chip buffer are never written"
echo "MUTANT PROOFS PASS"
