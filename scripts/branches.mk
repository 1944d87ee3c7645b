# Clock branch report of the routed top

.PHONY: clock-branches

# Report each core_clk branch of the routed top at SS and FF (sinks, arrivals, the gate's own
# delay and its place against its sinks) and count the hold buffers by the pins they delay. The
# tiles count at their clock pin plus the mean latency that check-skew measured inside the tile.
BRANCHES_OUT ?= $(BUILD)/checks/branches
BRANCHES_ENV = CHECK_OUT=$(BRANCHES_OUT) TILE_VIEWS=$(BUILD)/mte_tile/layout \
  TOP_ODB=$(BUILD)/mte_top/pnr/results/asap7/mte_top/base/6_final.odb TOP_SPEF=$(BUILD)/mte_top/layout/6_final.spef

clock-branches:
	@mkdir -p $(BRANCHES_OUT)
	@for corner in slow fast; do \
	  log=$(BRANCHES_OUT)/branches_$$corner.log; \
	  $(call check_timer,$(BRANCHES_ENV) CHECK_CORNER=$$corner \
	    TILE_LATENCY=$(CHECKS_BUILD)/skew/mte_tile_$$corner.latency,scripts/clock_branches.tcl) > $$log 2>&1 \
	    || { tail -3 $$log; exit 1; }; \
	  grep '^branches:' $$log; \
	done
