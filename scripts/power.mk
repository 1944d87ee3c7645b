# Power by cell class on the sign-off workload

POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
POWER_BUILD ?= $(POWER_ROOT)/build
POWER_OUT ?= $(POWER_ROOT)/build/power

# Sign-off's figure comes from OpenROAD's timer, so the same timer is used here
POWER_TIMER ?= openroad

# Inputs of one level from a build tree: the routed and placed layouts, and the
# typical parasitics and workload activity of that level's sign-off run. The
# routed SDC names the slow library in its drivers, so the source SDC is read.
power_env = POWER_DESIGN=$(1) POWER_OUT=$(POWER_OUT) \
  POWER_DEF=$(POWER_BUILD)/$(1)/layout/6_final.def \
  POWER_PLACED_DEF=$(POWER_BUILD)/$(1)/layout/3_place.def \
  POWER_SPEF=$(POWER_BUILD)/signoff/$(1)/parasitics/TT.spef \
  POWER_ACTIVITY=$(POWER_BUILD)/signoff/$(1)/activity/activity.tcl \
  POWER_SDC=$(POWER_ROOT)/constraints/$(1).sdc \
  TILE_VIEWS=$(POWER_BUILD)/mte_tile/layout \
  POWER_TILE_CLASSES=$(POWER_OUT)/mte_tile_classes.tsv
power_run = cd $(POWER_ROOT) && $(call power_env,$(1)) $(POWER_TIMER) -no_splash -no_init -threads 1 -exit scripts/power_classes.tcl

.PHONY: power-classes power-classes-bad

# Tile first, since the top's table counts 16 of it
power-classes:
	@mkdir -p $(POWER_OUT)
	@for level in mte_tile mte_top; do \
	  log=$(POWER_OUT)/$$level.log; \
	  echo "power classes: $$level from $(POWER_BUILD), log $$log"; \
	  ($(call power_run,$$level)) > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	  grep '^power classes: \(.*annotated\|total\|top and\)' $$log; \
	done

# See it fail on a build tree without the tile's workload activity
power-classes-bad:
	@mkdir -p $(POWER_OUT)/bad/signoff/mte_tile/parasitics $(POWER_OUT)/bad/mte_tile
	@ln -sfn $(abspath $(POWER_BUILD))/mte_tile/layout $(POWER_OUT)/bad/mte_tile/layout
	@ln -sf $(abspath $(POWER_BUILD))/signoff/mte_tile/parasitics/TT.spef $(POWER_OUT)/bad/signoff/mte_tile/parasitics/TT.spef
	! $(MAKE) --no-print-directory -f $(POWER_ROOT)/scripts/power.mk power-classes POWER_BUILD=$(POWER_OUT)/bad POWER_OUT=$(POWER_OUT)/bad/out
