# Layout stages with laypnr under OpenROAD-flow-scripts

PNR_EXE     ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8
FLOW_HOME   ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. The scan flops
# stay free for sizing, and DFFHQx4 has no scan twin.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

PNR_NETLIST_mte_tile ?= $(BUILD)/mte_tile/synth/mte_tile.v
PNR_SDC_mte_tile     ?= $(LAYOUT_ROOT)/constraints/mte_tile.sdc
PNR_NETLIST_mte_top  ?= $(BUILD)/mte_top/synth/mte_top.v
PNR_SDC_mte_top      ?= $(LAYOUT_ROOT)/constraints/mte_top.sdc

pnr_results = $(BUILD)/$(1)/pnr/results/asap7/$(1)/base

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The tile keeps
# 40 ps of its 50 ps skew budget across its registers, the rest for routing.
PNR_CTS_ARGS_mte_tile ?= -max_skew 40

# The top's global route starts with the noise cures off
PNR_PRE_GRT_mte_top ?= $(LAYOUT_ROOT)/tools/top_noise.tcl

# Run stages of the stock flow. The -o options keep it from synthesizing: the netlist
# is copied in as 1_2_yosys.v.
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/$(2)/config.mk WORK_HOME=$(BUILD)/$(1)/pnr \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) PROJECT_BUILD=$(abspath $(BUILD)) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST_$(1)) SDC_FILE=$(PNR_SDC_$(1)) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' PNR_CTS_ARGS='$(PNR_CTS_ARGS_$(1))' PRE_GLOBAL_ROUTE_TCL=$(PNR_PRE_GRT_$(1)) \
  -o $(call pnr_results,$(1))/1_2_yosys.v -o $(call pnr_results,$(1))/1_2_yosys.sdc

# Save each stage's database as DEF for the open tools
pnr_def = ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

# The tile's abstract and timing views, one corner a session so that each view keeps its own
# corner's delays, from a timing setup without the driving cell
PNR_ABSTRACT_STAGE ?= 6_final
pnr_abstract = $(call pnr_flow,mte_tile,tile) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/tile/abstract.tcl \
  RUN_LOG_NAME_STEM=abstract_$(1) VIEW_STAGE=$(PNR_ABSTRACT_STAGE) VIEW_CORNER=$(1) BLOCK_VIEW=1

$(BUILD)/mte_tile/layout/mte_tile.lef: $(call pnr_results,mte_tile)/$(PNR_ABSTRACT_STAGE).odb \
    $(LAYOUT_ROOT)/flow/tile/abstract.tcl
	mkdir -p $(@D)
	cp $(PNR_SDC_mte_tile) $(call pnr_results,mte_tile)/view.sdc
	$(call pnr_abstract,slow)
	$(call pnr_abstract,typical)
	$(call pnr_abstract,fast)
	cp $(addprefix $(call pnr_results,mte_tile)/mte_tile_,slow.lib typical.lib fast.lib) $(@D)
	cp $(call pnr_results,mte_tile)/mte_tile.lef $@

# One level: each stage starts over when its inputs or scripts change. The third argument
# lists further inputs of the netlist's database, the fourth further floorplan scripts.
define pnr_level
$(call pnr_results,$(1))/1_synth.odb: $(PNR_NETLIST_$(1)) $(PNR_SDC_$(1)) \
    $(LAYOUT_ROOT)/flow/$(2)/config.mk $(LAYOUT_ROOT)/flow/floorplan.mk $(3)
	mkdir -p $$(@D) $(BUILD)/$(1)/layout
	cp $(PNR_NETLIST_$(1)) $$(@D)/1_2_yosys.v
	cp $(PNR_SDC_$(1)) $$(@D)/1_2_yosys.sdc
	$$(call pnr_flow,$(1),$(2)) do-1_synth

