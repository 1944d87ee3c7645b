# Hand-off views of both levels, written by laypnr from the routed databases

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_SCRATCH ?= $(BUILD)/handoff_h
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS  := mte_tile mte_top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss ff
HANDOFF_SCRIPTS  = $(LAYOUT_ROOT)/flow/handoff

# The released database of each level: the top's is that of the ECO under work, if any
handoff_results = $(or $(HANDOFF_RESULTS_$(1)),$(call pnr_results,$(1)))
HANDOFF_RESULTS_mte_top ?= $(ECO_LAYOUT)

# The model may differ from flat timing by this much at any port
HANDOFF_TOLERANCE_PS ?= 1

.PHONY: handoff handoff-commit-views handoff-check-bad

# One laypnr session on a level's final database: level, script, log name, mode, corner, more settings
handoff_session = mkdir -p $(HANDOFF) $(HANDOFF_SCRATCH)/logs && \
  FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(abspath $(HANDOFF)) \
  HANDOFF_SCRATCH=$(abspath $(HANDOFF_SCRATCH)) HANDOFF_ODB=$(abspath $(call handoff_results,$(1)))/6_final.odb \
  HANDOFF_SDC=$(LAYOUT_ROOT)/constraints/$(1).sdc HANDOFF_MODE=$(4) HANDOFF_CORNER=$(5) $(6) \
  $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPTS)/$(2).tcl \
  > $(HANDOFF_SCRATCH)/logs/$(3).log 2>&1 || { tail -20 $(HANDOFF_SCRATCH)/logs/$(3).log; exit 1; }

# An SDC that sources a file or names a path of the installed tools does not stand alone
handoff_standalone = if grep -n -E '(^|[;{[:space:]])source[[:space:]]|/opt/' $(1); then \
  echo "handoff: FAIL, $(1) reads files of the installed tools"; exit 1; fi; echo "handoff: $(1) stands alone"

# The top's sessions read the tile's model of the same mode and corner
handoff_tile_model = $(if $(filter mte_top,$(1)),$(HANDOFF)/mte_tile_$(2)_$(3).lib)

# Timing model, reports and, at SS, the mode's constraints: level, mode, corner
define handoff_corner
$(HANDOFF)/$(1)_$(2)_$(3).lib: $(HANDOFF)/$(1).spef $(call handoff_tile_model,$(1),$(2),$(3)) \
    $(HANDOFF_SCRIPTS)/model.tcl $(LAYOUT_ROOT)/constraints/$(1).sdc
	@echo "handoff: $(1) timing model, $(2) at $(3)"
	@$$(call handoff_session,$(1),model,$(1)_model_$(2)_$(3),$(2),$(3))

$(HANDOFF)/reports/$(1)_$(2)_$(3).rpt $(if $(filter ss,$(3)),$(HANDOFF)/$(1)_$(2).sdc) &: $(HANDOFF)/$(1).spef \
    $(call handoff_tile_model,$(1),$(2),$(3)) $(HANDOFF_SCRIPTS)/timing.tcl $(LAYOUT_ROOT)/constraints/$(1).sdc
	@echo "handoff: $(1) timing report, $(2) at $(3)"
	@$$(call handoff_session,$(1),timing,$(1)_timing_$(2)_$(3),$(2),$(3))
	@$(if $(filter ss,$(3)),$$(call handoff_standalone,$(HANDOFF)/$(1)_$(2).sdc))

# Compare the model with flat timing of the routed level, port by port
$(HANDOFF_SCRATCH)/$(1)/compare_$(2)_$(3).tsv: $(HANDOFF)/$(1)_$(2)_$(3).lib $(HANDOFF)/$(1).lef \
    $(if $(filter mte_top,$(1)),$(HANDOFF)/mte_tile.v $(HANDOFF)/mte_tile.spef) $(HANDOFF_SCRIPTS)/compare.tcl
	@echo "handoff: $(1) model against flat timing, $(2) at $(3)"
	@$$(call handoff_session,$(1),compare,$(1)_flat_$(2)_$(3),$(2),$(3),COMPARE_SIDE=flat)
	@$$(call handoff_session,$(1),compare,$(1)_compare_$(2)_$(3),$(2),$(3),COMPARE_SIDE=model \
	  COMPARE_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS))
	@grep '^handoff: [0-9]* ports compared' $(HANDOFF_SCRATCH)/logs/$(1)_compare_$(2)_$(3).log
endef

# Netlists, abstract, parasitics and GDS of one level
define handoff_level
$(addprefix $(HANDOFF)/$(1),.v _supply.v .lef .spef) &: $(call handoff_results,$(1))/6_final.odb \
    $(HANDOFF_SCRIPTS)/extract.tcl $(HANDOFF_SCRIPTS)/load.tcl
	@echo "handoff: $(1) netlists, abstract and parasitics"
	@$$(call handoff_session,$(1),extract,$(1)_extract)

$(HANDOFF)/$(1).gds: $(call handoff_results,$(1))/6_final.gds $(if $(filter mte_top,$(1)),$(HANDOFF)/mte_tile.gds) \
    $(LAYOUT_ROOT)/scripts/check_gds_merge.py
	mkdir -p $$(@D)
	$(PYTHON) $(LAYOUT_ROOT)/scripts/check_gds_merge.py --gds $$< --top $(1) $(addprefix --library ,$(PLATFORM_CELL_GDS)) \
	  $(if $(filter mte_top,$(1)),--block mte_tile=$(HANDOFF)/mte_tile.gds)
	cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(mode),$(corner)))))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

