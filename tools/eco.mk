# Functional ECO on the routed top: synthesis of the patched top with gatesyn, the ECO in laypnr

# Every rule below is left out while eco/$(ECO)/ holds no patch
ifneq ($(and $(ECO),$(wildcard $(LAYOUT_ROOT)/eco/$(ECO)/*.patch)),)

ECO_TOP_FILES = $(call design_files,designs/mte_top_$(ECO).json)
ECO_NETLIST := $(BUILD)/$(ECO)/synth/mte_top.v

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

# The reference netlist for equivalence, synthesized as the frozen top was
$(ECO_NETLIST): $(BUILD)/$(ECO)/src/applied.txt constraints/mte_top.sdc $(SYNTH_SCRIPTS)
	@echo "synthesis: mte_top with $(ECO)"
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl mte_top $(@D) constraints/mte_top.sdc mte_tile $(SYNTH_THREADS) \
	  $(ECO_TOP_FILES) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/vt.txt

# The ECO on the routed top with laypnr, as a variant of the top's flow that runs
# flow/eco/$(ECO).tcl. Its result is the variant's routed stage, from which the flow's
# finish and GDS steps run as for the base.
ECO_LAYOUT := $(BUILD)/mte_top/pnr/results/asap7/mte_top/$(ECO)
ECO_SCRIPT := $(LAYOUT_ROOT)/flow/eco/$(ECO).tcl
ECO_THREADS ?= $(PNR_THREADS)
eco_flow = $(call pnr_flow,mte_top,top) FLOW_VARIANT=$(ECO) NUM_CORES=$(ECO_THREADS)

.PHONY: eco eco-route eco-final eco-gds

eco: eco-gds $(addprefix $(BUILD)/$(ECO)/layout/6_final.,def v spef sdc odb gds)

eco-route: $(ECO_LAYOUT)/5_route.odb
eco-final: $(ECO_LAYOUT)/6_final.odb
eco-gds: $(ECO_LAYOUT)/6_final.gds

$(ECO_LAYOUT)/5_route.odb: $(call pnr_results,mte_top)/6_final.odb $(ECO_SCRIPT) $(ECO_NETLIST)
	@echo "$(ECO): ECO on the routed top"
	mkdir -p $(@D)
	cp $(call pnr_results,mte_top)/6_final.odb $(@D)/$(ECO)_start.odb
	cp $(call pnr_results,mte_top)/6_final.sdc $(@D)/$(ECO)_start.sdc
	$(eco_flow) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_$(ECO)
	cp $(@D)/$(ECO)_start.sdc $(@D)/5_route.sdc

$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/5_route.odb
	$(eco_flow) do-finish

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.odb $(TILE_MERGE_GDS)
	$(eco_flow) do-gds

# The finish step writes the netlist, parasitics and constraints beside the database
$(addprefix $(BUILD)/$(ECO)/layout/6_final.,v spef sdc odb): $(BUILD)/$(ECO)/layout/6_final.%: $(ECO_LAYOUT)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_LAYOUT)/6_final.$* $@

$(BUILD)/$(ECO)/layout/6_final.gds: $(ECO_LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/$(ECO)/layout/6_final.def: $(ECO_LAYOUT)/6_final.odb
	mkdir -p $(@D)
	$(call pnr_def,$<,$@)

endif
