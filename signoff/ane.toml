include = ["signoff/ane.limits.toml", "signoff/ane_common.toml", "signoff/ane_power.toml"]
design = "design.json"
patience = 4

# The signed-off database is that of the third electrical pass
# (make electrical); -D stage=base, electrical or electrical_close reads
# a database before it, whose extraction feeds the next routed repair.
[vars]
stage = "electrical_third"

[files]
synth = "build/flow/results/ihp-sg13g2/ane/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ane/$stage/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ane/$stage/6_final.gds"

# Hand-off views, committed by make views-commit from make views.
[[rebuilt]]
committed = "views/ane/ane_top.lef"
built = "build/views/ane/ane_top.lef"

[[rebuilt]]
committed = "views/ane/*.lib"
built = "build/views/ane/*.lib"
