#!/bin/sh
cd "$(dirname "$0")/../.." || exit 2
failed=0

# Each case is a final DEF against start.def, with the exit status and a
# line that scripts/frozen_share.py must print.
while read -r case status text; do
  output=$(python3 scripts/frozen_share.py tests/eco/start.def "tests/eco/$case.def" --lef tests/eco/cells.lef 2>&1)
  result=$?
  if [ "$result" -eq "$status" ] && printf '%s\n' "$output" | grep -qF "$text"; then
    echo "eco test $case: ok (exit $result)"
  else
    echo "eco test $case: MISS, exit $result, expected $status and '$text'"
    printf '%s\n' "$output"
    failed=$((failed + 1))
  fi
done <<CASES
kept 0 7 of 8 standard cells kept (87.50%)
renamed 0 frozen_share: PASS
banned 1 FAIL banned cell _103_ (sg13g2_nand4_1)
share 1 FAIL 75.00% of the standard cells kept, under 85.0%
macro 1 FAIL macro u_anc_coef/u_macro changed
pin 1 FAIL pin smp_i[0] changed
count 2 COMPONENTS says 12, holds 11
unreadable 2 unreadable placement of _105_
CASES
[ "$failed" -eq 0 ] || { echo "eco tests: $failed missed"; exit 1; }
echo "eco tests: all passed"
