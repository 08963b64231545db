#!/bin/bash
# Four-state reset check of the RTL in Icarus (own check, not part of signoff).
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/xcheck}
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s|rtl/|$rtl_dir/|g")

iverilog -g2012 -o "$out/xcheck.vvp" -s ane_xcheck_tb \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $cells $files tests/xcheck/ane_xcheck_tb.sv 2>&1 | tee "$out/compile.log"
vvp -n "$out/xcheck.vvp" | tee "$out/sim.log"
grep -q "^XCHECK PASS" "$out/sim.log"
