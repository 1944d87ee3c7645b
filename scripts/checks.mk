# Own checks of the targets that sign-off does not measure

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
PYTHON ?= python3

# The timer is the router's own where its include names it, else OpenROAD
CHECK_TIMER = $(or $(PNR_EXE),openroad)
check_timer = cd $(CHECKS_ROOT) && $(1) $(CHECK_TIMER) -exit -no_init -threads 1 $(2)

.PHONY: check-vt check-vt-bad check-skew check-skew-bad flat-timing flat-paths flat-paths-bad check-ir check-ir-bad
.PHONY: fourstate fourstate-bad scan-sim scan-sim-bad checks checks-bad FORCE_CHECKS

checks: check-vt check-skew flat-timing flat-paths check-ir fourstate scan-sim
checks-bad: check-vt-bad check-skew-bad flat-paths-bad check-ir-bad fourstate-bad scan-sim-bad

# Netlists and parasitics of each stage. Only the placed netlists are made here, so that a
# check never starts synthesis or layout.
level_synth = $(CHECKS_ROOT)/build/$(1)/synth/$(1).v
level_placed = $(CHECKS_BUILD)/placed/$(1).v
level_final = $(if $(filter mte_top,$(1)),$(TOP_FINAL_NETLIST),$(CHECKS_ROOT)/build/$(1)/layout/6_final.v)
level_spef = $(if $(filter mte_top,$(1)),$(TOP_FINAL_SPEF),$(CHECKS_ROOT)/build/$(1)/layout/6_final.spef)

# The routed top under check, the frozen one unless an ECO names its own
TOP_FINAL_NETLIST ?= $(CHECKS_ROOT)/build/mte_top/layout/6_final.v
TOP_FINAL_SPEF ?= $(CHECKS_ROOT)/build/mte_top/layout/6_final.spef
TOP_SCAN_REPORT ?=
TOP_SIGNOFF_NAME ?= mte_top
TOP_SIGNOFF_REPORT ?= $(CHECKS_ROOT)/build/signoff/$(TOP_SIGNOFF_NAME)/report.json
TOP_DESIGN ?= designs/mte_top.json
level_odb = $(CHECKS_ROOT)/build/$(1)/pnr/results/asap7/$(1)/base/$(2).odb

# Write the placed netlists from the router's database, which only the router reads. The
# database is no prerequisite, so that make never reruns the layout flow for a check.
$(CHECKS_BUILD)/placed/%.v: FORCE_CHECKS
	@mkdir -p $(@D)
	@odb=$(call level_odb,$*,3_place); \
	if [ ! -f $$odb ]; then echo "checks: $$odb is missing"; exit 1; fi; \
	if [ ! -f $@ ] || [ $$odb -nt $@ ]; then \
	  $(call check_timer,ODB_FILE=$$odb NETLIST_FILE=$@,scripts/write_netlist.tcl) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }; \
	  echo "checks: wrote $@"; \
	fi

FORCE_CHECKS:

# SLVT share, on the synthesized netlists unless VT_STAGE=final
VT_STAGE ?= synth
check-vt:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_vt_share.py --stage $(VT_STAGE)

# See it fail on a tile netlist with every LVT cell turned SLVT
check-vt-bad:
	mkdir -p $(CHECKS_BUILD)/vt
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(call level_synth,mte_tile) > $(CHECKS_BUILD)/vt/all_slvt_tile.v
	! $(PYTHON) $(CHECKS_ROOT)/scripts/check_vt_share.py --tile $(CHECKS_BUILD)/vt/all_slvt_tile.v

# Clock skew at every corner on the routed levels: tile, top, then flat. Every run goes
# on after a miss, so that the report shows all nine.
SKEW_CORNERS ?= slow typical fast
SKEW_ENV = CHECK_OUT=$(CHECKS_BUILD)/skew TILE_VIEWS=$(CHECKS_ROOT)/build/mte_tile/layout \
  TILE_NETLIST=$(call level_final,mte_tile) TILE_SPEF=$(call level_spef,mte_tile) \
  TOP_NETLIST=$(call level_final,mte_top) TOP_SPEF=$(call level_spef,mte_top)

