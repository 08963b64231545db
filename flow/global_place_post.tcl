source $::env(ANE_FLOW_DIR)/channel_cells.tcl
source $::env(ANE_FLOW_DIR)/mouth_repeaters.tcl
source $::env(ANE_FLOW_DIR)/scan_chains.tcl
