# LIBERTY VIEWS
# Timing models of ane_top at the slow and the fast corner, for each level,
# each written in an openroad session of its own and then compared with the
# block's own timing (scripts/check_liberty.tcl). Run as
#   make -f views_liberty.mk views-liberty
# or from a makefile that includes this one. Sign-off's databases are read
# by default, and the SPEF of each level and corner is taken from
# LIB_SPEF_DIR/LEVEL/CORNER.spef, named as sign-off's parasitics check names
# them.
FLOW_HOME ?= /opt/orfs/flow
ECO_PLATFORM ?= $(CURDIR)/build/eco/platform

# The database that a sign-off configuration names, with its [vars] in place.
lib_signoff_odb = $(shell python3 -c 'import string, tomllib; \
	config = tomllib.load(open("$(1)", "rb")); \
	print(string.Template(config["files"]["odb"]).substitute(config.get("vars", {})))')
ifndef LIB_ANE_ODB
LIB_ANE_ODB := $(call lib_signoff_odb,signoff/ane.toml)
endif
ifndef LIB_ECO_ODB
LIB_ECO_ODB := $(call lib_signoff_odb,signoff/ane_eco.toml)
endif
LIB_SPEF_DIR ?= build/views
LIB_ANE_SPEF_DIR ?= $(LIB_SPEF_DIR)/ane
LIB_ECO_SPEF_DIR ?= $(LIB_SPEF_DIR)/ane_eco
LIB_OUT ?= build/views
LIB_SDC := constraints/ane_views.sdc

# Sign-off's corners, with the SRAM views that signoff/ane_common.toml names.
LIB_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LIB_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
lib_corner_slow := slow_1p08V_125C
lib_corner_fast := fast_1p32V_m40C
lib_sram_slow := slow_1p08V_125C
lib_sram_fast := fast_1p32V_m55C
lib_cells_ane := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
lib_cells_ane_eco := $(ECO_PLATFORM)/lib
lib_odb_ane = $(LIB_ANE_ODB)
lib_odb_ane_eco = $(LIB_ECO_ODB)
lib_spef_ane = $(LIB_ANE_SPEF_DIR)
lib_spef_ane_eco = $(LIB_ECO_SPEF_DIR)

# Liberty files of a level and corner.
lib_files = $(lib_cells_$(1))/sg13g2_stdcell_$(lib_corner_$(2)).lib \
	$(foreach sram,$(LIB_SRAMS),$(LIB_SRAM_DIR)/$(sram)_$(lib_sram_$(2)).lib)

# Arguments: level, corner.
define lib_view
$(LIB_OUT)/$(1)/ane_top_$(2).lib: $(lib_odb_$(1)) $(lib_spef_$(1))/$(lib_corner_$(2)).spef \
		$(LIB_SDC) constraints/ane_func.sdc scripts/write_liberty.tcl
	mkdir -p $(LIB_OUT)/$(1)
	ANE_ODB=$(lib_odb_$(1)) ANE_LIBS="$(call lib_files,$(1),$(2))" \
	ANE_SPEF=$(lib_spef_$(1))/$(lib_corner_$(2)).spef ANE_SDC=$(LIB_SDC) ANE_CORNER=$(2) ANE_OUT=$$@.new \
		openroad -exit -no_init -no_splash -threads 1 scripts/write_liberty.tcl > $(LIB_OUT)/$(1)/write_$(2).log 2>&1 \
		|| { tail -n 20 $(LIB_OUT)/$(1)/write_$(2).log; exit 1; }
	mv $$@.new $$@

.PHONY: views-liberty-check-$(1)-$(2)
views-liberty-check-$(1)-$(2): $(LIB_OUT)/$(1)/ane_top_$(2).lib
	ANE_ODB=$(lib_odb_$(1)) ANE_LIBS="$(call lib_files,$(1),$(2))" \
	ANE_SPEF=$(lib_spef_$(1))/$(lib_corner_$(2)).spef ANE_SDC=$(LIB_SDC) \
	ANE_MODEL=$(LIB_OUT)/$(1)/ane_top_$(2).lib ANE_WORK=$(LIB_OUT)/$(1)/check_$(2) \
		openroad -exit -no_init -no_splash -threads 1 scripts/check_liberty.tcl > $(LIB_OUT)/$(1)/check_$(2).log 2>&1; \
		status=$$$$?; grep -v '^\[WARNING' $(LIB_OUT)/$(1)/check_$(2).log; exit $$$$status
endef
$(foreach level,ane ane_eco,$(foreach corner,slow fast,$(eval $(call lib_view,$(level),$(corner)))))

.PHONY: views-liberty views-liberty-models views-liberty-test
views-liberty-models: $(foreach level,ane ane_eco,$(foreach corner,slow fast,$(LIB_OUT)/$(level)/ane_top_$(corner).lib))

# Every model is written before the first check runs.
views-liberty: views-liberty-models $(foreach level,ane ane_eco,$(foreach corner,slow fast,views-liberty-check-$(level)-$(corner)))

# The check on bad copies of the ane level's slow model, which must fail:
# one clock-to-output arc scaled by 1.2, the same arc taken out, the model
# cut short, and a model written from the functional constraints with their
# clock drivers. Then the good model, which must pass.
views-liberty-test: $(LIB_OUT)/ane/ane_top_slow.lib
	tests/liberty/run.sh $(LIB_OUT)/ane/ane_top_slow.lib $(LIB_ANE_ODB) \
		$(LIB_ANE_SPEF_DIR)/$(lib_corner_slow).spef "$(call lib_files,ane,slow)" $(LIB_OUT)/ane/test
