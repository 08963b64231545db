export ANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ANE_ROOT := $(abspath $(ANE_FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ane_top
export DESIGN_NICKNAME = ane

# DESIGN
ANE_RTL ?= $(sort $(wildcard $(ANE_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(ANE_RTL)
export SYNTH_HDL_FRONTEND = slang

# The flow times the functional mode with the scan pins free, and hooks
# source the constraints again after the tree.
export ANE_CONSTRAINTS = $(ANE_ROOT)/constraints
export ANE_FLOW_SDC = $(ANE_FLOW_DIR)/ane_flow.sdc
export SDC_FILE = $(ANE_FLOW_SDC)

# MACROS
# Both SRAMs are taken from the PDK. The platform's copy of the 256x64
# Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, which stops
# repair_design (RSZ-0169), where the PDK's gives 0.064 pF.
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Synthesis maps at the slow corner. Every later step times slow and fast
# together, macros included.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# CELLS
# The kit update removes the delay cells, so hold is repaired with buffers
# from the start.
export DONT_USE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# SYNTHESIS
# The area script maps for delay and meets the period where the speed
# script does not. ABC's buffers are removed at the floorplan, so cell
# counts leave them out. Hierarchical synthesis keeps each unit's cells
# under its instance name and the two paths' equal registers apart.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9615
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1

# FLOORPLAN
# The flow's first outline is replaced in floorplan.tcl once the scan
# flip-flops and ties are counted.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.7143
export CORE_MARGIN = 10.08
export POST_FLOORPLAN_TCL = $(ANE_FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(ANE_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(ANE_FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(ANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(ANE_FLOW_DIR)/pdn_metal5.tcl
export ANE_UTILIZATION = 0.52
export ANE_ASPECT = 1.4
export ANE_CORE_MARGIN = 10.08 11.34

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(ANE_FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(ANE_FLOW_DIR)/place_connect.tcl

# CLOCK TREE AND REPAIR
# Leaves of eight at most keep the tree within the kit's fanout limit.
# The macros get a branch of their own after the tree, and the repair runs
# in the hook once the constraints are sourced again.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 100
export PRE_CTS_TCL = $(ANE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(ANE_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.03

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(ANE_FLOW_DIR)/grt_pre.tcl

# FILL
# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows are
# filled with fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
