# Functional ECO eco1: patched sources

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO1 := $(BUILD)/eco1
ECO1_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/eco1/*.patch))
ECO1_SOURCES := $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/tb/*.sv $(ECO_ROOT)/tb/models/*.sv)

.PHONY: eco-rtl

eco-rtl: $(ECO1)/src/applied.txt

$(eval $(call content_stamp,$(ECO1)/inputs.sha,$(ECO1_SOURCES) $(ECO1_PATCHES)))

# Copy the frozen RTL and bench, then apply the RTL patch and the test patch
$(ECO1)/src/applied.txt: $(ECO1)/inputs.sha
	@echo "eco1: patching a copy of rtl/ and tb/"
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO1)/src/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$(basename $$patch)"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1)/src < $$patch; \
	done
	sha256sum $(ECO1_PATCHES) > $@

# Own checks on the ECO's layout: skew, flat timing, IR split, four-state and scan simulation
ECO1_CHECKS = TOP_FINAL_NETLIST=$(ECO_ROOT)/build/eco1/layout/6_final.v \
  TOP_FINAL_SPEF=$(ECO_ROOT)/build/eco1/layout/6_final.spef \
  TOP_SCAN_REPORT=$(ECO_ROOT)/build/mte_top/pnr/reports/asap7/mte_top/eco1/scan_chains.rpt \
  TOP_SIGNOFF_NAME=mte_top_eco1 \
  TOP_DESIGN=designs/mte_top_eco1.json CHECKS_BUILD=$(ECO_ROOT)/build/checks_eco1

.PHONY: checks-eco1 floorplan-check-eco1

checks-eco1: eco-rtl
	$(MAKE) checks $(ECO1_CHECKS)

# The floorplan check on the routed ECO top
floorplan-check-eco1: $(BUILD)/eco1/layout/6_final.def $(BUILD)/mte_top/pin_order.txt
	$(PYTHON) $(ECO_ROOT)/scripts/floorplan_check.py --level mte_top --def $< \
	  --lef $(BUILD)/mte_tile/layout/mte_tile.lef --pin-order $(BUILD)/mte_top/pin_order.txt \
	  --landing $(BUILD)/mte_tile/layout/landing_points.toml

# The ECO in CI: its layout held to sign-off's layout checks, slack and the frozen table, and
# its bench on the patched RTL
.PHONY: eco-gate bench-eco1

eco-gate: eco
	@echo "sign-off: mte_top_eco1 routed layout, slack and frozen table"
	signoff run signoff/mte_top_eco1.toml -j $(THREADS) --only placement,macros,grid,routing,slack,frozen \
	  --out $(BUILD)/signoff/mte_top_eco1.flow

bench-eco1: eco-rtl
	@echo "sign-off: mte_top_eco1 lock, design, bench"
	signoff run signoff/mte_top_eco1.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/mte_top_eco1.bench
