source $::env(ANE_FLOW_DIR)/channel_cells.tcl
source $::env(ANE_FLOW_DIR)/scan_chains.tcl
source $::env(ANE_FLOW_DIR)/channel_fanout.tcl