check-skew:
	@mkdir -p $(CHECKS_BUILD)/skew
	@failed=0; \
	for scope in tile top flat; do \
	  for corner in $(SKEW_CORNERS); do \
	    log=$(CHECKS_BUILD)/skew/$${scope}_$$corner.log; \
	    $(call check_timer,$(SKEW_ENV) CHECK_SCOPE=$$scope CHECK_CORNER=$$corner,scripts/check_skew.tcl) > $$log 2>&1 \
	      || failed=$$((failed + 1)); \
	    grep '^skew: \(.*latency\|PASS\|FAIL\|no \)' $$log || echo "skew: $$scope $$corner: FAIL, see $$log"; \
	  done; \
	done; \
	echo "skew: $$failed of 9 runs failed"; test $$failed -eq 0

# See it fail on the synthesized tile, which has no clock tree
check-skew-bad:
	@mkdir -p $(CHECKS_BUILD)/skew_bad
	! ($(call check_timer,CHECK_OUT=$(CHECKS_BUILD)/skew_bad CHECK_SCOPE=tile CHECK_CORNER=slow TILE_NETLIST=$(call level_synth,mte_tile),scripts/check_skew.tcl))

# Flat timing at SS and FF on the latest stage that both levels have reached
both_levels = $(and $(wildcard $(call $(1),mte_tile,$(2))),$(wildcard $(call $(1),mte_top,$(2))))
FLAT_STAGE ?= $(if $(call both_levels,level_final),final,$(if $(call both_levels,level_odb,3_place),placed,synth))
FLAT_NETLISTS = $(call level_$(FLAT_STAGE),mte_tile) $(call level_$(FLAT_STAGE),mte_top)
FLAT_ENV = CHECK_OUT=$(CHECKS_BUILD)/flat_$(FLAT_STAGE) \
  TILE_NETLIST=$(call level_$(FLAT_STAGE),mte_tile) TOP_NETLIST=$(call level_$(FLAT_STAGE),mte_top) \
  $(if $(filter final,$(FLAT_STAGE)),TILE_SPEF=$(call level_spef,mte_tile) TOP_SPEF=$(call level_spef,mte_top))

flat-timing: $(filter $(CHECKS_BUILD)/%,$(FLAT_NETLISTS))
	@mkdir -p $(CHECKS_BUILD)/flat_$(FLAT_STAGE)
	@echo "flat timing: $(FLAT_STAGE) netlists"
	@failed=0; \
	for corner in slow fast; do \
	  log=$(CHECKS_BUILD)/flat_$(FLAT_STAGE)/$$corner.log; \
	  $(call check_timer,$(FLAT_ENV) CHECK_CORNER=$$corner,scripts/flat_timing.tcl) > $$log 2>&1 || failed=$$((failed + 1)); \
	  grep '^flat timing: \(corner\|PASS\|FAIL\|no SPEF\)' $$log || echo "flat timing: $$corner: FAIL, see $$log"; \
	done; \
	test $$failed -eq 0

# The tile's port budgets against flat timing, in each mode at SS and FF, both ways: a
# budget that lets the tile alone see more slack on a port than flat timing sees there in
# the worst of the 16 tiles fails. In func at SS the worst flat paths of each group are
# also timed in each level alone: the top with the tile's views, the tile with its budgets.
# The four flat sessions run side by side, then the four tile sessions.
TILE_FINAL_NETLIST ?= $(call level_final,mte_tile)
TILE_FINAL_SPEF ?= $(call level_spef,mte_tile)
TILE_FINAL_VIEWS ?= $(CHECKS_ROOT)/build/mte_tile/layout
TILE_SDC ?= $(CHECKS_ROOT)/constraints/mte_tile.sdc
FLAT_PATHS_MODES ?= func shift
FLAT_PATHS_CORNERS ?= slow fast
FLAT_PATHS_ENV = CHECK_OUT=$(CHECKS_BUILD)/flat_paths TILE_VIEWS=$(TILE_FINAL_VIEWS) TILE_SDC=$(TILE_SDC) \
  TILE_NETLIST=$(TILE_FINAL_NETLIST) TILE_SPEF=$(TILE_FINAL_SPEF) \
  TOP_NETLIST=$(call level_final,mte_top) TOP_SPEF=$(call level_spef,mte_top)

