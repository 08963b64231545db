include = ["signoff/ane_eco.limits.toml", "signoff/ane_common.toml", "signoff/ane_power.toml", "signoff/ane_eco_corners.toml"]
design = "design.json"
patience = 4

[vars]
frozen = "build/flow/results/ihp-sg13g2/ane/electrical_third"
eco = "build/flow/results/ihp-sg13g2/ane/eco_close"
update = "build/flow/results/ihp-sg13g2/ane/eco"
platform = "build/eco/platform"

# The RTL is unchanged. The frozen synthesis holds cells that the update
# removed, so the ECO netlist is proved against the frozen RTL synthesised
# again with the update's cells (flow/eco.mk).
[files]
synth = "$update/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[platform]
lef = ["$platform/lef/sg13g2_tech.lef", "$platform/lef/sg13g2_stdcell.lef"]
gds = ["$platform/gds/sg13g2_stdcell.gds"]
netlist = ["$platform/cdl/sg13g2_stdcell.cdl"]

[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the chip holds the block by its ports, pin shapes, south pin order and outline; every start cell and macro keeps its place, since a rebuilt banned cell keeps its name and origin and a resized cell grows only into free room; the clock tree sets the macro clock advance and the port timing; logic, netlist and base layers change, because banned cells are rebuilt from two or three cells and repair adds and resizes cells, and scripts/frozen_share.py holds the share of standard cells kept to 85%"

# Hand-off views, committed by make views-commit from make views.
[[rebuilt]]
committed = "views/ane_eco/ane_top.lef"
built = "build/views/ane_eco/ane_top.lef"

[[rebuilt]]
committed = "views/ane_eco/*.lib"
built = "build/views/ane_eco/*.lib"

[[rebuilt]]
committed = "views/ane_eco/changed_instances.txt"
built = "build/views/ane_eco/changed_instances.txt"
