#!/bin/bash

set -u
cd "$(dirname "$0")/../.." || exit 2
work=${1:-build/clock_report/test}

fail() {
  echo "clock report test: FAIL $*"
  exit 1
}

# INPUTS
lef=${FLOW_HOME:-}/platforms/ihp-sg13g2/lef
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram
libs="${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
for file in $lef/sg13g2_tech.lef $lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $libs; do
  [ -r "$file" ] && [ -s "$file" ] || fail "cannot read $file"
done
command -v openroad > /dev/null || fail "openroad not found"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.odb "$work"/*.txt "$work"/*.log

# SMALL DESIGN
# Two gated groups (one behind a leaf buffer), two ungated core registers
# (one on the port itself), two APB registers and one macro on a branch
# of its own.
cat > "$work/good.v" <<'EOF'
module ane_top (clk, pclk, rst_n, enable, scan_en, d, q);
  input clk;
  input pclk;
  input rst_n;
  input enable;
  input scan_en;
  input d;
  output [7:0] q;
  wire clk_root;
  wire gclk_path;
  wire gclk_path_leaf;
  wire gclk_enc;
  wire pclk_leaf;
  wire macro_clk;
  sg13g2_buf_8 clkbuf_root (.A(clk), .X(clk_root));
  sg13g2_slgcp_1 \u_path/u_gate/u_cell  (.CLK(clk_root), .GATE(enable), .SCE(scan_en), .GCLK(gclk_path));
  sg13g2_buf_2 clkbuf_path (.A(gclk_path), .X(gclk_path_leaf));
  sg13g2_dfrbp_1 \u_path/phase[0]  (.CLK(gclk_path_leaf), .D(d), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbp_1 \u_path/phase[1]  (.CLK(gclk_path_leaf), .D(d), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbp_1 \u_path/phase[2]  (.CLK(gclk_path), .D(d), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_slgcp_1 \u_enc/u_gate/u_cell  (.CLK(clk_root), .GATE(enable), .SCE(scan_en), .GCLK(gclk_enc));
  sg13g2_dfrbp_1 \u_enc/state  (.CLK(gclk_enc), .D(d), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_dfrbp_1 \u_sched/slot[0]  (.CLK(clk_root), .D(d), .RESET_B(rst_n), .Q(q[4]));
  sg13g2_dfrbp_1 \u_sched/slot[1]  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q[5]));
  sg13g2_buf_4 clkbuf_apb (.A(pclk), .X(pclk_leaf));
  sg13g2_dfrbp_1 \u_apb/addr[0]  (.CLK(pclk_leaf), .D(d), .RESET_B(rst_n), .Q(q[6]));
  sg13g2_dfrbp_1 \u_apb/addr[1]  (.CLK(pclk_leaf), .D(d), .RESET_B(rst_n), .Q(q[7]));
  sg13g2_buf_8 clkbuf_macro (.A(clk), .X(macro_clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_anc_coef/u_macro  (.A_CLK(macro_clk));
endmodule
EOF
sed 's/\.CLK(pclk_leaf)/.CLK(clk_root)/' "$work/good.v" > "$work/no_apb.v"
sed 's/sg13g2_buf_8 clkbuf_macro (\.A(clk), \.X(macro_clk));/sg13g2_tielo tie_macro (.L_LO(macro_clk));/' "$work/good.v" > "$work/tied_macro.v"
sed '/clkbuf_macro/d' "$work/good.v" > "$work/open_macro.v"

for design in good no_apb tied_macro open_macro; do
  cat > "$work/$design.tcl" <<EOF
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_verilog $work/$design.v
link_design ane_top
write_db $work/$design.odb
EOF
  openroad -threads 1 -exit -no_init "$work/$design.tcl" > "$work/$design.log" 2>&1
  [ -s "$work/$design.odb" ] || fail "cannot build $work/$design.odb (see $work/$design.log)"
done

cat > "$work/small.sdc" <<'EOF'
create_clock -name clk -period 9.615 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
EOF

cat > "$work/small.spef" <<'EOF'
*SPEF "ieee 1481-1999"
*DESIGN "ane_top"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER |
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET clk_root 0.04
*CONN
*I clkbuf_root:X O
*I u_path/u_gate/u_cell:CLK I
*I u_enc/u_gate/u_cell:CLK I
*I u_sched/slot\[0\]:CLK I
*CAP
1 clkbuf_root:X 0.01
2 u_path/u_gate/u_cell:CLK 0.01
3 u_enc/u_gate/u_cell:CLK 0.01
4 u_sched/slot\[0\]:CLK 0.01
*RES
1 clkbuf_root:X u_path/u_gate/u_cell:CLK 300
2 clkbuf_root:X u_enc/u_gate/u_cell:CLK 100
3 clkbuf_root:X u_sched/slot\[0\]:CLK 50
*END
EOF
head -c 20000 "$work/good.odb" > "$work/truncated.odb"

# CASES
# Each case runs the report with one input changed and names the line
# that it must print.
failed=0
check() {
  case=$1 expected=$2 text=$3
  shift 3
  output=$("$@" 2>&1)
  status=$?
  printf '%s\n' "$output" > "$work/$case.log"
  if [ $status -eq "$expected" ] && printf '%s\n' "$output" | grep -qF "$text"; then
    echo "clock report case $case: ok (exit $status) $(printf '%s\n' "$output" | grep -F "$text" | head -1)"
  else
    echo "clock report case $case: MISS, exit $status, expected $expected and '$text'"
    printf '%s\n' "$output" | tail -5
    failed=$((failed + 1))
  fi
}

# Arguments after the design's name are put ahead of the command, so a
# later assignment overrides, and a nested env can unset a variable.
report() {
  design=$1
  shift
  env ANE_ODB="$work/$design.odb" ANE_SDC="$work/small.sdc" ANE_SPEF="$work/small.spef" \
    ANE_LIBS="$libs" ANE_OUT="$work/$design.txt" "$@" \
    openroad -threads 1 -exit -no_init scripts/clock_report.tcl
}

check unset 1 "FAIL ANE_SPEF is not set" report good env -u ANE_SPEF
check absent 1 "FAIL cannot read $work/absent.spef" report good ANE_SPEF="$work/absent.spef"
check truncated 1 "FAIL cannot load $work/truncated.odb" report truncated
check no_apb 1 "FAIL clock pclk reaches no register clock pins" report no_apb
check tied_macro 1 "FAIL no numeric arrival at u_anc_coef/u_macro/A_CLK (-INF)" report tied_macro
check open_macro 1 "FAIL u_anc_coef/u_macro/A_CLK is reached by no clock" report open_macro
for case in no_apb tied_macro open_macro; do
  [ ! -e "$work/$case.txt" ] || { echo "clock report case $case: MISS, a report was written"; failed=$((failed + 1)); }
done
check good 0 "clock report: written to $work/good.txt" report good

# GOOD REPORT
# Register counts per clock and per group, and the macro's own line.
while read -r pattern; do
  if grep -qE "$pattern" "$work/good.txt" 2>/dev/null; then
    echo "clock report good: found '$pattern'"
  else
    echo "clock report good: MISS, no line '$pattern' in $work/good.txt"
    failed=$((failed + 1))
  fi
done <<'LINES'
^CLOCKS$
^clk +6 +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+$
^pclk +2 +[0-9.]+ +[0-9.]+ +[0-9.]+ +0\.000$
^GATED GROUPS \(2 clock gates\)$
^clk +u_path/u_gate/u_cell +clk +[0-9.]+ +3 
^clk +u_enc/u_gate/u_cell +clk +[0-9.]+ +1 
^clk +ungated +clk +- +2 
^pclk +ungated +pclk +- +2 
^MACRO CLOCK PINS$
^u_anc_coef/u_macro/A_CLK +clk +[0-9.]+ +-?[0-9.]+$
LINES

[ $failed -eq 0 ] || { echo "clock report test: $failed missed"; exit 1; }
echo "clock report test: all passed"
