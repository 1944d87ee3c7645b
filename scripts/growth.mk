# Growth report of a routed top

.PHONY: growth-report growth-report-bad

# Compare the top's placed and routed layouts of a build root, and time both levels' clock
# trees and the top's port paths for hold at SS and FF
GROWTH_BUILD ?= $(CHECKS_ROOT)/build
GROWTH_OUT ?= $(CHECKS_BUILD)/growth

growth-report:
	@mkdir -p $(GROWTH_OUT)
	@for level in mte_top mte_tile; do \
	  for corner in slow fast; do \
	    log=$(GROWTH_OUT)/$${level}_$$corner.log; \
	    echo "growth: timing $$level at $$corner"; \
	    $(call check_timer,GROWTH_BUILD=$(abspath $(GROWTH_BUILD)) GROWTH_LEVEL=$$level CHECK_CORNER=$$corner \
	      CHECK_OUT=$(abspath $(GROWTH_OUT)),scripts/growth_report.tcl) > $$log 2>&1 \
	      || { grep '^growth:' $$log | tail -3; tail -3 $$log; exit 1; }; \
	    grep '^growth: [0-9]' $$log; \
	  done; \
	done
	$(PYTHON) $(CHECKS_ROOT)/scripts/growth_report.py --build $(GROWTH_BUILD) --reports $(GROWTH_OUT) --out $(GROWTH_OUT)

# See it fail on a build root whose top has no placed DEF
growth-report-bad:
	@rm -rf $(CHECKS_BUILD)/growth_bad
	@mkdir -p $(CHECKS_BUILD)/growth_bad/root/mte_top/layout
	@ln -s $(abspath $(GROWTH_BUILD))/mte_tile $(CHECKS_BUILD)/growth_bad/root/mte_tile
	@for name in 6_final.def 6_final.spef; do \
	  ln -s $(abspath $(GROWTH_BUILD))/mte_top/layout/$$name $(CHECKS_BUILD)/growth_bad/root/mte_top/layout/$$name; \
	done
	! $(MAKE) --no-print-directory growth-report GROWTH_BUILD=$(CHECKS_BUILD)/growth_bad/root \
	  GROWTH_OUT=$(CHECKS_BUILD)/growth_bad/out
