#!/bin/sh
# The LEF check (scripts/check_lef.py) on three bad copies of the built
# abstract, each of which must fail and name the pins that were changed,
# and then on the abstract itself.
# Usage: tests/views/lef_test.sh ABSTRACT.lef TABLE.rst WORKDIR
set -u
lef=$1
table=$2
work=$3
mkdir -p "$work"
status=0
for case in swap dropped supply; do
  if ! pins=$(python3 tests/views/bad_lef.py $case "$lef" "$work/$case.lef"); then
    echo "lef test: could not write the $case copy"
    status=1
    continue
  fi
  python3 scripts/check_lef.py "$work/$case.lef" "$table" > "$work/$case.log" 2>&1
  result=$?
  if [ $result -ne 1 ]; then
    echo "lef test: the check gave exit $result on the $case copy, not a failure"
    status=1
    continue
  fi
  named=1
  for pin in $pins; do
    if ! grep -F "FAIL" "$work/$case.log" | grep -qF "pin $pin "; then
      echo "lef test: the check failed the $case copy without naming $pin"
      named=0
      status=1
    fi
  done
  if [ $named -eq 1 ]; then
    echo "lef test: the $case copy ($pins) fails as it should"
    grep -m 3 "FAIL" "$work/$case.log"
  fi
done
if [ $status -ne 0 ]; then
  exit 1
fi
python3 scripts/check_lef.py "$lef" "$table"
