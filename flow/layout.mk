# Layout targets

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(LAYOUT_ROOT)/build
PYTHON ?= python3

include $(LAYOUT_ROOT)/tools/pnr.mk

.PHONY: floorplan-tile place-tile timing-place-tile cts-tile grt-tile route-tile final-tile gds-tile views-tile
.PHONY: timing-cts-tile timing-grt-tile timing-route-tile timing-final-tile image-tile
.PHONY: floorplan-top place-top timing-place-top cts-top grt-top route-top final-top gds-top pin-order
.PHONY: timing-cts-top timing-grt-top timing-route-top image-top
.PHONY: floorplan-check floorplan-check-tile floorplan-check-top floorplan-check-bad floorplan-check-bad-top
.PHONY: floorplan-check-swapped-top floorplan-check-final-top floorplan-check-final-tile floorplan-check-nospares
.PHONY: floorplan-check-bad-spares

floorplan-tile: $(BUILD)/mte_tile/layout/2_floorplan.def
place-tile: $(BUILD)/mte_tile/layout/3_place.def

# The placement stage adds the spare cells from each level's plan
$(call pnr_results,mte_tile)/3_place.odb: $(LAYOUT_ROOT)/flow/spares.tcl $(LAYOUT_ROOT)/flow/tile/spares.txt \
  $(LAYOUT_ROOT)/flow/scan_procs.tcl
$(call pnr_results,mte_top)/3_place.odb: $(LAYOUT_ROOT)/flow/spares.tcl $(LAYOUT_ROOT)/flow/top/spares.txt

# Time the placed tile at the slow corner
timing-place-tile: place-tile
	$(call pnr_timing,mte_tile,tile,3_place,slow)

# Clock tree, global route, detailed route with fill cells, and the final database with its
# netlist, parasitics and constraints
cts-tile: $(BUILD)/mte_tile/layout/4_cts.def
grt-tile: $(BUILD)/mte_tile/layout/5_1_grt.def
route-tile: $(BUILD)/mte_tile/layout/5_route.def
final-tile: $(addprefix $(BUILD)/mte_tile/layout/6_final.,def v spef sdc)
gds-tile: $(call pnr_results,mte_tile)/6_final.gds

# The tile as the top's GDS merge reads it, without the shapes of its standard cells
TILE_MERGE_GDS ?= $(BUILD)/mte_tile/layout/mte_tile_macro.gds
PLATFORM_CELL_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)

# Strip the standard cells, which the merge takes from the platform. Left in, they would be
# added to the platform's cells of the same name, so every shape would stand twice.
$(TILE_MERGE_GDS): $(call pnr_results,mte_tile)/6_final.gds $(LAYOUT_ROOT)/scripts/strip_gds_cells.py
	mkdir -p $(@D)
	$(PYTHON) $(LAYOUT_ROOT)/scripts/strip_gds_cells.py --gds $< --top mte_tile \
	  $(addprefix --library ,$(PLATFORM_CELL_GDS)) --output $@

# Views of the routed tile for the top: LEF and a timing view for each corner
views-tile: $(BUILD)/mte_tile/layout/mte_tile.lef $(LAYOUT_ROOT)/signoff/mte_tile.landing.toml

# Keep a committed copy of the tile's supply landing points, so that its sign-off
# configuration can be read before the floorplan is built
$(LAYOUT_ROOT)/signoff/mte_tile.landing.toml: $(BUILD)/mte_tile/layout/landing_points.toml
	cmp -s $< $@ || cp $< $@

# Time a saved stage of the tile at one corner (TIMING_CORNER, slow by default)
TIMING_CORNER ?= slow
timing-cts-tile: cts-tile
	$(call pnr_timing,mte_tile,tile,4_cts,$(TIMING_CORNER))
timing-grt-tile: grt-tile
	$(call pnr_timing,mte_tile,tile,5_1_grt,$(TIMING_CORNER))
timing-route-tile: route-tile
	$(call pnr_timing,mte_tile,tile,5_route,$(TIMING_CORNER))
timing-final-tile: final-tile
	$(call pnr_timing,mte_tile,tile,6_final,$(TIMING_CORNER))

# Draw the routed tile for the documents, small enough to commit
image-tile: $(BUILD)/mte_tile/layout/6_final.def $(LAYOUT_ROOT)/flow/image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(LAYOUT_ROOT)/doc/images/mte_tile.png IMAGE_RESOLUTION=0.16 \
	  QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 2 $(LAYOUT_ROOT)/flow/image.tcl

