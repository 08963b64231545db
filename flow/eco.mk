# ECO LEVEL
# The kit update is applied to a copy of the installed platform, and the
# ECO runs on the frozen routed database in a flow variant of its own.
ECO_PLATFORM := $(CURDIR)/build/eco/platform
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/ane/eco
ECO_FINAL := $(WORK)/results/ihp-sg13g2/ane/eco_close
# Detailed routing repeats exactly only at the same thread count, and the
# ECO of record ran on 8 threads, the rest of the flow on NUM_CORES (12).
ECO_CORES ?= 8
ECO_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/eco/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=eco \
	NUM_CORES=$(ECO_CORES) ANE_RTL="$(abspath $(RTL))" ANE_ECO_PLATFORM=$(ECO_PLATFORM)

.PHONY: eco eco-round eco-check signoff-eco eco-fill-resume

$(eval $(call stamp,eco_platform,scripts/eco_platform.py))
$(eval $(call stamp,eco,flow/eco/eco.tcl flow/eco/macro_lead.tcl flow/eco/config.mk))
$(eval $(call stamp,eco_signoff,signoff/ane_eco_corners.toml))

eco: $(ECO_FINAL)/6_final.gds
eco-round: $(ECO_RESULTS)/6_final.gds

# The frozen RTL synthesised again with the update's cells. The layout
# netlist after the ECO is proved equal to this netlist, which maps to the
# update's Liberty, as the frozen synthesis no longer does.
$(ECO_RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sum $(ECO_PLATFORM)/config.mk
	$(ECO_ORFS) do-yosys-canonicalize do-yosys

# Signoff's early run of the ECO level on that netlist: its constraints
# with the update's Liberty, in every mode and corner (CI).
.PHONY: early-eco
early-eco: $(ECO_RESULTS)/1_2_yosys.v
	$(SIGNOFF) run signoff/ane_eco.toml --early $<

$(ECO_PLATFORM)/config.mk: $(STAMPS)/eco_platform.sum
	python3 scripts/eco_platform.py $(FLOW_HOME)/platforms/ihp-sg13g2 $(ECO_PLATFORM)

# The ECO starts from the signed-off routed database of the ane level,
# whose final step writes 6_final.odb beside its GDS. Its repair reads
# signoff's extraction of that database with the update's rules, and the
# update's 12% gives some long wires new slew and capacitance misses,
# which get drive buffers as at the ane level (ANE_ECO_ELECTRICAL=buffer).
# Both rounds repair setup to 0.15 ns, not the flow's 0.05 ns: on the
# electrical database of 2489b52 the closing round read +0.072 ns on the
# start extraction after sizing, and sign-off -0.009 ns on its routed
# result, so the reroute of the sized cells' nets costs up to 0.08 ns.
ECO_SETUP_MARGIN := 0.15
ECO_SPEF := $(CURDIR)/build/signoff/eco_start_parasitics/parasitics

$(ECO_SPEF)/slow_1p08V_125C.spef: $(ANE_FINAL)/6_final.gds $(ECO_PLATFORM)/config.mk $(STAMPS)/eco_signoff.sum
	$(SIGNOFF) run signoff/ane_eco.toml -D eco=build/flow/results/ihp-sg13g2/ane/electrical_third \
		--only parasitics --out build/signoff/eco_start_parasitics

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SPEF)/slow_1p08V_125C.spef $(STAMPS)/eco.sum
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ANE_ECO_START=$(ANE_FINAL)/6_final.odb ANE_ECO_PARASITICS=spef ANE_ECO_ELECTRICAL=buffer \
		SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) ANE_ECO_SPEF_SLOW=$(ECO_SPEF)/slow_1p08V_125C.spef ANE_ECO_SPEF_FAST=$(ECO_SPEF)/fast_1p32V_m40C.spef

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=checks_6_final ANE_ODB=6_final.odb

# CLOSING ROUND
# A second round on the ECO's routed database reads signoff's extraction
# of it, with the spread, and sizes in place for the last setup and hold
# misses that the first round's new wires left, and buffers the nets that
# still miss the slew or capacitance limit, judged with a 5% margin as in
# the ane level's closing pass. No banned cell is left for it to replace.
ECO_CLOSE_SPEF := $(CURDIR)/build/signoff/eco_close_parasitics/parasitics
ECO_CLOSE_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/eco/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=eco_close \
	NUM_CORES=$(ECO_CORES) ANE_RTL="$(abspath $(RTL))" ANE_ECO_PLATFORM=$(ECO_PLATFORM)

$(ECO_CLOSE_SPEF)/slow_1p08V_125C.spef: $(ECO_RESULTS)/6_final.gds $(STAMPS)/eco_signoff.sum
	$(SIGNOFF) run signoff/ane_eco.toml -D eco=build/flow/results/ihp-sg13g2/ane/eco \
		--only parasitics --out build/signoff/eco_close_parasitics

$(ECO_FINAL)/6_1_fill.odb: $(ECO_CLOSE_SPEF)/slow_1p08V_125C.spef $(STAMPS)/eco.sum
	$(ECO_CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco_close \
		ANE_ECO_START=$(ECO_RESULTS)/6_final.odb ANE_ECO_PARASITICS=spef ANE_ECO_ELECTRICAL=buffer ANE_ECO_ELECTRICAL_MARGIN=5 \
		SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) ANE_ECO_SPEF_SLOW=$(ECO_CLOSE_SPEF)/slow_1p08V_125C.spef ANE_ECO_SPEF_FAST=$(ECO_CLOSE_SPEF)/fast_1p32V_m40C.spef

$(ECO_FINAL)/6_final.gds: $(ECO_FINAL)/6_1_fill.odb
	$(ECO_CLOSE_ORFS) do-6_report do-gds
	$(ECO_CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=checks_6_final ANE_ODB=6_final.odb

# An ECO round whose fill step stopped after detailed routing is completed
# from its saved routed database (6_0_routed.odb), with the start
# database's fill cells put back where no cell now stands.
eco-fill-resume:
	ANE_ODB=$(ANE_FINAL)/6_final.odb ANE_ECO_FILLS=$(CURDIR)/build/eco/start_fills.txt \
		openroad -no_init -exit flow/eco/fill_list.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/fill_resume.tcl RUN_LOG_NAME_STEM=6_eco_fill \
		ANE_ECO_FILLS=$(CURDIR)/build/eco/start_fills.txt

# CHECKS
# The bad-input cases of the share check run first, then the check itself,
# which also writes the changed-instance list for the hand-off. The hold
# repair's share of cell area is held to the 8% limit at this level, and
# the twin proof that stands in for the rtl check's random item runs on the
# ECO netlist too.
eco-check: $(ECO_FINAL)/6_final.gds
	tests/eco/run.sh
	python3 scripts/frozen_share.py $(ANE_FINAL)/6_final.odb $(ECO_FINAL)/6_final.odb \
		--changes $(ECO_FINAL)/changed_instances.txt
	scripts/hold_share.py $(ECO_FINAL)/6_final.odb --limit 8
	tests/twins/run.sh $(ECO_FINAL)/6_final.v build/twins_eco

signoff-eco: $(ECO_FINAL)/6_final.gds $(ECO_RESULTS)/1_2_yosys.v
	$(SIGNOFF) run signoff/ane_eco.toml -j 8
