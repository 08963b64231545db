include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# PLATFORM
# The kit update is a copy of the installed platform, made at build time
# by scripts/eco_platform.py. The SRAM views still come from the PDK.
ifeq ($(ANE_ECO_PLATFORM),)
  $(error ANE_ECO_PLATFORM must name the updated platform folder)
endif
export PLATFORM_DIR = $(ANE_ECO_PLATFORM)

# REPAIR
# Repair buffers are legalized beside locked cells afterwards, which costs
# part of the slack that repair reached.
export SETUP_SLACK_MARGIN = 0.05
