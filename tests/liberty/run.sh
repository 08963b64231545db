#!/bin/sh
# Usage: tests/liberty/run.sh MODEL.lib DATABASE.odb CORNER.spef "LIBERTY FILES" WORKDIR
set -u
if [ $# -ne 5 ]; then
  echo "liberty test: FAIL expected a model, a database, a SPEF, the corner's Liberty files and a folder"
  exit 1
fi
model=$1
odb=$2
spef=$3
libs=$4
work=$5
cd "$(dirname "$0")/../.." || exit 1
mkdir -p "$work" || exit 1
status=0

check() {
  ANE_ODB=$odb ANE_LIBS=$libs ANE_SPEF=$spef ANE_SDC=constraints/ane_views.sdc ANE_MODEL=$1 ANE_WORK=$work/check_$2 \
    openroad -exit -no_init -no_splash -threads 1 scripts/check_liberty.tcl > "$work/check_$2.log" 2>&1
}

# BAD COPIES
# Each must fail on the arc that was changed, and on nothing else.
python3 tests/liberty/bad_arc.py "$model" "$work/scaled.lib" --pin smp_valid --scale 1.2 || exit 1
python3 tests/liberty/bad_arc.py "$model" "$work/removed.lib" --pin smp_valid --remove || exit 1
for case in "scaled FAIL" "removed missing"; do
  set -- $case
  if check "$work/$1.lib" "$1"; then
    echo "liberty test: FAIL the check passed the model with the $1 arc"
    status=1
  elif [ "$(grep -c "^clk -> smp_valid .* $2\$" "$work/check_$1/check.txt")" -eq 2 ] \
      && grep -q "^check liberty: [0-9]* arcs compared .* 2 failed" "$work/check_$1.log"; then
    echo "liberty test: the check fails the $1 arc from clk to smp_valid, rise and fall, as it should"
  else
    echo "liberty test: FAIL the check did not fail on the $1 arc alone, see $work/check_$1.log"
    status=1
  fi
done

# A model cut short must stop the check before any figure.
head -c "$(($(wc -c < "$model") / 2))" "$model" > "$work/truncated.lib"
if check "$work/truncated.lib" truncated; then
  echo "liberty test: FAIL the check passed a model cut short"
  status=1
elif grep -q "^check liberty: FAIL .*cannot read the model" "$work/check_truncated.log"; then
  echo "liberty test: the check cannot read a model cut short, and fails as it should"
else
  echo "liberty test: FAIL the check gave no verdict on a model cut short, see $work/check_truncated.log"
  status=1
fi

# A model written from the functional constraints, whose clock drivers then
# count into every arc, must fail too.
if ! ANE_ODB=$odb ANE_LIBS=$libs ANE_SPEF=$spef ANE_SDC=constraints/ane_func.sdc ANE_CORNER=slow \
    ANE_OUT=$work/drivers.lib openroad -exit -no_init -no_splash -threads 1 scripts/write_liberty.tcl \
    > "$work/write_drivers.log" 2>&1; then
  echo "liberty test: FAIL could not write the model with the clock drivers, see $work/write_drivers.log"
  status=1
elif check "$work/drivers.lib" drivers; then
  echo "liberty test: FAIL the check passed the model with the clock drivers"
  status=1
elif grep -q "^check liberty: [0-9]* arcs compared .* [1-9][0-9]* failed" "$work/check_drivers.log"; then
  echo "liberty test: the check fails the model with the clock drivers, as it should ($(grep -o '[0-9]* failed' "$work/check_drivers.log"))"
else
  echo "liberty test: FAIL the check gave no verdict on the model with the clock drivers, see $work/check_drivers.log"
  status=1
fi

# GOOD MODEL
if check "$model" good && grep -q "^check liberty: PASS" "$work/check_good.log"; then
  echo "liberty test: the check passes the model itself"
else
  echo "liberty test: FAIL the check does not pass $model, see $work/check_good.log"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "liberty test: FAIL"
  exit 1
fi
echo "liberty test: 5 passed, 0 failed"
