include = ["signoff/ane.limits.toml", "signoff/ane_common.toml", "signoff/ane_power.toml"]
design = "design.json"
patience = 4

# The signed-off database is the repaired one; -D stage=base reads the
# flow's routed database, whose extraction feeds that repair.
[vars]
stage = "repair"

[files]
synth = "build/flow/results/ihp-sg13g2/ane/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ane/$stage/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ane/$stage/6_final.gds"
