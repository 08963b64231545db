FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
NUM_PATHS ?= 2
SIGNOFF ?= signoff

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/ane_func.sdc constraints/ane_shift.sdc flow/ane_flow.sdc

WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/ane/base
REPORTS := $(WORK)/reports/ihp-sg13g2/ane/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) ANE_RTL="$(abspath $(RTL))"
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))_$(basename $(2)) \
	ANE_ODB=$(2)

# A stage whose checks fail leaves no database behind.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place early check-floorplan bench xcheck ci cells clean-flow

all: place

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(RTL) flow/config.mk
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(SDC)
	cp flow/ane_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb flow/scan.tcl \
		flow/floorplan.tcl flow/make_tracks.tcl flow/fastroute.tcl
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_1_floorplan.odb flow/pdn.tcl flow/checks.tcl
	$(ORFS) floorplan
	$(call ORFS_RUN,flow/checks.tcl,2_floorplan.odb)

# PLACEMENT
place: $(REPORTS)/regions.txt

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan_chains.tcl flow/place_connect.tcl
	$(ORFS) do-place
	$(call ORFS_RUN,flow/checks.tcl,3_place.odb)

$(REPORTS)/regions.txt: $(RESULTS)/3_place.odb flow/place_report.tcl
	$(call ORFS_RUN,flow/place_report.tcl,3_place.odb) OR_ARGS=-gui
	cat $@ $(REPORTS)/place_timing.txt

# CHECKS
early: $(RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/ane.toml --early $<

check-floorplan: $(RESULTS)/3_place.odb
	$(call ORFS_RUN,scripts/check_floorplan.tcl,3_place.odb)

bench:
	$(SIGNOFF) run signoff/ane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

xcheck:
	scripts/xcheck.sh build/xcheck

ci: bench xcheck place check-floorplan early
	@echo "ci: 5 passed, 0 failed"

# SIZE
# First synthesis of any path count, in a flow variant of its own.
cells:
	$(ORFS) FLOW_VARIANT=paths$(NUM_PATHS) VERILOG_TOP_PARAMS="NUM_PATHS $(NUM_PATHS)" \
		do-yosys-canonicalize do-yosys
	python3 scripts/count_cells.py $(WORK)/reports/ihp-sg13g2/ane/paths$(NUM_PATHS)/synth_stat.txt

clean-flow:
	rm -rf $(WORK)
