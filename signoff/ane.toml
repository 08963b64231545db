include = "signoff/ane.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/ane/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ane/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the scan ports are declared in the RTL with the outputs tied low"