floorplan-top: $(BUILD)/mte_top/layout/2_floorplan.def
place-top: $(BUILD)/mte_top/layout/3_place.def

# Draw the top for the documents at its latest stage, with the tiles as their abstracts. Cells
# show only at 0.25 um a pixel or finer, so the picture is drawn there and then scaled down.
TOP_IMAGE_STAGE ?= 6_final
image-top: $(BUILD)/mte_top/layout/$(TOP_IMAGE_STAGE).def $(LAYOUT_ROOT)/flow/image.tcl
	IMAGE_DEF=$< IMAGE_LEFS=$(BUILD)/mte_tile/layout/mte_tile.lef IMAGE_FILE=$(BUILD)/mte_top/layout/mte_top_full.png \
	  IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 2 \
	  $(LAYOUT_ROOT)/flow/image.tcl
	convert $(BUILD)/mte_top/layout/mte_top_full.png -resize 55% -colors 64 $(LAYOUT_ROOT)/doc/images/mte_top.png

# Time the placed top at the slow corner
timing-place-top: place-top
	$(call pnr_timing,mte_top,top,3_place,slow)

# Clock tree, global route, detailed route and the final database of the top
cts-top: $(BUILD)/mte_top/layout/4_cts.def
grt-top: $(BUILD)/mte_top/layout/5_1_grt.def
route-top: $(BUILD)/mte_top/layout/5_route.def
final-top: $(addprefix $(BUILD)/mte_top/layout/6_final.,def v spef sdc)
gds-top: $(call pnr_results,mte_top)/6_final.gds
$(call pnr_results,mte_top)/6_final.gds: $(TILE_MERGE_GDS)

# Time a saved stage of the top at one corner (TIMING_CORNER, slow by default)
timing-cts-top: cts-top
	$(call pnr_timing,mte_top,top,4_cts,$(TIMING_CORNER))
timing-grt-top: grt-top
	$(call pnr_timing,mte_top,top,5_1_grt,$(TIMING_CORNER))
timing-route-top: route-top
	$(call pnr_timing,mte_top,top,5_route,$(TIMING_CORNER))

# The top's floorplan writes the south-edge pin order for its die, from the memory partition's
# bus order, and places those pins from it
pin-order: $(BUILD)/mte_top/pin_order.txt
$(BUILD)/mte_top/pin_order.txt: $(call pnr_results,mte_top)/2_floorplan.odb
	test -s $@
	touch $@

# Hold the placed designs to the floorplan and scan targets
floorplan-check: floorplan-check-tile floorplan-check-top

floorplan-check-tile: $(BUILD)/mte_tile/layout/3_place.def
	$(PYTHON) $(LAYOUT_ROOT)/scripts/floorplan_check.py --level mte_tile --def $<

floorplan-check-top: $(BUILD)/mte_top/layout/3_place.def $(BUILD)/mte_top/pin_order.txt
	$(PYTHON) $(LAYOUT_ROOT)/scripts/floorplan_check.py --level mte_top --def $< \
	  --lef $(BUILD)/mte_tile/layout/mte_tile.lef --pin-order $(BUILD)/mte_top/pin_order.txt \
	  --landing $(BUILD)/mte_tile/layout/landing_points.toml

# The same check on the routed top, where the strip's utilization counts the clock tree,
# hold and repair buffers
floorplan-check-final-top: $(BUILD)/mte_top/layout/6_final.def $(BUILD)/mte_top/pin_order.txt
	$(PYTHON) $(LAYOUT_ROOT)/scripts/floorplan_check.py --level mte_top --def $< \
	  --lef $(BUILD)/mte_tile/layout/mte_tile.lef --pin-order $(BUILD)/mte_top/pin_order.txt \
	  --landing $(BUILD)/mte_tile/layout/landing_points.toml

# The same check on the routed tile, where its utilization counts the clock tree, repair
# buffers and spare cells
floorplan-check-final-tile: $(BUILD)/mte_tile/layout/6_final.def
	$(PYTHON) $(LAYOUT_ROOT)/scripts/floorplan_check.py --level mte_tile --def $<

