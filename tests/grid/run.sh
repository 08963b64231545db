#!/bin/sh
# The grid layer check (scripts/grid_layers.py) on two bad copies of a
# database, each of which must fail, and then on the database itself.
# Usage: tests/grid/run.sh DATABASE.odb WORKDIR
set -u
db=$1
work=$2
mkdir -p "$work"
status=0
for case in "VSS stripes" "VDD vias"; do
  set -- $case
  bad=$work/bad_$1_$2.odb
  if ! openroad -python -exit tests/grid/strip_metal5.py "$db" "$bad" "$1" "$2" > "$work/bad_$1_$2.log" 2>&1; then
    echo "grid test: could not write the bad copy without $1 $2"
    status=1
    continue
  fi
  if openroad -python -exit scripts/grid_layers.py "$bad" > "$work/check_$1_$2.log" 2>&1; then
    echo "grid test: the check passed a database without $1 $2"
    status=1
  elif grep -q "GRID LAYERS FAIL" "$work/check_$1_$2.log"; then
    echo "grid test: without $1 $2, the check fails as it should"
  else
    echo "grid test: the check gave no verdict without $1 $2"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  exit 1
fi
openroad -python -exit scripts/grid_layers.py "$db" > "$work/check.log" 2>&1
status=$?
grep "^grid_layers\|^GRID" "$work/check.log"
exit $status
