# Formal checks of surviving mutants

FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FORMAL_BUILD ?= $(FORMAL_ROOT)/build/formal
FORMAL_JOBS ?= 3
PYTHON ?= python3

.PHONY: formal formal-bad formal-copies

# Crossing tasks that must prove or reach their covers
CROSSING_TASKS := free ratio_1 ratio_2 ratio_3 slow plain cover cover_slow

# Write the edited RTL copies that the checks read, of release 1.2 and of eco1
formal-copies: eco-rtl
	@echo "formal: writing RTL copies"
	cd $(FORMAL_ROOT) && $(PYTHON) tests/formal/job_beta_copies.py --out build/formal/copies
	cd $(FORMAL_ROOT) && $(PYTHON) tests/formal/job_beta_copies.py --rtl build/eco1/src/rtl --out build/formal/copies_eco1

# Prove the job_beta mutant harmless and reach its covers, then prove the
# job crossing of eco1 at every clock ratio and reach its covers
formal: formal-copies eco-rtl
	@echo "formal: job_beta capture, proof and covers"
	cd $(FORMAL_ROOT) && sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_BUILD)/job_beta \
	  tests/formal/job_beta_capture.sby prove cover
	@echo "formal: job_beta capture on eco1 at every clock ratio"
	cd $(FORMAL_ROOT) && sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_BUILD)/job_beta_eco1 \
	  tests/formal/job_beta_capture_eco1.sby prove ratio_1 jitter_2 free
	@echo "formal: job crossing of eco1, tasks $(CROSSING_TASKS)"
	cd $(FORMAL_ROOT) && sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_BUILD)/job_crossing \
	  tests/formal/job_crossing.sby $(CROSSING_TASKS)

# See the check fail on a START accepted while busy and on a beta compared in every cycle,
# and the crossing check fail on the release 1.2 RTL with core_clk slower than apb_clk.
# sby returns 2 for a counterexample, so an error or a timeout does not count as a failure seen.
formal-bad: formal-copies eco-rtl
	@mkdir -p $(FORMAL_BUILD)
	@for task in busy_ignored beta_equal; do \
	  echo "formal: job_beta capture, $$task must fail"; \
	  status=0; \
	  (cd $(FORMAL_ROOT) && sby -f -d $(FORMAL_BUILD)/job_beta_$$task tests/formal/job_beta_capture.sby $$task) \
	    > $(FORMAL_BUILD)/job_beta_$$task.log 2>&1 || status=$$?; \
	  grep -E 'summary: +failed assertion|DONE' $(FORMAL_BUILD)/job_beta_$$task.log; \
	  if [ $$status -ne 2 ]; then echo "formal: $$task returned $$status, expected a counterexample (2)"; exit 1; fi; \
	done
	@echo "formal: job crossing on release 1.2, a capture or START check must fail"
	@status=0; \
	(cd $(FORMAL_ROOT) && sby -f -d $(FORMAL_BUILD)/job_crossing_release_1_2 tests/formal/job_crossing.sby release_1_2) \
	  > $(FORMAL_BUILD)/job_crossing_release_1_2.log 2>&1 || status=$$?; \
	grep -E 'summary: +failed assertion|DONE' $(FORMAL_BUILD)/job_crossing_release_1_2.log; \
	if [ $$status -ne 2 ]; then echo "formal: release_1_2 returned $$status, expected a counterexample (2)"; exit 1; fi; \
	if ! grep -qE 'failed assertion job_crossing_check\.(capture_when_idle|capture_from_start|start_when_idle) ' \
	  $(FORMAL_BUILD)/job_crossing_release_1_2.log; then \
	  echo "formal: release_1_2 failed, but not on the capture or START checks"; exit 1; fi
