# HAND-OFF VIEWS
# Each level's views are built from the final database that its sign-off
# configuration names, into $(VIEWS_OUT)/LEVEL. VIEWS_ANE, VIEWS_ECO and
# VIEWS_FROZEN (each a 6_final.odb) take other databases for a trial, and
# reach signoff's extraction through the configurations' [vars]: the ane
# level's stage, the ane_eco level's eco and frozen.
VIEWS_OUT ?= build/views
VIEWS_JOBS ?= 4
VIEWS_TABLE := doc/integration.rst
VIEWS_CONFIG := python3 scripts/signoff_paths.py
VIEWS_LEVELS := ane ane_eco

.PHONY: views views-ane views-ane_eco views-ane-database views-ane_eco-database views-ane_eco-frozen \
	views-liberty views-lef-test views-changes-test views-test views-commit

views_folder = $(patsubst %/,%,$(dir $(1)))
views_comma := ,

ifneq ($(origin VIEWS_ANE),undefined)
views_defines_ane := -D stage=$(notdir $(call views_folder,$(VIEWS_ANE)))
endif
ifneq ($(origin VIEWS_ECO),undefined)
views_defines_ane_eco += -D eco=$(call views_folder,$(VIEWS_ECO))
endif
ifneq ($(origin VIEWS_FROZEN),undefined)
views_defines_ane_eco += -D frozen=$(call views_folder,$(VIEWS_FROZEN))
endif

# Database, GDS, modes (NAME=SDC,SDC) and corners as signoff reads them.
views_config_ane := $(shell $(VIEWS_CONFIG) signoff/ane.toml $(views_defines_ane) \
	files.odb files.gds modes corners)
views_config_ane_eco := $(shell $(VIEWS_CONFIG) signoff/ane_eco.toml $(views_defines_ane_eco) \
	files.odb files.gds frozen.start modes corners)
VIEWS_ANE ?= $(word 1,$(views_config_ane))
VIEWS_ECO ?= $(word 1,$(views_config_ane_eco))
VIEWS_FROZEN ?= $(word 3,$(views_config_ane_eco))
views_database_ane = $(VIEWS_ANE)
views_database_ane_eco = $(VIEWS_ECO)
views_gds = $(word 2,$(views_config_$(1)))
views_modes = $(foreach word,$(views_config_$(1)),$(if $(findstring =,$(word)),$(word)))
views_corners = $(filter-out %.odb %.gds,$(foreach word,$(views_config_$(1)),$(if $(findstring =,$(word)),,$(word))))

views: views-ane views-ane_eco views-liberty

# ONE LEVEL
# Arguments: level, sign-off configuration.
define views_level
views-$(1)-database:
	@test -n "$(word 1,$(views_config_$(1)))" || { echo "views: cannot read $(2)"; exit 1; }
	@test "$$$$(realpath -m $(views_database_$(1)))" = "$$$$(realpath -m $(word 1,$(views_config_$(1))))" || \
		{ echo "views: $(views_database_$(1)) is not the database that $(2) names with [vars] $(or $(views_defines_$(1)),as given)"; exit 1; }
	@test -s $(views_database_$(1)) || { echo "views: no database $(views_database_$(1))"; exit 1; }

$(VIEWS_OUT)/$(1)/ane_top.gds: $(call views_gds,$(1)) | views-$(1)-database
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_OUT)/$(1)/ane_top.lef $(VIEWS_OUT)/$(1)/ane_top_timing.v $(VIEWS_OUT)/$(1)/ane_top_lvs.v &: \
		$(views_database_$(1)) scripts/views.tcl | views-$(1)-database
	mkdir -p $(VIEWS_OUT)/$(1) $(VIEWS_OUT)/logs
	ANE_ODB=$(views_database_$(1)) ANE_VIEWS=$(VIEWS_OUT)/$(1) \
		openroad -no_init -no_splash -exit scripts/views.tcl > $(VIEWS_OUT)/logs/$(1)_views.log 2>&1 || \
		{ tail -20 $(VIEWS_OUT)/logs/$(1)_views.log; exit 1; }

# The abstract carries no antenna values, so the gate and diffusion area on
# each port's net inside the block goes to the chip team as a table.
$(VIEWS_OUT)/$(1)/pin_antenna.txt: $(views_database_$(1)) scripts/pin_antenna.py | views-$(1)-database
	mkdir -p $$(@D) $(VIEWS_OUT)/logs
	ANE_ODB=$(views_database_$(1)) ANE_OUT=$$@.new openroad -python -exit scripts/pin_antenna.py \
		> $(VIEWS_OUT)/logs/$(1)_pin_antenna.log 2>&1 || { tail -5 $(VIEWS_OUT)/logs/$(1)_pin_antenna.log; exit 1; }
	grep "^pin antenna:" $(VIEWS_OUT)/logs/$(1)_pin_antenna.log
	mv $$@.new $$@

# Signoff's own extraction of the database at every sign-off corner. It
# is made again for a new database only, since it takes some minutes.
$(VIEWS_OUT)/extraction/$(1)/report.json: $(views_database_$(1)) | views-$(1)-database
	$$(SIGNOFF) run $(strip $(2) $(views_defines_$(1))) --only parasitics -j $(VIEWS_JOBS) --out $(VIEWS_OUT)/extraction/$(1)
	for corner in $(call views_corners,$(1)); do \
		test -s $(VIEWS_OUT)/extraction/$(1)/parasitics/$$$$corner.spef || \
			{ echo "views: no SPEF of $$$$corner in $(VIEWS_OUT)/extraction/$(1)"; exit 1; }; \
	done

