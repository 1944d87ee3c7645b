# Formal checks of surviving mutants

FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FORMAL_BUILD ?= $(FORMAL_ROOT)/build/formal
FORMAL_JOBS ?= 3
PYTHON ?= python3

.PHONY: formal formal-bad formal-copies

# Write the edited RTL copies that the checks read
formal-copies:
	@echo "formal: writing RTL copies"
	cd $(FORMAL_ROOT) && $(PYTHON) tests/formal/job_beta_copies.py --out build/formal/copies

# Prove the job_beta mutant harmless and reach its covers
formal: formal-copies
	@echo "formal: job_beta capture, proof and covers"
	cd $(FORMAL_ROOT) && sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_BUILD)/job_beta \
	  tests/formal/job_beta_capture.sby prove cover

# See the check fail on a START accepted while busy and on a beta compared in every cycle.
# sby returns 2 for a counterexample, so an error or a timeout does not count as a failure seen.
formal-bad: formal-copies
	@mkdir -p $(FORMAL_BUILD)
	@for task in busy_ignored beta_equal; do \
	  echo "formal: job_beta capture, $$task must fail"; \
	  status=0; \
	  (cd $(FORMAL_ROOT) && sby -f -d $(FORMAL_BUILD)/job_beta_$$task tests/formal/job_beta_capture.sby $$task) \
	    > $(FORMAL_BUILD)/job_beta_$$task.log 2>&1 || status=$$?; \
	  grep -E 'summary: +failed assertion|DONE' $(FORMAL_BUILD)/job_beta_$$task.log; \
	  if [ $$status -ne 2 ]; then echo "formal: $$task returned $$status, expected a counterexample (2)"; exit 1; fi; \
	done
