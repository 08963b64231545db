include = ["signoff/ane_eco.limits.toml", "signoff/ane_common.toml", "signoff/ane_power.toml"]
design = "design.json"
patience = 4

[vars]
frozen = "build/flow/results/ihp-sg13g2/ane/repair"
eco = "build/flow/results/ihp-sg13g2/ane/eco"
platform = "build/eco/platform"

# The RTL is unchanged. The frozen synthesis holds cells that the update
# removed, so the ECO netlist is proved against the frozen RTL synthesised
# again with the update's cells (flow/eco.mk).
[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[platform]
lef = ["$platform/lef/sg13g2_tech.lef", "$platform/lef/sg13g2_stdcell.lef"]
gds = ["$platform/gds/sg13g2_stdcell.gds"]
netlist = ["$platform/cdl/sg13g2_stdcell.cdl"]

# The update's Liberty lacks the banned cells, and its extraction rules
# carry the 12% higher Metal1 to Metal5 capacitance. The rules keep the
# kit's file name, IHP_rcx_patterns.rules, since they are nominal like the
# kit's: sign-off then applies its corner spread (max and min RC) on top,
# as it does at the ane level.
[[corner]]
name = "slow_1p08V_125C"
lib = "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "$platform/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "$platform/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "$platform/IHP_rcx_patterns.rules"

[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the chip holds the block by its ports, pin shapes, south pin order and outline; every start cell and macro keeps its place, since a rebuilt banned cell keeps its name and origin and a resized cell grows only into free room; the clock tree sets the macro clock advance and the port timing; logic, netlist and base layers change, because banned cells are rebuilt from two or three cells and repair adds and resizes cells, and scripts/frozen_share.py holds the share of standard cells kept to 85%"
