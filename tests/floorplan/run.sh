#!/bin/bash

set -u
cd "$(dirname "$0")/../.." || exit 2
results=${1:-build/flow/results/ihp-sg13g2/ane/base}
work=${2:-build/floorplan_test}

fail() {
  echo "floorplan test: FAIL $*"
  exit 1
}

for file in "$results/3_place.odb" "$results/2_floorplan.odb"; do
  [ -r "$file" ] && [ -s "$file" ] || fail "cannot read $file"
done
command -v openroad > /dev/null || fail "openroad not found"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

check() {
  RESULTS_DIR=$1 ANE_ODB=3_place.odb MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > "$1/check.log" 2>&1
}

# BAD COPIES
# One west pin moved up beside the waveform macro, and a die one site wider.
cat > "$work/bad.tcl" <<'TCL'
read_db $::env(GOOD)
set block [ord::get_db_block]
switch $::env(CASE) {
  pin {
    foreach bterm [$block getBTerms] {
      set bpin [lindex [$bterm getBPins] 0]
      if {$bpin eq ""} continue
      set box [lindex [$bpin getBoxes] 0]
      if {[$box xMin] != 0} continue
      set layer [$box getTechLayer]
      set x1 [$box xMax]
      set height [expr {[$box yMax] - [$box yMin]}]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer 0 700000 $x1 [expr {700000 + $height}]
      puts "moved [$bterm getName]"
      break
    }
  }
  die {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + 480}] [$die yMax]]
  }
}
write_db $::env(BAD)
TCL
for case in pin die; do
  mkdir -p "$work/$case"
  ln -s "$(realpath "$results/2_floorplan.odb")" "$work/$case/2_floorplan.odb"
  GOOD=$results/3_place.odb BAD=$work/$case/3_place.odb CASE=$case \
    openroad -exit -no_init -threads 1 "$work/bad.tcl" > "$work/$case/make.log" 2>&1 \
    || fail "cannot make the $case copy (see $work/$case/make.log)"
done

# CHECKS
for case in pin die; do
  if check "$work/$case"; then
    fail "the check passes the $case copy"
  fi
  grep -q "^FAIL" "$work/$case/check.log" || fail "the check of the $case copy stopped without a finding"
  echo "floorplan test: $case copy fails as it should: $(grep -m1 '^FAIL' "$work/$case/check.log")"
done
grep -q "^FAIL pin .* is beside u_wave0" "$work/pin/check.log" || fail "the pin copy failed for another reason"
grep -q "^FAIL outline is not the frozen one" "$work/die/check.log" || fail "the die copy failed for another reason"

mkdir -p "$work/good"
ln -s "$(realpath "$results/3_place.odb")" "$work/good/3_place.odb"
ln -s "$(realpath "$results/2_floorplan.odb")" "$work/good/2_floorplan.odb"
check "$work/good" || fail "the check fails the placed database (see $work/good/check.log)"
grep -q "^check-floorplan: all passed" "$work/good/check.log" || fail "no pass line for the placed database"
echo "floorplan test: all passed"