$(HANDOFF)/mte_top_pin_order.txt: $(BUILD)/mte_top/pin_order.txt
	mkdir -p $(@D)
	cp $< $@

# Every view of both levels
HANDOFF_VIEWS = $(HANDOFF)/mte_top_pin_order.txt $(foreach level,$(HANDOFF_LEVELS), \
  $(addprefix $(HANDOFF)/$(level),.gds .lef .v _supply.v .spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(mode)_$(corner).lib $(HANDOFF)/reports/$(level)_$(mode)_$(corner).rpt)))
HANDOFF_COMPARISONS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SCRATCH)/$(level)/compare_$(mode)_$(corner).tsv)))

$(HANDOFF)/manifest.csv: $(HANDOFF_VIEWS) $(LAYOUT_ROOT)/scripts/handoff_manifest.py
	$(PYTHON) $(LAYOUT_ROOT)/scripts/handoff_manifest.py --folder $(HANDOFF) --output $@

handoff: $(HANDOFF)/manifest.csv $(HANDOFF_COMPARISONS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views and their manifest in $(HANDOFF), $(words $(HANDOFF_COMPARISONS)) models checked"

# Copy the abstracts and timing models that integration reads over the committed ones
HANDOFF_COMMITTED = $(foreach level,$(HANDOFF_LEVELS),$(level).lef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner).lib)))

handoff-commit-views: handoff
	mkdir -p $(LAYOUT_ROOT)/views
	@for view in $(HANDOFF_COMMITTED); do \
	  if cmp -s $(HANDOFF)/$$view $(LAYOUT_ROOT)/views/$$view; then echo "handoff: views/$$view unchanged"; \
	  else cp $(HANDOFF)/$$view $(LAYOUT_ROOT)/views/$$view; echo "handoff: views/$$view copied"; fi; \
	done

# See the checks fail: an SDC that sources a file of the installed tools, a top GDS whose
# tile cell is empty, a top GDS that holds the standard cells twice, a folder that lacks most
# views, and the SS model timed against the flat tile at FF
HANDOFF_BAD = HANDOFF_DIR=$(abspath $(HANDOFF_SCRATCH))/bad/handoff HANDOFF_SCRATCH=$(abspath $(HANDOFF_SCRATCH))/bad

handoff-check-bad: $(HANDOFF)/mte_top.gds $(HANDOFF)/mte_tile_func_ss.lib $(HANDOFF)/mte_tile.lef
	mkdir -p $(HANDOFF_SCRATCH)/bad/handoff
	! ( $(call handoff_standalone,$(LAYOUT_ROOT)/constraints/mte_top.sdc) )
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); layout.cell("mte_tile").clear(); layout.write(sys.argv[2])' \
	  $(HANDOFF)/mte_top.gds $(HANDOFF_SCRATCH)/bad/mte_top.gds
	! $(PYTHON) $(LAYOUT_ROOT)/scripts/check_gds_merge.py --gds $(HANDOFF_SCRATCH)/bad/mte_top.gds --top mte_top \
	  $(addprefix --library ,$(PLATFORM_CELL_GDS)) --block mte_tile=$(HANDOFF)/mte_tile.gds
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); [layout.read(path) for path in sys.argv[1:-1]]; layout.write(sys.argv[-1])' \
	  $(HANDOFF)/mte_top.gds $(PLATFORM_CELL_GDS) $(HANDOFF_SCRATCH)/bad/mte_top_doubled.gds
	! $(PYTHON) $(LAYOUT_ROOT)/scripts/check_gds_merge.py --gds $(HANDOFF_SCRATCH)/bad/mte_top_doubled.gds --top mte_top \
	  $(addprefix --library ,$(PLATFORM_CELL_GDS)) --block mte_tile=$(HANDOFF)/mte_tile.gds \
	  | tee $(HANDOFF_SCRATCH)/bad/gds_doubled.log
	grep 'FAIL, .* holds shapes twice' $(HANDOFF_SCRATCH)/bad/gds_doubled.log
	cp $(HANDOFF)/mte_tile.v $(HANDOFF)/mte_tile.lef $(HANDOFF)/mte_tile.spef $(HANDOFF_SCRATCH)/bad/handoff
	! $(PYTHON) $(LAYOUT_ROOT)/scripts/handoff_manifest.py --folder $(HANDOFF_SCRATCH)/bad/handoff \
	  --output $(HANDOFF_SCRATCH)/bad/manifest.csv
	cp $(HANDOFF)/mte_tile_func_ss.lib $(HANDOFF_SCRATCH)/bad/handoff/mte_tile_func_ff.lib
	$(call handoff_session,mte_tile,compare,bad_flat,func,ff,$(HANDOFF_BAD) COMPARE_SIDE=flat)
	! ( $(call handoff_session,mte_tile,compare,bad_compare,func,ff,$(HANDOFF_BAD) COMPARE_SIDE=model \
	  COMPARE_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS)) )
	grep '^handoff: FAIL' $(HANDOFF_SCRATCH)/logs/bad_compare.log
	@echo "handoff: every check failed on its bad input"
