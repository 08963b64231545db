#!/usr/bin/env bash
# The release table on the recorded figures of both levels, then on bad
# copies, each of which must fail: a recorded figure changed, a figure
# missing from the report, a verdict changed, a report of the wrong level
# and a missing report.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/release_test}
rm -rf "$out"
mkdir -p "$out"
table=scripts/release_table.py
ane=runs/record/ane_b8fbd84.json
eco=runs/record/ane_eco_b8fbd84.json

# The short reports stand as release reports: each equals its record.
$table runs/signoff.csv "ane=$ane,$ane" "ane_eco=$eco,$eco" > "$out/good.rst"
echo "good: pass"

python3 - "$out" "$ane" <<'PY'
import csv, json, sys
out, ane = sys.argv[1], sys.argv[2]
rows = list(csv.reader(open("runs/signoff.csv")))
for row in rows:
    if row[:2] == ["ane", "setup_slack_ns"]:
        row[2] = "0.197"
csv.writer(open(out + "/changed.csv", "w", newline="")).writerows(rows)
report = json.load(open(ane))
del report["figures"]["power_mw"]
json.dump(report, open(out + "/missing.json", "w"))
report = json.load(open(ane))
report["verdict"] = "PASS"
json.dump(report, open(out + "/verdict.json", "w"))
PY

fails() {
  local name=$1
  shift
  if $table "$@" > "$out/$name.rst" 2> "$out/$name.err"; then
    echo "$name: passed, but must fail" >&2
    exit 1
  fi
  echo "$name: fails as it must ($(head -1 "$out/$name.err"))"
}
fails changed "$out/changed.csv" "ane=$ane"
fails missing runs/signoff.csv "ane=$out/missing.json"
fails verdict runs/signoff.csv "ane=$ane,$out/verdict.json"
fails level runs/signoff.csv "ane=$eco"
fails absent runs/signoff.csv "ane=$out/none.json"
echo "release table test: pass"
