# Corners of the ane_eco level, apart from the rest of its configuration,
# since the ECO's start extraction depends on them alone (flow/eco.mk).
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
