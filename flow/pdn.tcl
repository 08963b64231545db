# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the cells and TopMetal1 stripes north-south, which
# are the block's supply pins, joined by via stacks. The Metal5 stripes
# east-west over the cell rows are drawn after the grid generator, on rails
# of their own net (flow/pdn_metal5.tcl). TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The offset keeps each stripe pair at least 19 um from the macros'
# vertical edges. At 13.6 um a VSS stripe stood 1.7 um from the west edge
# of u_stat_b, and its via stacks to every VSS rail left the nets that turn
# north past the macro a lane of about 1.3 um, where the routed repairs'
# detailed routing did not converge.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 59.2 -spacing 10.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run north-south on
# Metal4, with VDD! in the lowest 39 um and VDDARRAY! above it. Metal5
# straps 10 um apart cross both, and the TopMetal1 stripes pass over them.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
