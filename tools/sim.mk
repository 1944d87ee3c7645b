# Simulation with poppy, and the top testbench built in Verilator as sign-off builds it

SHELL := /bin/bash
SIM_PYTHON ?= python3
SIM_THREADS ?= 4
SIM_BUILD ?= build/bench
SIM_PERIOD_NS ?= 0.833
TEST ?= workload
SEED ?= 1
SIM_TIMESCALE ?=

# RTL of the top from its design description, then the clock gate model and the bench
SIM_LIST_FILES := $(SIM_PYTHON) -c 'import glob, json; d = json.load(open("designs/mte_top.json")); rtl = dict.fromkeys(p for pattern in d["files"] for p in sorted(glob.glob(pattern))); print("\n".join(list(rtl) + ["tb/models/ICGx2_ASAP7_75t_L.sv"] + d["bench"]["files"]))'

# Bench runs as sign-off lists them, one a line
SIM_LIST_RUNS := $(SIM_PYTHON) -c 'import json; print("\n".join(json.load(open("designs/mte_top.json"))["bench"]["plusargs"]))'

.PHONY: sim sim-netlist sim-top sim-top-all crossing-sim verilate-top verilate-top-runs latency latency-eco reset-count unit unit-bad

# Any testbench: make -f tools/sim.mk sim SIM_FILES=list.f SIM_TOP=name SIM_ARGS="+seed=1"
# (SIM_TIMESCALE=1ns/1ps for a bench without its own timescale)
sim:
	poppy sim $(if $(SIM_TIMESCALE),--timescale $(SIM_TIMESCALE)) -f $(SIM_FILES) --top $(SIM_TOP) --threads $(SIM_THREADS) $(SIM_ARGS)

# A netlist with the kit's cell models, timing off, which stays four-state:
# make -f tools/sim.mk sim-netlist SIM_FILES=list.f SIM_TOP=name SIM_CELLS="cells.v ..."
sim-netlist:
	poppy sim -f $(SIM_FILES) $(addprefix -v ,$(SIM_CELLS)) -nospecify --top $(SIM_TOP) --threads $(SIM_THREADS) $(SIM_ARGS)

$(SIM_BUILD)/files.f: FORCE_SIM_LIST
	@mkdir -p $(@D)
	@$(SIM_LIST_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE_SIM_LIST:

# One run of the top testbench: make sim-top TEST=stalls SEED=2
sim-top: $(SIM_BUILD)/files.f
	poppy sim -f $< --top mte_top_tb --threads $(SIM_THREADS) --seed $(SEED) +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD_NS)

# Every sign-off run of the top testbench
sim-top-all: $(SIM_BUILD)/files.f
	@failed=0; \
	while read -r args; do \
	  echo "simulator: mte_top_tb $$args"; \
	  poppy sim -f $< --top mte_top_tb --threads $(SIM_THREADS) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/run.log 2>&1 || true; \
	  last=$$(grep -v '^\s*$$' $(SIM_BUILD)/run.log | tail -n 1); \
	  grep '^FIGURE' $(SIM_BUILD)/run.log || true; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/run.log; then echo "  pass"; \
	  else echo "  FAIL"; grep -m 10 'ERROR\|watchdog' $(SIM_BUILD)/run.log || true; failed=$$((failed + 1)); fi; \
	done < <($(SIM_LIST_RUNS)); \
	echo "simulator: $$failed runs failed"; test $$failed -eq 0

# The crossing run with the synchronizer model's late bits, which only this simulator
# takes (sign-off's build keeps the RTL synchronizer), over several seeds
CROSSING_SEEDS ?= 7 11 23
CROSSING_WINDOW_PS ?= 1666

crossing-sim: $(SIM_BUILD)/files.f
	@failed=0; \
	for seed in $(CROSSING_SEEDS); do \
	  echo "simulator: mte_top_tb crossing, seed $$seed, late bits within $(CROSSING_WINDOW_PS) ps"; \
	  poppy sim -f $< --top mte_top_tb --threads $(SIM_THREADS) --seed $$seed +test=crossing +seed=$$seed \
	    +sync_window_ps=$(CROSSING_WINDOW_PS) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/crossing_$$seed.log 2>&1 || true; \
	  last=$$(grep -v '^\s*$$' $(SIM_BUILD)/crossing_$$seed.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/crossing_$$seed.log; then echo "  pass"; \
	  else echo "  FAIL"; grep -m 10 'ERROR\|watchdog' $(SIM_BUILD)/crossing_$$seed.log || true; failed=$$((failed + 1)); fi; \
	done; \
	echo "simulator: crossing, $$failed seeds failed"; test $$failed -eq 0

# Verilator build with the options that sign-off uses
verilate-top: $(SIM_BUILD)/files.f
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top mte_top_tb -Mdir $(SIM_BUILD)/verilator -f $< > $(SIM_BUILD)/verilator.log 2>&1 || (tail -n 40 $(SIM_BUILD)/verilator.log; false)

# Every sign-off run in the Verilator build, timed
verilate-top-runs: verilate-top
	@failed=0; total_start=$$(date +%s%N); \
	while read -r args; do \
	  start=$$(date +%s%N); \
	  $(SIM_BUILD)/verilator/Vmte_top_tb $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/run.log 2>&1 || true; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- \|^\s*$$' $(SIM_BUILD)/run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(SIM_BUILD)/run.log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'verilator: %-28s %-5s %6d ms %s\n' "$$args" $$verdict $$ms "$$(grep '^FIGURE' $(SIM_BUILD)/run.log | tr '\n' ' ')"; \
	  if [ $$verdict = FAIL ]; then grep -m 10 'ERROR\|watchdog\|%Error' $(SIM_BUILD)/run.log || true; fi; \
	done < <($(SIM_LIST_RUNS)); \
	printf 'verilator: all runs %d ms, %d failed\n' $$(( ($$(date +%s%N) - total_start) / 1000000 )) $$failed; \
	test $$failed -eq 0

# Broadcast and stall latency at both sizes
latency:
	$(SIM_PYTHON) tests/latency/run_latency.py

# The same on the RTL of the ECO under work
latency-eco: eco-rtl
	$(SIM_PYTHON) tests/latency/run_latency.py --design designs/mte_top_$(ECO).json

# Block count through a core reset at both sizes, on rtl/ and on the count of release 2.1
reset-count:
	$(SIM_PYTHON) tests/reset_count/run_reset_count.py

# Unit testbenches, the tile's at both sizes
unit:
	$(SIM_PYTHON) tests/unit/run_unit.py

# See the unit benches fail on a wrong expected word and on the tile's reset mutants
unit-bad:
	$(SIM_PYTHON) tests/unit/run_unit.py --bad
