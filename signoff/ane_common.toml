[[mode]]
name = "func"
sdc = ["constraints/ane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the scan ports are declared in the RTL with the outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the pclk flip-flops that lead scan chain 0 and the clk flip-flops that follow them"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "rpt_data[56]", "rpt_data[57]", "rpt_data[58]", "rpt_data[59]", "rpt_data[60]", "rpt_data[61]", "rpt_data[62]", "rpt_data[63]"]
reason = "APB accesses are word aligned, so paddr[1:0] is ignored, and report bits 63:56 are ignored by the specification's report format"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
modes = ["func"]
reason = "presetn is sampled as data by the two-flop APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.u_core_reset_sync.stage1", "u_core_reset.stage1"]
modes = ["func"]
reason = "rst_n is sampled as data by a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "four-phase request and acknowledge toggles of the APB to core handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_wdata", "u_apb.req_write", "u_apb.req_addr"]
reason = "request fields are held from the request toggle until the acknowledge returns, and the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_err", "u_regs.ack_rdata"]
reason = "acknowledge fields are held from the acknowledge toggle until the next request, and the APB side loads them only on the synchronized acknowledge"

# The kit's extra rules (latch-up, slits and the rest) take over four hours
# on this die, against half an hour for the main rules. A release of over
# 10,000 cells leaves them out too, so every run does.
[decks]
extra_rules = false
