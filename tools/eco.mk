# Functional ECO eco1: synthesis of the patched top with gatesyn

ECO1_TOP_FILES = $(call design_files,designs/mte_top_eco1.json)
ECO1_NETLIST := $(BUILD)/eco1/synth/mte_top.v

.PHONY: eco-synth

eco-synth: $(ECO1_NETLIST)

# The reference netlist for equivalence, synthesized as the frozen top was
$(ECO1_NETLIST): $(BUILD)/eco1/src/applied.txt constraints/mte_top.sdc $(SYNTH_SCRIPTS)
	@echo "synthesis: mte_top with eco1"
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl mte_top $(@D) constraints/mte_top.sdc mte_tile $(SYNTH_THREADS) \
	  $(ECO1_TOP_FILES) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/vt.txt

# The ECO on the routed top with laypnr, as a variant of the top's flow. Its result is the
# variant's routed stage, from which the flow's finish and GDS steps run as for the base.
ECO1_LAYOUT := $(BUILD)/mte_top/pnr/results/asap7/mte_top/eco1
ECO1_THREADS ?= $(PNR_THREADS)
eco1_flow = $(call pnr_flow,mte_top,top) FLOW_VARIANT=eco1 NUM_CORES=$(ECO1_THREADS)

.PHONY: eco eco-route eco-final eco-gds

eco: eco-gds $(addprefix $(BUILD)/eco1/layout/6_final.,def v spef sdc odb gds)

eco-route: $(ECO1_LAYOUT)/5_route.odb
eco-final: $(ECO1_LAYOUT)/6_final.odb
eco-gds: $(ECO1_LAYOUT)/6_final.gds

$(ECO1_LAYOUT)/5_route.odb: $(call pnr_results,mte_top)/6_final.odb $(LAYOUT_ROOT)/flow/eco/eco1.tcl $(ECO1_NETLIST)
	@echo "eco1: ECO on the routed top"
	mkdir -p $(@D)
	cp $(call pnr_results,mte_top)/6_final.odb $(@D)/eco1_start.odb
	cp $(call pnr_results,mte_top)/6_final.sdc $(@D)/eco1_start.sdc
	$(eco1_flow) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco/eco1.tcl RUN_LOG_NAME_STEM=5_eco1
	cp $(@D)/eco1_start.sdc $(@D)/5_route.sdc

$(ECO1_LAYOUT)/6_final.odb: $(ECO1_LAYOUT)/5_route.odb
	$(eco1_flow) do-finish

$(ECO1_LAYOUT)/6_final.gds: $(ECO1_LAYOUT)/6_final.odb $(TILE_MERGE_GDS)
	$(eco1_flow) do-gds

# The finish step writes the netlist, parasitics and constraints beside the database
$(addprefix $(BUILD)/eco1/layout/6_final.,v spef sdc odb): $(BUILD)/eco1/layout/6_final.%: $(ECO1_LAYOUT)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO1_LAYOUT)/6_final.$* $@

$(BUILD)/eco1/layout/6_final.gds: $(ECO1_LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/eco1/layout/6_final.def: $(ECO1_LAYOUT)/6_final.odb
	mkdir -p $(@D)
	$(call pnr_def,$<,$@)
