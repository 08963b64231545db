#!/bin/bash

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "antenna strict test: FAIL $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: run.sh REPORT LOG WORK_DIR"
report=$1
log=$2
work=$3
[ -s "$report" ] && [ -s "$log" ] || fail "cannot read $report or $log"
grep -q "float: 200\.[0-9]" "$report" || fail "$report holds no ratio to raise"
mkdir -p "$work" || fail "cannot create $work"
check="python3 $root/scripts/antenna_strict.py"

# BAD COPIES
sed '0,/float: 200\.[0-9]*/s//float: 230.0/' "$report" > "$work/raised.lyrdb"
head -c 20000 "$report" > "$work/truncated.lyrdb"
sed "s/'Ant\\.b_Metal3'/'M1.a'/" "$report" > "$work/rule.lyrdb"
grep -v "Executing rule Ant.i" "$log" > "$work/short.log"
cp "$report" "$work/good.lyrdb"
sed 's/\[#m3_ratio\] float: [0-9.e+-]*/[#m3_ratio] float: /' "$report" > "$work/empty.lyrdb"

expect_fail() {
  local name=$1 copy=$2 deck_log=$3 says=$4
  cmp -s "$copy" "$report" && [ "$deck_log" = "$log" ] && fail "the $name copy equals the report"
  local output
  if output=$($check "$copy" --log "$deck_log" 2>&1); then
    fail "the $name copy passed"
  fi
  echo "$output" | grep -q "$says" || fail "the $name copy failed without '$says': $(echo "$output" | tail -n 1)"
  echo "antenna strict test: $name copy fails as it should: $(echo "$output" | tail -n 1)"
}

expect_fail raised "$work/raised.lyrdb" "$log" "above a ratio of 220"
expect_fail truncated "$work/truncated.lyrdb" "$log" "cannot read"
expect_fail unparsed "$work/empty.lyrdb" "$log" "without one gate and its ratios"
expect_fail rule "$work/rule.lyrdb" "$log" "unknown rule"
expect_fail short-log "$work/good.lyrdb" "$work/short.log" "did not reach its last rule"

# REPORT
$check "$report" --log "$log" > "$work/good.log" 2>&1 || fail "the report itself fails: $(tail -n 1 "$work/good.log")"
echo "antenna strict test: all passed"
