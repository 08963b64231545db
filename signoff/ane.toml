include = ["signoff/ane.limits.toml", "signoff/ane_common.toml", "signoff/ane_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/ane/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ane/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ane/base/6_final.gds"
