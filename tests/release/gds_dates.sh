#!/usr/bin/env bash
# scripts/gds_dates.py on a GDS file against itself, which must pass, and
# against two bad copies, which must fail: one with a byte of a shape's
# coordinates changed and one cut short.
# Usage: tests/release/gds_dates.sh FILE.gds [OUT]
set -euo pipefail
cd "$(dirname "$0")/../.."
gds=$1
out=${2:-build/gds_dates_test}
rm -rf "$out"
mkdir -p "$out"
scripts/gds_dates.py "$gds" "$gds"
python3 - "$gds" "$out" <<'PY'
import struct, sys
data = bytearray(open(sys.argv[1], "rb").read())
i = len(data) // 2
j = 0
while True:
    size, kind = struct.unpack(">HH", data[j:j + 4])
    if kind == 0x1003 and j >= i:  # XY of a shape past the middle
        data[j + 7] ^= 1
        break
    j += size
open(sys.argv[2] + "/shape.gds", "wb").write(data)
open(sys.argv[2] + "/short.gds", "wb").write(data[:i])
PY
for bad in shape short; do
  if scripts/gds_dates.py "$gds" "$out/$bad.gds" 2> "$out/$bad.err"; then
    echo "$bad: passed, but must fail" >&2
    exit 1
  fi
  echo "$bad: fails as it must ($(cat "$out/$bad.err"))"
done
echo "gds dates test: pass"
