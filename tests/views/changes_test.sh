#!/bin/sh
# The changed-instance list (scripts/changed_instances.py) on four bad
# databases, each of which must stop it with its own message, and then on
# the frozen and the ECO database.
# Usage: tests/views/changes_test.sh FROZEN.odb ECO.odb WORKDIR
set -u
frozen=$1
eco=$2
work=$3
mkdir -p "$work"
rm -f "$work"/*.odb
echo "not a database" > "$work/text.odb"
: > "$work/zero.odb"
if ! ANE_OUT=$work openroad -no_init -no_splash -exit tests/views/empty_db.tcl > "$work/empty_db.log" 2>&1; then
  echo "changes test: could not write the empty databases"
  exit 1
fi
status=0
while read -r case text; do
  python3 scripts/changed_instances.py "$frozen" "$work/$case.odb" --out "$work/$case.txt" > "$work/$case.log" 2>&1
  result=$?
  if [ $result -eq 2 ] && grep -qF "$text" "$work/$case.log"; then
    echo "changes test: $case.odb stops the list as it should: $text"
  else
    echo "changes test: $case.odb gave exit $result, expected 2 and '$text'"
    cat "$work/$case.log"
    status=1
  fi
done <<CASES
text openroad could not read
zero zero.odb is missing or empty
no_block no_block.odb holds no block
no_cells no_cells.odb holds no standard cell
CASES
if [ $status -ne 0 ]; then
  exit 1
fi
python3 scripts/changed_instances.py "$frozen" "$eco" --out "$work/changed_instances.txt"
