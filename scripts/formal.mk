# Formal checks of the job crossing and of surviving mutants

FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FORMAL_BUILD ?= $(abspath $(BUILD))/formal
FORMAL_JOBS ?= 3
PYTHON ?= python3

# The sby files read the edited copies from these folders
export FORMAL_COPIES := $(FORMAL_BUILD)/copies
export FORMAL_RELEASE_1_2 := $(FORMAL_BUILD)/release_1_2/rtl
export FORMAL_RELEASE_2_0 := $(FORMAL_BUILD)/release_2_0/rtl

.PHONY: formal formal-bad formal-copies formal-release-1-2 formal-release-2-0

# Crossing and job_beta tasks that must prove or reach their covers
CROSSING_TASKS := free ratio_1 ratio_2 ratio_3 slow plain cover cover_slow
BETA_TASKS := prove ratio_1 jitter_2 free cover

# Write the edited RTL copies of the job_beta check
formal-copies:
	@echo "formal: writing RTL copies"
	cd $(FORMAL_ROOT) && $(PYTHON) tests/formal/job_beta_copies.py --out $(FORMAL_COPIES)

# Copy rtl/ and put the crossing of release 1.2 back, from its fault patch
formal-release-1-2:
	@echo "formal: writing the release 1.2 crossing into $(FORMAL_RELEASE_1_2)"
	rm -rf $(dir $(FORMAL_RELEASE_1_2))
	mkdir -p $(dir $(FORMAL_RELEASE_1_2))
	cp -r $(FORMAL_ROOT)/rtl $(dir $(FORMAL_RELEASE_1_2))
	patch -p1 --no-backup-if-mismatch -d $(dir $(FORMAL_RELEASE_1_2)) < $(FORMAL_ROOT)/tests/faults/release_1_2_crossing.patch

# Copy rtl/ and put the flush of release 2.0 back, from its fault patch
formal-release-2-0:
	@echo "formal: writing the release 2.0 flush into $(FORMAL_RELEASE_2_0)"
	rm -rf $(dir $(FORMAL_RELEASE_2_0))
	mkdir -p $(dir $(FORMAL_RELEASE_2_0))
	cp -r $(FORMAL_ROOT)/rtl $(dir $(FORMAL_RELEASE_2_0))
	patch -p1 --no-backup-if-mismatch -d $(dir $(FORMAL_RELEASE_2_0)) < $(FORMAL_ROOT)/tests/faults/release_2_0_flush.patch

# Prove the job_beta mutant harmless at every clock ratio and reach its covers, then prove
# the job crossing at every clock ratio and reach its covers
formal: formal-copies
	@echo "formal: job_beta capture, tasks $(BETA_TASKS)"
	cd $(FORMAL_ROOT) && sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_BUILD)/job_beta \
	  tests/formal/job_beta_capture.sby $(BETA_TASKS)
	@echo "formal: job crossing, tasks $(CROSSING_TASKS)"
	cd $(FORMAL_ROOT) && sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_BUILD)/job_crossing \
	  tests/formal/job_crossing.sby $(CROSSING_TASKS)

# See the check fail on a START accepted while busy and on a beta compared in every cycle,
# and the crossing check fail on the release 1.2 crossing with core_clk slower than apb_clk
# and on the release 2.0 flush.
# sby returns 2 for a counterexample, so an error or a timeout does not count as a failure seen.
formal-bad: formal-copies formal-release-1-2 formal-release-2-0
	@mkdir -p $(FORMAL_BUILD)
	@for task in busy_ignored beta_equal; do \
	  echo "formal: job_beta capture, $$task must fail"; \
	  status=0; \
	  (cd $(FORMAL_ROOT) && sby -f -d $(FORMAL_BUILD)/job_beta_$$task tests/formal/job_beta_capture.sby $$task) \
	    > $(FORMAL_BUILD)/job_beta_$$task.log 2>&1 || status=$$?; \
	  grep -E 'summary: +failed assertion|DONE' $(FORMAL_BUILD)/job_beta_$$task.log; \
	  if [ $$status -ne 2 ]; then echo "formal: $$task returned $$status, expected a counterexample (2)"; exit 1; fi; \
	done
	@echo "formal: job crossing of release 1.2, a capture or START check must fail"
	@status=0; \
	(cd $(FORMAL_ROOT) && sby -f -d $(FORMAL_BUILD)/job_crossing_release_1_2 tests/formal/job_crossing.sby release_1_2) \
	  > $(FORMAL_BUILD)/job_crossing_release_1_2.log 2>&1 || status=$$?; \
	grep -E 'summary: +failed assertion|DONE' $(FORMAL_BUILD)/job_crossing_release_1_2.log; \
	if [ $$status -ne 2 ]; then echo "formal: release_1_2 returned $$status, expected a counterexample (2)"; exit 1; fi; \
	if ! grep -qE 'failed assertion job_crossing_check\.(capture_when_idle|capture_from_start|start_when_idle) ' \
	  $(FORMAL_BUILD)/job_crossing_release_1_2.log; then \
	  echo "formal: release_1_2 failed, but not on the capture or START checks"; exit 1; fi
	@echo "formal: job crossing of the release 2.0 flush, a check of the ended flush must fail"
	@status=0; \
	(cd $(FORMAL_ROOT) && sby -f -d $(FORMAL_BUILD)/job_crossing_release_2_0 tests/formal/job_crossing.sby release_2_0) \
	  > $(FORMAL_BUILD)/job_crossing_release_2_0.log 2>&1 || status=$$?; \
	grep -E 'summary: +failed assertion|DONE' $(FORMAL_BUILD)/job_crossing_release_2_0.log; \
	if [ $$status -ne 2 ]; then echo "formal: release_2_0 returned $$status, expected a counterexample (2)"; exit 1; fi; \
	if ! grep -qE 'failed assertion job_crossing_check\.(flush_stays_ended|busy_rise_explained) ' \
	  $(FORMAL_BUILD)/job_crossing_release_2_0.log; then \
	  echo "formal: release_2_0 failed, but not on the checks of the ended flush"; exit 1; fi

# The crossing of the ECO's patched RTL: every task of the crossing, with the flush held
# ended once it has ended, at every clock ratio, and its covers
ifneq ($(ECO),)
ECO_CROSSING_TASKS := eco_free eco_ratio_1 eco_ratio_2 eco_ratio_3 eco_slow eco_plain eco_cover eco_cover_slow

.PHONY: formal-eco

formal-eco: eco-rtl
	@echo "formal: job crossing of $(ECO), tasks $(ECO_CROSSING_TASKS)"
	cd $(FORMAL_ROOT) && FORMAL_ECO_RTL=$(abspath $(BUILD))/$(ECO)/src/rtl sby -f -j $(FORMAL_JOBS) \
	  --prefix $(FORMAL_BUILD)/job_crossing_$(ECO) tests/formal/job_crossing.sby $(ECO_CROSSING_TASKS)
endif
