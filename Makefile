FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
NUM_PATHS ?= 1
SIGNOFF ?= signoff

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/ane_func.sdc flow/ane_flow.sdc

WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/ane/base
REPORTS := $(WORK)/reports/ihp-sg13g2/ane/base
# Each call of the flow runs its goals one after the other, also under
# make -j (the ci target), since a stage reads what the one before wrote.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) ANE_RTL="$(abspath $(RTL))"
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))_$(basename $(2)) \
	ANE_ODB=$(2)

# A stage whose checks fail leaves no database behind.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts grt route final early check-floorplan floorplan-test bench xcheck ci ci-targets mutant-proofs handshake-probe handshake-stopped polynomial-range polynomial-bench-range cells electrical clean-flow FORCE \
	grid-layers grid-layers-final grt-probe grt-calibrate power-sources region-density scan-shift scan-cases hold-cases signoff signoff-ane scan-shift-final hold-share twins macro-lead

all: place

# STAMPS
# A fresh checkout gives every file a new date, so each stage depends on a
# stamp that changes only with the content of its own inputs.
STAMPS := $(CURDIR)/build/stamps
define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FORCE:

$(eval $(call stamp,synth,$(RTL) flow/config.mk))
$(eval $(call stamp,sdc,$(SDC)))
$(eval $(call stamp,floorplan,flow/scan.tcl flow/floorplan.tcl flow/make_tracks.tcl flow/fastroute.tcl))
$(eval $(call stamp,pdn,flow/pdn.tcl flow/pdn_metal5.tcl flow/checks.tcl))
$(eval $(call stamp,place,flow/global_place_post.tcl flow/channel_cells.tcl flow/scan_chains.tcl flow/channel_fanout.tcl flow/place_connect.tcl))
$(eval $(call stamp,place_report,flow/place_report.tcl))
$(eval $(call stamp,cts,flow/cts_pre.tcl flow/cts_post.tcl))
$(eval $(call stamp,grt,flow/fastroute.tcl flow/grt_pre.tcl))

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/sdc.sum
	cp flow/ane_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/pdn.sum
	$(ORFS) floorplan
	$(call ORFS_RUN,flow/checks.tcl,2_floorplan.odb)

# PLACEMENT
place: $(REPORTS)/regions.txt

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place
	$(call ORFS_RUN,flow/checks.tcl,3_place.odb)

$(REPORTS)/regions.txt: $(RESULTS)/3_place.odb $(STAMPS)/place_report.sum
	$(call ORFS_RUN,flow/place_report.tcl,3_place.odb) OR_ARGS=-gui
	cat $@ $(REPORTS)/place_timing.txt

grt-probe: $(RESULTS)/3_place.odb
	$(call ORFS_RUN,flow/grt_probe.tcl,3_place.odb)

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts
	$(call ORFS_RUN,flow/checks.tcl,4_cts.odb)

# ROUTING
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINISH
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	$(call ORFS_RUN,flow/checks.tcl,6_final.odb)

# ROUTED REPAIR
# The routed database is repaired on signoff's own extraction of it, in
# flow variants of their own (flow/eco/eco.tcl, ANE_ECO_IN_PLACE=0): leaf
# buffers for clock pins with slow edges, drive buffers for long wires,
# sizing for setup and buffers for hold, and a reroute of the touched nets
# only.
BASE_SPEF := $(CURDIR)/build/signoff/base_parasitics/parasitics

$(eval $(call stamp,repair,flow/eco/eco.tcl flow/eco/macro_lead.tcl flow/eco/config.mk))