flat-paths:
	@mkdir -p $(CHECKS_BUILD)/flat_paths
	@rm -f $(CHECKS_BUILD)/flat_paths/*.tsv $(CHECKS_BUILD)/flat_paths/*.out $(CHECKS_BUILD)/flat_paths/*.log
	@echo "flat paths: tile budgets of $(TILE_SDC)"
	@echo "flat paths: tile $(TILE_FINAL_NETLIST), top $(call level_final,mte_top)"
	@start=$$(date +%s); failed=0; \
	run() { \
	  log=$(CHECKS_BUILD)/flat_paths/$$1_$$2_$$3.log; \
	  status=0; \
	  ($(call check_timer,$(FLAT_PATHS_ENV) CHECK_SCOPE=$$1 CHECK_MODE=$$2 CHECK_CORNER=$$3,scripts/flat_paths.tcl)) \
	    > $$log 2>&1 || status=$$?; \
	  grep '^flat paths: ' $$log | grep -v ': \(ASAP7\|constraints\|tile netlist\|top netlist\|parasitics\|tile as\)' \
	    || tail -5 $$log; \
	  [ $$status -eq 0 ] || echo "flat paths: $$1 in $$2 at $$3: FAIL, see $$log"; \
	  echo "flat paths: $$1 in $$2 at $$3 done after $$(( $$(date +%s) - start )) s"; \
	  return $$status; \
	}; \
	for scope in flat tile; do \
	  pids=""; \
	  for mode in $(FLAT_PATHS_MODES); do \
	    for corner in $(FLAT_PATHS_CORNERS); do \
	      echo "flat paths: $$scope in $$mode at $$corner started"; \
	      run $$scope $$mode $$corner > $(CHECKS_BUILD)/flat_paths/$${scope}_$${mode}_$$corner.out & pids="$$pids $$!"; \
	    done; \
	  done; \
	  for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	  cat $(CHECKS_BUILD)/flat_paths/$${scope}_*.out; \
	  if [ $$scope = flat ] && [ -f $(CHECKS_BUILD)/flat_paths/flat.tsv ]; then \
	    echo "flat paths: top in func at slow started"; \
	    run top func slow || failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "flat paths: $$failed sessions failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# See it fail in func at SS with the operand buses back at half the period
flat-paths-bad:
	@mkdir -p $(CHECKS_BUILD)/flat_paths_bad
	sed 's/set operand_delay [0-9.]*$$/set operand_delay $$input_share/' $(TILE_SDC) > $(CHECKS_BUILD)/flat_paths_bad/easy_tile.sdc
	! $(MAKE) --no-print-directory flat-paths CHECKS_BUILD=$(CHECKS_BUILD)/flat_paths_bad \
	  TILE_SDC=$(CHECKS_BUILD)/flat_paths_bad/easy_tile.sdc FLAT_PATHS_MODES=func FLAT_PATHS_CORNERS=slow \
	  > $(CHECKS_BUILD)/flat_paths_bad/flat_paths.log 2>&1
	grep 'flat paths: \(col\|row\)_data max budget easier' $(CHECKS_BUILD)/flat_paths_bad/flat_paths.log

# IR drop shares from both levels' sign-off reports
check-ir:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_ir_split.py --top $(TOP_SIGNOFF_REPORT) --top-name $(TOP_SIGNOFF_NAME)

# See it fail on a tile over its share and on a top report without the figure
check-ir-bad:
	! $(PYTHON) $(CHECKS_ROOT)/scripts/check_ir_split.py --tile $(CHECKS_ROOT)/tests/cases/ir_split/bad_tile.json \
	  --top $(CHECKS_ROOT)/tests/cases/ir_split/good_top.json
	! $(PYTHON) $(CHECKS_ROOT)/scripts/check_ir_split.py --tile $(CHECKS_ROOT)/tests/cases/ir_split/good_tile.json \
	  --top $(CHECKS_ROOT)/tests/cases/ir_split/bad_top.json

# Four-state simulation of the top from reset
fourstate:
	cd $(CHECKS_ROOT) && $(PYTHON) tests/fourstate/run_fourstate.py --design $(TOP_DESIGN)

fourstate-bad:
	cd $(CHECKS_ROOT) && ! $(PYTHON) tests/fourstate/run_fourstate.py --bad

# Scan shift and capture through every chain of the stitched netlists: the routed ones,
# else the placed ones, since the chains are stitched during placement
SCAN_STAGE ?= $(if $(call both_levels,level_final),final,$(if $(call both_levels,level_odb,3_place),placed))
SCAN_NETLISTS = $(if $(SCAN_STAGE),$(call level_$(SCAN_STAGE),mte_tile) $(call level_$(SCAN_STAGE),mte_top))
SCAN_ARGUMENTS = $(if $(SCAN_STAGE),--tile $(call level_$(SCAN_STAGE),mte_tile) --top $(call level_$(SCAN_STAGE),mte_top)) \
  $(if $(TOP_SCAN_REPORT),--top-report $(TOP_SCAN_REPORT))

scan-sim: $(filter $(CHECKS_BUILD)/%,$(SCAN_NETLISTS))
	cd $(CHECKS_ROOT) && $(PYTHON) tests/scan/run_scan.py $(SCAN_ARGUMENTS)

# See it fail with one link of the tile's first chain tied low
scan-sim-bad: $(filter $(CHECKS_BUILD)/%,$(SCAN_NETLISTS))
	cd $(CHECKS_ROOT) && ! $(PYTHON) tests/scan/run_scan.py --bad $(SCAN_ARGUMENTS)

# Setup cost of a spare gate put in front of sampled registers of the routed top, by
# distance from the register. A report, so it stays out of the checks.
TOP_FINAL_DEF ?= $(CHECKS_ROOT)/build/mte_top/layout/6_final.def

.PHONY: spare-reach
spare-reach:
	@mkdir -p $(CHECKS_BUILD)/spare_reach
	@log=$(CHECKS_BUILD)/spare_reach/spare_reach.log; \
	$(call check_timer,TOP_DEF=$(TOP_FINAL_DEF) TILE_VIEWS=$(TILE_FINAL_VIEWS),scripts/spare_reach.tcl) \
	  > $$log 2>&1 || { grep '^spare reach: FAIL' $$log || tail -5 $$log; exit 1; }; \
	grep '^spare reach: ' $$log

# Hold of the operand A port paths on each saved stage of the top, in func and shift at FF. Each
# stage is timed on a copy of its database, once with both corners loaded, as the flow's repairs
# read them, and once with FF alone, as sign-off does. The global route is also timed with the
# constraints that the flow wrote after the clock tree, which its hold repair there read. A
# report, so it stays out of the checks.
HOLD_TRACE_OUT = $(CHECKS_BUILD)/hold_trace
HOLD_TRACE_STAGES ?= 3_place:placement 4_cts:placement 5_1_grt:global_route 5_route:extract 6_final:spef
HOLD_TRACE_SPEF ?= $(dir $(call level_odb,mte_top,6_final))6_final.spef
HOLD_TRACE_CTS_SDC ?= $(dir $(call level_odb,mte_top,4_cts))4_cts.sdc

.PHONY: hold-trace
hold-trace:
	@mkdir -p $(HOLD_TRACE_OUT)/db
	@failed=0; runs=0; \
	trace() { \
	  log=$(HOLD_TRACE_OUT)/$$1_$$2_$$3.log; \
	  runs=$$((runs + 1)); \
	  ($(call check_timer,HOLD_STAGE=$$1 HOLD_DB=$(HOLD_TRACE_OUT)/db/$$1.odb HOLD_PARASITICS=$$4 CHECK_MODE=$$2 \
	    HOLD_CORNERS="$$5" HOLD_VIEW=$$3 HOLD_SDC=$$6 HOLD_SPEF=$(HOLD_TRACE_SPEF) TILE_VIEWS=$(TILE_FINAL_VIEWS) \
	    CHECK_OUT=$(HOLD_TRACE_OUT),scripts/hold_trace.tcl)) > $$log 2>&1 && grep '^hold trace: .* worst ' $$log \
	    || { failed=$$((failed + 1)); grep '^hold trace: FAIL' $$log || tail -3 $$log; \
	         echo "hold trace: $$1 in $$2, $$3: FAIL, see $$log"; }; \
	}; \
	for entry in $(HOLD_TRACE_STAGES); do \
	  stage=$${entry%%:*}; \
	  parasitics=$${entry#*:}; \
	  odb=$(call level_odb,mte_top,$$stage); \
	  if [ ! -f $$odb ]; then echo "hold trace: $$odb is missing"; failed=$$((failed + 1)); continue; fi; \
	  cp $$odb $(HOLD_TRACE_OUT)/db/$$stage.odb; \
	  for mode in func shift; do \
	    trace $$stage $$mode slow_fast $$parasitics "slow fast" constraints/mte_top.sdc; \
	    trace $$stage $$mode fast $$parasitics fast constraints/mte_top.sdc; \
	  done; \
	  if [ $$stage = 5_1_grt ]; then \
	    trace $$stage func cts_sdc $$parasitics "slow fast" $(HOLD_TRACE_CTS_SDC); \
	  fi; \
	  rm -f $(HOLD_TRACE_OUT)/db/$$stage.odb; \
	done; \
	echo "hold trace: $$runs sessions, $$failed failed"; \
	test $$failed -eq 0