# See the check fail on both placed levels with their spare cells taken out
floorplan-check-nospares: $(BUILD)/mte_tile/layout/3_place.def $(BUILD)/mte_top/layout/3_place.def $(BUILD)/mte_top/pin_order.txt
	awk '/^COMPONENTS/,/^END COMPONENTS/ {if ($$2 ~ /^spare_/) next} {print}' $(BUILD)/mte_tile/layout/3_place.def \
	  > $(BUILD)/mte_tile/layout/nospares_tile.def
	! $(PYTHON) $(LAYOUT_ROOT)/scripts/floorplan_check.py --level mte_tile --def $(BUILD)/mte_tile/layout/nospares_tile.def \
	  | tee $(BUILD)/mte_tile/layout/nospares_tile.log
	grep 'FAIL spare cells' $(BUILD)/mte_tile/layout/nospares_tile.log
	awk '/^COMPONENTS/,/^END COMPONENTS/ {if ($$2 ~ /^spare_/) next} {print}' $(BUILD)/mte_top/layout/3_place.def \
	  > $(BUILD)/mte_top/layout/nospares_top.def
	! $(PYTHON) $(LAYOUT_ROOT)/scripts/floorplan_check.py --level mte_top --def $(BUILD)/mte_top/layout/nospares_top.def \
	  --lef $(BUILD)/mte_tile/layout/mte_tile.lef --pin-order $(BUILD)/mte_top/pin_order.txt \
	  --landing $(BUILD)/mte_tile/layout/landing_points.toml | tee $(BUILD)/mte_top/layout/nospares_top.log
	grep 'FAIL spare cells' $(BUILD)/mte_top/layout/nospares_top.log
	grep 'FAIL spare reach' $(BUILD)/mte_top/layout/nospares_top.log

# See the check fail on the placed top widened by 40 um, off its die ratio and margins
floorplan-check-bad-top: $(BUILD)/mte_top/layout/3_place.def $(BUILD)/mte_top/pin_order.txt
	awk '/^DIEAREA/ {$$7 += 40000} {print}' $< > $(BUILD)/mte_top/layout/bad_top.def
	! $(PYTHON) $(LAYOUT_ROOT)/scripts/floorplan_check.py --level mte_top --def $(BUILD)/mte_top/layout/bad_top.def \
	  --lef $(BUILD)/mte_tile/layout/mte_tile.lef --pin-order $(BUILD)/mte_top/pin_order.txt \
	  --landing $(BUILD)/mte_tile/layout/landing_points.toml

# See the check fail on the placed top with two south pins swapped, opa_data[0] and opa_data[1]
floorplan-check-swapped-top: $(BUILD)/mte_top/layout/3_place.def $(BUILD)/mte_top/pin_order.txt
	sed '/^ *- opa_data\[[01]\] + NET /y/01/10/' $< > $(BUILD)/mte_top/layout/swapped_top.def
	! $(PYTHON) $(LAYOUT_ROOT)/scripts/floorplan_check.py --level mte_top --def $(BUILD)/mte_top/layout/swapped_top.def \
	  --lef $(BUILD)/mte_tile/layout/mte_tile.lef --pin-order $(BUILD)/mte_top/pin_order.txt \
	  --landing $(BUILD)/mte_tile/layout/landing_points.toml | tee $(BUILD)/mte_top/layout/swapped_top.log
	grep 'FAIL south pins' $(BUILD)/mte_top/layout/swapped_top.log

# See the check fail on a tile layout that breaks its targets
floorplan-check-bad:
	! $(PYTHON) $(LAYOUT_ROOT)/scripts/floorplan_check.py --level mte_tile \
	  --def $(LAYOUT_ROOT)/tests/cases/floorplan_check/bad_tile.def

# See the spare checks fail on a tile whose clusters break the plan: a missing gate, an open
# input and a flop clocked from a logic cell
floorplan-check-bad-spares:
	mkdir -p $(BUILD)/mte_tile/layout
	! $(PYTHON) $(LAYOUT_ROOT)/scripts/floorplan_check.py --level mte_tile \
	  --def $(LAYOUT_ROOT)/tests/cases/floorplan_check/bad_spares_tile.def | tee $(BUILD)/mte_tile/layout/bad_spares_tile.log
	grep 'FAIL spare cells: .*accumulate_0 holds' $(BUILD)/mte_tile/layout/bad_spares_tile.log
	grep 'FAIL spare connections: .*spare_control_0_INVx1_0/A not tied' $(BUILD)/mte_tile/layout/bad_spares_tile.log
	grep 'FAIL spare clocks: .*control_0' $(BUILD)/mte_tile/layout/bad_spares_tile.log