$(BASE_SPEF)/slow_1p08V_125C.spef: $(RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/ane.toml -D stage=base --only parasitics --out build/signoff/base_parasitics

# ELECTRICAL REPAIR
# The routed database's long wires break Liberty's slew and capacitance
# limits on signoff's extraction, since their global-route estimate misses
# the detours round the macros (runs/route_repair.rst). Two routed repairs
# each read signoff's extraction of the database before them. Each gives a
# clock pin with a slow edge a leaf buffer, and each net over a limit a
# drive buffer, at the mouth of the macro channel that holds its loads or
# else beside its driver; then it sizes for setup, buffers for hold and
# reroutes the touched nets only (flow/eco/eco.tcl,
# ANE_ECO_ELECTRICAL=buffer). First, a clock buffer that the tree builder
# left more than 100 um outside the box of its driver and loads, on the
# far side of a stat macro, moves into that box (ANE_ECO_CLOCK_DETOUR).
# Then each pass sets every macro's
# clock lead at the slow corner to 0.95 to 1.1 ns on the extracted wires
# by removing or adding delay stages at its clock pin
# (flow/eco/macro_lead.tcl). Both passes judge each wire 15% heavier
# than extracted (ANE_ECO_ELECTRICAL_MARGIN), which covers the kit
# update's 12% on Metal1 to Metal5, so that the ECO level starts within
# the limits, and a neighbour's new wire (up to 15% on one net between
# the passes of 2489b52). The second pass takes the nets that the first
# pass's new wires pushed over, and a third pass those that the second
# pass's rerouted nets pushed over. Its database is the one that sign-off
# reads.
ELECTRICAL := $(WORK)/results/ihp-sg13g2/ane/electrical
ELECTRICAL_CLOSE := $(WORK)/results/ihp-sg13g2/ane/electrical_close
ELECTRICAL_THIRD := $(WORK)/results/ihp-sg13g2/ane/electrical_third
ELECTRICAL_SPEF := $(CURDIR)/build/signoff/electrical_parasitics/parasitics
ELECTRICAL_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/eco/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(1) \
	NUM_CORES=$(NUM_CORES) ANE_RTL="$(abspath $(RTL))" ANE_ECO_PLATFORM=$(FLOW_HOME)/platforms/ihp-sg13g2
# Arguments: flow variant, start database, extraction folder, margin (%).
electrical_pass = $(call ELECTRICAL_ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_$(1) \
	ANE_ECO_START=$(2) ANE_ECO_IN_PLACE=0 ANE_ECO_CLOCK_DETOUR=100 ANE_ECO_CLOCK_SLEW=0.16 \
	ANE_ECO_ELECTRICAL=buffer ANE_ECO_ELECTRICAL_MARGIN=$(4) ANE_ECO_PARASITICS=spef ANE_ECO_MACRO_LEAD="0.95 1.1" \
	ANE_ECO_SPEF_SLOW=$(3)/slow_1p08V_125C.spef ANE_ECO_SPEF_FAST=$(3)/fast_1p32V_m40C.spef
electrical_final = $(call ELECTRICAL_ORFS,$(1)) do-6_report do-gds && \
	$(call ELECTRICAL_ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=checks_6_final ANE_ODB=6_final.odb

electrical: $(ELECTRICAL_THIRD)/6_final.gds

$(ELECTRICAL)/6_1_fill.odb: $(BASE_SPEF)/slow_1p08V_125C.spef $(STAMPS)/repair.sum
	$(call electrical_pass,electrical,$(RESULTS)/6_final.odb,$(BASE_SPEF),15)

$(ELECTRICAL)/6_final.gds: $(ELECTRICAL)/6_1_fill.odb
	$(call electrical_final,electrical)

$(ELECTRICAL_SPEF)/slow_1p08V_125C.spef: $(ELECTRICAL)/6_final.gds
	$(SIGNOFF) run signoff/ane.toml -D stage=electrical --only parasitics --out build/signoff/electrical_parasitics

$(ELECTRICAL_CLOSE)/6_1_fill.odb: $(ELECTRICAL_SPEF)/slow_1p08V_125C.spef $(STAMPS)/repair.sum
	$(call electrical_pass,electrical_close,$(ELECTRICAL)/6_final.odb,$(ELECTRICAL_SPEF),15)

$(ELECTRICAL_CLOSE)/6_final.gds: $(ELECTRICAL_CLOSE)/6_1_fill.odb
	$(call electrical_final,electrical_close)

ELECTRICAL_CLOSE_SPEF := $(CURDIR)/build/signoff/electrical_close_parasitics/parasitics

$(ELECTRICAL_CLOSE_SPEF)/slow_1p08V_125C.spef: $(ELECTRICAL_CLOSE)/6_final.gds
	$(SIGNOFF) run signoff/ane.toml -D stage=electrical_close --only parasitics --out build/signoff/electrical_close_parasitics

$(ELECTRICAL_THIRD)/6_1_fill.odb: $(ELECTRICAL_CLOSE_SPEF)/slow_1p08V_125C.spef $(STAMPS)/repair.sum
	$(call electrical_pass,electrical_third,$(ELECTRICAL_CLOSE)/6_final.odb,$(ELECTRICAL_CLOSE_SPEF),15)

$(ELECTRICAL_THIRD)/6_final.gds: $(ELECTRICAL_THIRD)/6_1_fill.odb
	$(call electrical_final,electrical_third)

# The database that the ane level's sign-off reads and the ECO starts from.
ANE_FINAL := $(ELECTRICAL_THIRD)

# Each net's global-route wire estimate against signoff's extraction of
# the routed base database (a report; runs/route_repair.rst). ANE_NAMES
# may name a file of nets to list one by one.
grt-calibrate: $(BASE_SPEF)/slow_1p08V_125C.spef
	$(call ORFS_RUN,scripts/grt_calibrate.tcl,5_1_grt.odb) ANE_OUT=$(CURDIR)/build/grt_estimate.txt
	scripts/grt_calibrate.py build/grt_estimate.txt $(BASE_SPEF)/slow_1p08V_125C.spef $(ANE_NAMES) | tee build/grt_calibrate.txt

# CHECKS
early: $(RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/ane.toml --early $<

check-floorplan: $(RESULTS)/3_place.odb
	$(call ORFS_RUN,scripts/check_floorplan.tcl,3_place.odb)

# The floorplan check on two bad copies of the placed database, which must
# fail, and on the database itself.
floorplan-test: $(RESULTS)/3_place.odb
	tests/floorplan/run.sh $(RESULTS) build/floorplan_test

bench:
	$(SIGNOFF) run signoff/ane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

xcheck:
	scripts/xcheck.sh build/xcheck

scan-shift: $(RESULTS)/3_place.odb
	scripts/scan_shift.py $< --out build/scan_shift

scan-cases: $(RESULTS)/3_place.odb
	tests/scan/bad_inputs.py $< --out build/scan_cases

hold-cases: $(RESULTS)/3_place.odb
	tests/hold_share/bad_inputs.py $< --out build/hold_cases

# Metal5 stripes east-west over the cell rows and TopMetal1 stripes
# north-south, each joined to the grid (scripts/grid_layers.py), with two
# bad copies of the database that must fail first.
grid-layers: $(RESULTS)/2_floorplan.odb
	tests/grid/run.sh $< build/grid_layers

grid-layers-final: $(ANE_FINAL)/6_final.gds
	tests/grid/run.sh $(ANE_FINAL)/6_final.odb build/grid_layers_final

# The test command. Its targets run side by side, CI_JOBS at a time, the
# flow through placement first since it is the longest chain; the output of
# each target is printed whole when it ends.
CI_JOBS ?= 4
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) -Otarget ci-targets
	@echo "ci: 14 passed, 0 failed"

ci-targets: place early-eco bench xcheck handshake-probe polynomial-range check-floorplan floorplan-test early scan-shift grid-layers clock-report-test release-table-test mutant-proofs

# The supply pins are fixed at the floorplan, so the feed points of the IR
# analysis come from the clock-tree database.
power-sources: $(RESULTS)/4_cts.odb
	$(call ORFS_RUN,scripts/ir_sources.tcl,4_cts.odb) ANE_OUT=$(CURDIR)/signoff/ane_power.toml

# Every region and channel within 60% after the tree and repair, and one
# run with a 40% limit that must fail.
region-density: $(RESULTS)/4_cts.odb
	$(call ORFS_RUN,scripts/region_density.tcl,4_cts.odb) ANE_DENSITY_LIMIT=60
	! $(call ORFS_RUN,scripts/region_density.tcl,4_cts.odb) ANE_DENSITY_LIMIT=40 > build/region_density_fail.log 2>&1

# SIGN-OFF
# Every level from a clean checkout to GDS, the ECO included, then the
# sign-off runs and our own checks on the final databases.
signoff-ane: $(ANE_FINAL)/6_final.gds
	$(SIGNOFF) run signoff/ane.toml -j 8

scan-shift-final: $(ANE_FINAL)/6_final.gds
	scripts/scan_shift.py $(ANE_FINAL)/6_final.odb --out build/scan_shift_final

hold-share: $(ANE_FINAL)/6_final.gds
	scripts/hold_share.py $(ANE_FINAL)/6_final.odb --limit 4

# The statistics wrappers' address registers are twins, fed the same
# address. The rtl check's model merges them, so a random start sets them
# apart in cycle 0 only. This proof stands in for that item.
twins: $(ANE_FINAL)/6_final.gds
	tests/twins/bad_inputs.sh $(ANE_FINAL)/6_final.v build/twins_cases
	tests/twins/run.sh $(ANE_FINAL)/6_final.v build/twins

# Each macro's clock lead on extracted wires, before and after the kit
# update, at the slow and the fast corner, from the parasitics of the two
# sign-off runs. Arguments: database, sign-off run folder, cell Liberty
# folder, corner of the cells, corner of the SRAM views, output.
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macro_lead = ANE_ODB=$(1) ANE_SDC=constraints/ane_func.sdc \
	ANE_SPEF=build/signoff/$(2)/parasitics/$(4).spef ANE_OUT=build/macro_lead_$(6).txt \
	ANE_LIBS="$(3)/sg13g2_stdcell_$(4).lib $(wildcard $(SRAM_LIB_DIR)/*_$(5).lib)" \
		openroad -exit -no_init scripts/macro_lead.tcl
macro-lead:
	$(call macro_lead,$(ANE_FINAL)/6_final.odb,ane,$(FLOW_HOME)/platforms/ihp-sg13g2/lib,slow_1p08V_125C,slow_1p08V_125C,ane_slow)
	$(call macro_lead,$(ANE_FINAL)/6_final.odb,ane,$(FLOW_HOME)/platforms/ihp-sg13g2/lib,fast_1p32V_m40C,fast_1p32V_m55C,ane_fast)
	$(call macro_lead,$(ECO_FINAL)/6_final.odb,ane_eco,$(ECO_PLATFORM)/lib,slow_1p08V_125C,slow_1p08V_125C,eco_slow)
	$(call macro_lead,$(ECO_FINAL)/6_final.odb,ane_eco,$(ECO_PLATFORM)/lib,fast_1p32V_m40C,fast_1p32V_m55C,eco_fast)
	cat build/macro_lead_ane_slow.txt build/macro_lead_ane_fast.txt build/macro_lead_eco_slow.txt build/macro_lead_eco_fast.txt

# Clock insertion delay and skew on extracted wires, by clock, by gated
# group and at the macros' clock pins, before and after the kit update, at
# the slow and the fast corner. Arguments as for the macro lead.
.PHONY: clock-report clock-report-test
clock_report = ANE_ODB=$(1) ANE_SDC=constraints/ane_func.sdc \
	ANE_SPEF=build/signoff/$(2)/parasitics/$(4).spef ANE_OUT=build/clock_report/$(6).txt \
	ANE_LIBS="$(3)/sg13g2_stdcell_$(4).lib $(wildcard $(SRAM_LIB_DIR)/*_$(5).lib)" \
		openroad -exit -no_init scripts/clock_report.tcl
clock-report:
	mkdir -p build/clock_report
	$(call clock_report,$(ANE_FINAL)/6_final.odb,ane,$(FLOW_HOME)/platforms/ihp-sg13g2/lib,slow_1p08V_125C,slow_1p08V_125C,ane_slow)
	$(call clock_report,$(ANE_FINAL)/6_final.odb,ane,$(FLOW_HOME)/platforms/ihp-sg13g2/lib,fast_1p32V_m40C,fast_1p32V_m55C,ane_fast)
	$(call clock_report,$(ECO_FINAL)/6_final.odb,ane_eco,$(ECO_PLATFORM)/lib,slow_1p08V_125C,slow_1p08V_125C,eco_slow)
	$(call clock_report,$(ECO_FINAL)/6_final.odb,ane_eco,$(ECO_PLATFORM)/lib,fast_1p32V_m40C,fast_1p32V_m55C,eco_fast)
	cat build/clock_report/ane_slow.txt build/clock_report/ane_fast.txt build/clock_report/eco_slow.txt build/clock_report/eco_fast.txt

# The report on a small design of its own, with bad inputs that must fail.
clock-report-test:
	tests/clock_report/run.sh build/clock_report/test

# Survivors of signoff's mutants that no test can catch, each proved so,
# with a bad copy that must fail first.
mutant-proofs:
	tests/mutants/run.sh build/mutant_proofs

# The handshake across both resets at every release offset and reset
# pulse (tests/handshake), after the RTL before its reset mend must fail.
handshake-probe:
	@if tests/handshake/run.sh unmended; then echo "handshake probe: the unmended RTL passed"; exit 1; fi
	tests/handshake/run.sh rtl

# Frames with the delay polynomial's second-order term at the top of its
# range (tests/polynomial), after each fault of its list must fail.
polynomial-range:
	tests/polynomial/run.sh build/polynomial

# The largest |3 p1| that each bench run reaches, from a copy of the RTL
# that prints it (tests/polynomial/bench_range.sh).
polynomial-bench-range:
	tests/polynomial/bench_range.sh build/polynomial_bench_range

# pclk restarted near the end of a core reset, which the interface note
# does not allow. It hangs the first access after the restart.
handshake-stopped:
	tests/handshake/run.sh rtl stopped

signoff: bench xcheck mutant-proofs handshake-probe polynomial-range check-floorplan floorplan-test grid-layers grid-layers-final region-density signoff-ane scan-shift-final hold-share scan-cases hold-cases twins eco-check signoff-eco macro-lead clock-report views views-test views-liberty-test antenna-strict

# RELEASE
# The release run's whole sign-off figures of both levels beside the
# record (runs/signoff.csv) and beside the short reports of the runs of
# record (runs/record), and the same script on bad copies that must fail.
.PHONY: release-table release-table-test
release-table:
	scripts/release_table.py runs/signoff.csv \
		ane=build/signoff/ane/report.json,runs/record/ane_b8fbd84.json \
		ane_eco=build/signoff/ane_eco/report.json,runs/record/ane_eco_b8fbd84.json \
		> build/release_table.rst
	cat build/release_table.rst

release-table-test:
	tests/release/run.sh build/release_test

# HAND-OFF VIEWS
include views.mk

# Sign-off compares the committed LEF and Liberty views with the ones just
# built (signoff/ane.toml, [[rebuilt]]), so the level's views come first.
signoff-ane: views-ane $(LIB_OUT)/ane/ane_top_slow.lib $(LIB_OUT)/ane/ane_top_fast.lib

# ECO LEVEL
include flow/eco.mk

# As for the ane level, with the changed-instance list too.
signoff-eco: views-ane_eco $(LIB_OUT)/ane_eco/ane_top_slow.lib $(LIB_OUT)/ane_eco/ane_top_fast.lib

# STRICT ANTENNA DECK
# Signoff reads no antenna rule across a macro's edge, and the kit's antenna
# deck counts a driver that only a higher metal joins. A run-time copy of the
# deck without either allowance reads each level's GDS, and a ratio up to
# 220 against the rule's 200 may stand (signoff's help on closing, IHP).
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT := build/antenna_strict
ANTENNA_THREADS ?= 3

$(ANTENNA_OUT)/strict.drc: $(ANTENNA_DECK)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK)'|" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 4
	mv $@.new $@

antenna_gds_ane := $(ANE_FINAL)/6_final.gds
antenna_gds_ane_eco := $(ECO_FINAL)/6_final.gds
define antenna_run
$(ANTENNA_OUT)/$(1).lyrdb: $(ANTENNA_OUT)/strict.drc $(antenna_gds_$(1))
	cd $(ANTENNA_OUT) && klayout -b -r strict.drc -rd input=$(abspath $(antenna_gds_$(1))) -rd topcell=ane_top \
		-rd report=$(abspath $(ANTENNA_OUT))/$(1).lyrdb.new -rd threads=$(ANTENNA_THREADS) > $(1).log 2>&1 \
		|| { tail -n 20 $(1).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,ane ane_eco,$(eval $(call antenna_run,$(level))))

.PHONY: antenna-strict
antenna-strict: $(ANTENNA_OUT)/ane.lyrdb $(ANTENNA_OUT)/ane_eco.lyrdb
	tests/antenna/run.sh $(ANTENNA_OUT)/ane.lyrdb $(ANTENNA_OUT)/ane.log $(ANTENNA_OUT)/test
	scripts/antenna_strict.py $(ANTENNA_OUT)/ane.lyrdb --log $(ANTENNA_OUT)/ane.log
	scripts/antenna_strict.py $(ANTENNA_OUT)/ane_eco.lyrdb --log $(ANTENNA_OUT)/ane_eco.log

# SIZE
# First synthesis of any path count, in a flow variant of its own.
cells:
	$(ORFS) FLOW_VARIANT=paths$(NUM_PATHS) VERILOG_TOP_PARAMS="NUM_PATHS $(NUM_PATHS)" \
		do-yosys-canonicalize do-yosys
	python3 scripts/count_cells.py $(WORK)/reports/ihp-sg13g2/ane/paths$(NUM_PATHS)/synth_stat.txt

clean-flow:
	rm -rf $(WORK)