$(call pnr_results,$(1))/2_floorplan.odb: $(call pnr_results,$(1))/1_synth.odb \
    $(LAYOUT_ROOT)/flow/$(2)/floorplan.tcl $(LAYOUT_ROOT)/flow/pins.tcl $(LAYOUT_ROOT)/flow/$(2)/pdn.tcl \
    $(LAYOUT_ROOT)/flow/landing.tcl $(wildcard $(LAYOUT_ROOT)/flow/$(2)/landing.tcl) $(LAYOUT_ROOT)/flow/scan_swap.tcl $(4)
	$$(call pnr_flow,$(1),$(2)) do-floorplan
	$(if $(wildcard $(LAYOUT_ROOT)/flow/$(2)/landing.tcl),cp $$(@D)/landing_points.toml $(BUILD)/$(1)/layout/)

$(call pnr_results,$(1))/3_place.odb: $(call pnr_results,$(1))/2_floorplan.odb $(LAYOUT_ROOT)/flow/scan_stitch.tcl \
    $(if $(wildcard $(LAYOUT_ROOT)/flow/$(2)/scan_stitch.tcl),$(LAYOUT_ROOT)/flow/$(2)/scan_stitch.tcl $(LAYOUT_ROOT)/flow/scan_procs.tcl)
	$$(call pnr_flow,$(1),$(2)) do-place

$(call pnr_results,$(1))/4_cts.odb: $(call pnr_results,$(1))/3_place.odb \
    $(wildcard $(LAYOUT_ROOT)/flow/$(2)/cts.tcl $(LAYOUT_ROOT)/flow/$(2)/post_cts.tcl $(LAYOUT_ROOT)/flow/$(2)/hold_cells.tcl)
	$$(call pnr_flow,$(1),$(2)) do-cts

$(call pnr_results,$(1))/5_1_grt.odb: $(call pnr_results,$(1))/4_cts.odb \
    $(wildcard $(LAYOUT_ROOT)/flow/$(2)/global_route.tcl $(LAYOUT_ROOT)/flow/$(2)/hold_cells.tcl) $(PNR_PRE_GRT_$(1))
	$$(call pnr_flow,$(1),$(2)) do-5_1_grt

$(call pnr_results,$(1))/5_route.odb: $(call pnr_results,$(1))/5_1_grt.odb \
    $(wildcard $(LAYOUT_ROOT)/flow/$(2)/detail_route.tcl)
	$$(call pnr_flow,$(1),$(2)) do-5_2_route
	$$(call pnr_flow,$(1),$(2)) do-5_3_fillcell
	$$(call pnr_flow,$(1),$(2)) do-5_route do-5_route.sdc

$(call pnr_results,$(1))/6_final.odb: $(call pnr_results,$(1))/5_route.odb
	$$(call pnr_flow,$(1),$(2)) do-finish

$(call pnr_results,$(1))/6_final.gds: $(call pnr_results,$(1))/6_final.odb
	$$(call pnr_flow,$(1),$(2)) do-gds

# Hand-off netlist, parasitics and constraints of the final stage
$(addprefix $(BUILD)/$(1)/layout/6_final.,v spef sdc): $(BUILD)/$(1)/layout/6_final.%: $(call pnr_results,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(call pnr_results,$(1))/6_final.$$* $$@

$(BUILD)/$(1)/layout/%.def: $(call pnr_results,$(1))/%.odb
	mkdir -p $$(@D)
	$$(call pnr_def,$$<,$$@)
endef

$(eval $(call pnr_level,mte_tile,tile,))
$(eval $(call pnr_level,mte_top,top,$(BUILD)/mte_tile/layout/mte_tile.lef $(LAYOUT_ROOT)/flow/top/setRC.tcl, \
  $(LAYOUT_ROOT)/scripts/pin_order.py))

# Time a saved stage at one corner
pnr_timing = $(call pnr_flow,$(1),$(2)) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/timing_report.tcl \
  RUN_LOG_NAME_STEM=timing_$(3)_$(4) TIMING_STAGE=$(3) TIMING_CORNER=$(4)
