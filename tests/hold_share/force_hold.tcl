# Hold repair with a wide margin on a copy of a placed database, so that
# the share check has hold cells to count before the flow's own clock tree.
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
  read_liberty $lib/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(HOLD_INPUT)

create_clock -name clk -period 9.615 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
estimate_parasitics -placement

repair_timing -hold -hold_margin 0.4 -max_buffer_percent 100 -max_utilization 90
write_db $::env(HOLD_OUTPUT)
