# Kayes-MTE build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

PYTHON ?= python3
BUILD := build
THREADS ?= 4

# A functional ECO under work is named here, with its patches in eco/NAME/. Between ECOs
# there is none, and the ECO's rules are left out. The ECOs kept in eco/ ran on the
# layouts of earlier releases, and each runs at the tag of its release.
ECO ?=

# Expand a design's source list, globs included, from its JSON
design_files = $(shell $(PYTHON) -c 'import glob, json, sys; print(" ".join(dict.fromkeys(path for pattern in json.load(open(sys.argv[1]))["files"] for path in sorted(glob.glob(pattern)))))' $(1))

TILE_FILES := $(call design_files,designs/mte_tile.json)
TOP_FILES := $(call design_files,designs/mte_top.json)
TILE_NETLIST := $(BUILD)/mte_tile/synth/mte_tile.v
TOP_NETLIST := $(BUILD)/mte_top/synth/mte_top.v
SYNTH_SCRIPTS := $(wildcard tools/synth.*)

# Rewrite a stamp only when the content of its inputs changes, so that a stage
# reruns on an edit and not on a touch or a fresh checkout
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

$(eval $(call content_stamp,$(BUILD)/mte_tile/synth/inputs.sha,$(TILE_FILES) constraints/mte_tile.sdc designs/mte_tile.json $(SYNTH_SCRIPTS)))
$(eval $(call content_stamp,$(BUILD)/mte_top/synth/inputs.sha,$(TOP_FILES) constraints/mte_top.sdc designs/mte_top.json $(SYNTH_SCRIPTS)))

# Layout flow, then each tool include that it has not read itself
-include flow/layout.mk
-include $(filter-out $(abspath $(MAKEFILE_LIST)),$(abspath $(wildcard tools/*.mk)))

# Own target checks
-include scripts/checks.mk
-include scripts/branches.mk
-include scripts/power.mk
-include scripts/growth.mk
-include scripts/formal.mk
-include scripts/eco.mk

.PHONY: help synth-tile synth-top bench bench-tile bench-top early early-tile early-top model-test ci FORCE \
	function-checks function-checks-tile function-checks-top scan-sim-routed check-vt-routed flow-gate flow-gate-tile flow-gate-top signoff

help:
	@echo "targets: synth-tile synth-top bench function-checks early model-test flow-gate equiv ci signoff handoff"

# Synthesis
synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)

# Reference model
model-test:
	@echo "model: unit tests"
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

# Testbench on the RTL at both levels
bench: bench-tile bench-top

bench-tile:
	@echo "sign-off: mte_tile lock, design, bench"
	signoff run signoff/mte_tile.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/mte_tile.bench

bench-top:
	@echo "sign-off: mte_top lock, design, bench"
	signoff run signoff/mte_top.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/mte_top.bench

# Constraints and taps before routing, on the placed DEF where the layout flow
# gives one (mte_tile_PLACED_DEF, mte_top_PLACED_DEF), else on the netlist
ifneq ($(wildcard flow/layout.mk),)
mte_tile_PLACED_DEF ?= $(BUILD)/mte_tile/layout/3_place.def
mte_top_PLACED_DEF ?= $(BUILD)/mte_top/layout/3_place.def
endif
EARLY_TILE := $(or $(mte_tile_PLACED_DEF),$(TILE_NETLIST))
EARLY_TOP := $(or $(mte_top_PLACED_DEF),$(TOP_NETLIST))

early: early-tile early-top

early-tile: $(EARLY_TILE)
	@echo "sign-off: mte_tile early on $<"
	signoff run signoff/mte_tile.toml -j $(THREADS) --early $<

early-top: $(EARLY_TOP)
	@echo "sign-off: mte_top early on $<"
	signoff run signoff/mte_top.toml -j $(THREADS) --early $<

# Mutants and coverage of the benches, at both levels
function-checks: function-checks-tile function-checks-top

function-checks-tile:
	@echo "sign-off: mte_tile lock, design, bench, coverage, mutants"
	signoff run signoff/mte_tile.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mte_tile.function

function-checks-top:
	@echo "sign-off: mte_top lock, design, bench, coverage, mutants"
	signoff run signoff/mte_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mte_top.function

# Routed levels held to sign-off's layout checks and to slack; a miss fails unless
# signoff/pending lists it. Constraints (sdc, constrained, exceptions) are judged by the
# early run on each placed level, since on the routed top with propagated clocks that
# audit alone takes about 30 minutes, and the whole sign-off run judges them again.
FLOW_GATE_CHECKS := placement,macros,grid,routing,slack

flow-gate: flow-gate-tile flow-gate-top

flow-gate-tile: final-tile
	@echo "sign-off: mte_tile routed layout and slack"
	signoff run signoff/mte_tile.toml -j $(THREADS) --only $(FLOW_GATE_CHECKS) --out $(BUILD)/signoff/mte_tile.flow

flow-gate-top: final-top
	@echo "sign-off: mte_top routed layout and slack"
	signoff run signoff/mte_top.toml -j $(THREADS) --only $(FLOW_GATE_CHECKS) --out $(BUILD)/signoff/mte_top.flow

# Continuous integration: full-size flow through routing and GDS at both levels, with the
# layout chain listed first so that it starts first under make -j
CI_STEPS := flow-gate gds-tile gds-top $(LAYOUT_CI) $(ECO_CI) early function-checks model-test unit unit-bad formal formal-bad \
  crossing-sim latency reset-count fourstate floorplan-check scan-sim-routed check-vt-routed

# The unit benches and their bad inputs share build/unit, so they run one after the other
unit-bad: unit

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Scan simulation of the routed netlists, in a make of its own so that it
# sees the netlists that the flow has just written
scan-sim-routed: final-tile final-top
	$(MAKE) scan-sim SCAN_STAGE=final

# SLVT share of the routed netlists, once the flow has written them
check-vt-routed: final-tile final-top
	$(MAKE) check-vt VT_STAGE=final

# Whole sign-off from a clean build: every level to GDS and its hand-off views, the
# sign-off command one level at a time, then the project's own target checks. Each step
# runs even when an earlier one fails, so that one run shows every miss.
SIGNOFF_THREADS ?= 6

# The ECO under work, if any, is signed off as a third configuration with its own checks
ifneq ($(ECO),)
SIGNOFF_ECO_RUN = echo "sign-off: mte_top_$(ECO), whole run"; \
  signoff run signoff/mte_top_$(ECO).toml -j $(SIGNOFF_THREADS) || status=1;
SIGNOFF_ECO_CHECKS = echo "sign-off: own checks on the $(ECO) top"; \
  $(MAKE) -k checks-eco latency-eco floorplan-check-eco || status=1;
endif

signoff: gds-tile views-tile final-tile gds-top final-top $(if $(ECO),eco) handoff
	status=0; \
	echo "sign-off: mte_tile, whole run"; \
	signoff run signoff/mte_tile.toml -j $(SIGNOFF_THREADS) || status=1; \
	echo "sign-off: mte_top, whole run"; \
	signoff run signoff/mte_top.toml -j $(SIGNOFF_THREADS) || status=1; \
	$(SIGNOFF_ECO_RUN) \
	echo "sign-off: own checks on the frozen top"; \
	$(MAKE) -k checks latency floorplan-check floorplan-check-final-tile floorplan-check-final-top || status=1; \
	$(SIGNOFF_ECO_CHECKS) \
	if [ $$status -ne 0 ]; then echo "sign-off: FAIL, see the lines above"; fi; \
	exit $$status