$(VIEWS_OUT)/$(1)/ane_top_%.spef: $(VIEWS_OUT)/extraction/$(1)/report.json
	cp $(VIEWS_OUT)/extraction/$(1)/parasitics/$$*.spef $$@

views-$(1): views-$(1)-database $(addprefix $(VIEWS_OUT)/$(1)/ane_top,.gds .lef _timing.v _lvs.v) $(VIEWS_OUT)/$(1)/pin_antenna.txt \
		$(foreach corner,$(call views_corners,$(1)),$(VIEWS_OUT)/$(1)/ane_top_$(corner).spef) \
		$(foreach mode,$(call views_modes,$(1)),$(VIEWS_OUT)/$(1)/ane_top_$(firstword $(subst =, ,$(mode))).sdc)
	python3 scripts/check_lef.py $(VIEWS_OUT)/$(1)/ane_top.lef $(VIEWS_TABLE)
endef

# Each mode's constraints as sign-off reads them, joined in order.
# Arguments: level, mode, SDC files.
define views_sdc
$(VIEWS_OUT)/$(1)/ane_top_$(2).sdc: $(3)
	mkdir -p $$(@D)
	cat $$^ > $$@
endef

$(eval $(call views_level,ane,signoff/ane.toml))
$(eval $(call views_level,ane_eco,signoff/ane_eco.toml))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(call views_modes,$(level)),\
	$(eval $(call views_sdc,$(level),$(firstword $(subst =, ,$(mode))),$(subst $(views_comma), ,$(lastword $(subst =, ,$(mode))))))))

# CHANGED INSTANCES
# The frozen database must be the ECO's start that the configuration names.
views-ane_eco-database: views-ane_eco-frozen
views-ane_eco-frozen:
	@test "$$(realpath -m $(VIEWS_FROZEN))" = "$$(realpath -m $(word 3,$(views_config_ane_eco)))" || \
		{ echo "views: $(VIEWS_FROZEN) is not the start that signoff/ane_eco.toml names with [vars] $(or $(views_defines_ane_eco),as given)"; exit 1; }
	@test -s $(VIEWS_FROZEN) || { echo "views: no database $(VIEWS_FROZEN)"; exit 1; }

views-ane_eco: $(VIEWS_OUT)/ane_eco/changed_instances.txt

$(VIEWS_OUT)/ane_eco/changed_instances.txt: $(VIEWS_FROZEN) $(VIEWS_ECO) scripts/changed_instances.py | views-ane_eco-database
	mkdir -p $(@D)
	python3 scripts/changed_instances.py $(VIEWS_FROZEN) $(VIEWS_ECO) --out $@

# LIBERTY
# The timing models are written from the same databases, on signoff's own
# SPEF, into the same folders.
LIB_ANE_ODB := $(VIEWS_ANE)
LIB_ECO_ODB := $(VIEWS_ECO)
LIB_ANE_SPEF_DIR := $(VIEWS_OUT)/extraction/ane/parasitics
LIB_ECO_SPEF_DIR := $(VIEWS_OUT)/extraction/ane_eco/parasitics
LIB_OUT := $(VIEWS_OUT)
$(foreach level,$(VIEWS_LEVELS),$(eval $(VIEWS_OUT)/extraction/$(level)/parasitics/%.spef: \
	$(VIEWS_OUT)/extraction/$(level)/report.json ; @test -s $$@))
-include $(CURDIR)/views_liberty.mk
ifeq ($(wildcard $(CURDIR)/views_liberty.mk),)
views-liberty:
	@echo "views: views_liberty.mk is missing, so no Liberty views are built"; exit 1
endif

# TESTS
# The LEF check on three bad copies of the ane level's abstract, which
# must fail, then on both levels' abstracts. The changed-instance list on
# four bad databases, which must stop it, then on the ECO.
views-lef-test: $(VIEWS_OUT)/ane/ane_top.lef $(VIEWS_OUT)/ane_eco/ane_top.lef
	tests/views/lef_test.sh $(VIEWS_OUT)/ane/ane_top.lef $(VIEWS_TABLE) $(VIEWS_OUT)/lef_test
	python3 scripts/check_lef.py $(VIEWS_OUT)/ane_eco/ane_top.lef $(VIEWS_TABLE)

views-changes-test: | views-ane_eco-database
	tests/views/changes_test.sh $(VIEWS_FROZEN) $(VIEWS_ECO) $(VIEWS_OUT)/changes_test

views-test: views-lef-test views-changes-test

# COMMIT
# The views that signoff's rebuilt check compares go into views/ from the
# databases that the configurations name, never from a trial.
views_origins := $(sort $(foreach name,VIEWS_OUT VIEWS_ANE VIEWS_ECO VIEWS_FROZEN,$(origin $(name))))
ifneq ($(filter views-commit,$(MAKECMDGOALS)),)
ifneq ($(views_origins),file)
$(error views-commit takes the databases that signoff names and build/views; leave VIEWS_OUT, VIEWS_ANE, VIEWS_ECO and VIEWS_FROZEN unset)
endif
endif

views-commit: views
	for level in $(VIEWS_LEVELS); do \
		mkdir -p views/$$level && rm -f views/$$level/*.lib && \
		cp $(VIEWS_OUT)/$$level/ane_top.lef $(VIEWS_OUT)/$$level/*.lib views/$$level/ || exit 1; \
	done
	cp $(VIEWS_OUT)/ane_eco/changed_instances.txt views/ane_eco/
