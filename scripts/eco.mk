# Functional ECO on the routed top: patched sources, own checks, bench and gate

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Every rule below is left out while eco/$(ECO)/ holds no patch
ifneq ($(and $(ECO),$(wildcard $(ECO_ROOT)/eco/$(ECO)/*.patch)),)

ECO_BUILD := $(BUILD)/$(ECO)
ECO_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/$(ECO)/*.patch))
ECO_SOURCES := $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/tb/*.sv $(ECO_ROOT)/tb/models/*.sv)
ECO_CONFIG := signoff/mte_top_$(ECO).toml

.PHONY: eco-rtl

eco-rtl: $(ECO_BUILD)/src/applied.txt

$(eval $(call content_stamp,$(ECO_BUILD)/inputs.sha,$(ECO_SOURCES) $(ECO_PATCHES)))

# Copy the frozen RTL and bench, then apply the ECO's patches
$(ECO_BUILD)/src/applied.txt: $(ECO_BUILD)/inputs.sha
	@echo "$(ECO): patching a copy of rtl/ and tb/"
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_BUILD)/src/
	for patch in $(ECO_PATCHES); do \
	  echo "$(ECO): applying $$(basename $$patch)"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD)/src < $$patch; \
	done
	sha256sum $(ECO_PATCHES) > $@

# Own checks on the ECO's layout: skew, flat timing, IR split, four-state and scan simulation
ECO_CHECKS = TOP_FINAL_NETLIST=$(abspath $(ECO_BUILD))/layout/6_final.v \
  TOP_FINAL_SPEF=$(abspath $(ECO_BUILD))/layout/6_final.spef \
  TOP_SCAN_REPORT=$(abspath $(BUILD))/mte_top/pnr/reports/asap7/mte_top/$(ECO)/scan_chains.rpt \
  TOP_SIGNOFF_NAME=mte_top_$(ECO) \
  TOP_DESIGN=designs/mte_top_$(ECO).json CHECKS_BUILD=$(abspath $(BUILD))/checks_$(ECO)

.PHONY: checks-eco floorplan-check-eco floorplan-check-eco-bad

checks-eco: eco-rtl check-vt-eco
	$(MAKE) checks $(ECO_CHECKS)

# SLVT share of the routed levels with the ECO's top
.PHONY: check-vt-eco

check-vt-eco: $(ECO_BUILD)/layout/6_final.v
	$(PYTHON) $(ECO_ROOT)/scripts/check_vt_share.py --stage final --top $<

# Check the floorplan of the routed ECO top, with the spares that the ECO takes
ECO_TAKEN := $(wildcard $(ECO_ROOT)/eco/$(ECO)/spares.txt)

floorplan-check-eco: $(ECO_BUILD)/layout/6_final.def $(BUILD)/mte_top/pin_order.txt
	$(PYTHON) $(ECO_ROOT)/scripts/floorplan_check.py --level mte_top --def $< \
	  --lef $(BUILD)/mte_tile/layout/mte_tile.lef --pin-order $(BUILD)/mte_top/pin_order.txt \
	  --landing $(BUILD)/mte_tile/layout/landing_points.toml $(if $(ECO_TAKEN),--taken $(ECO_TAKEN))

# See the check fail on the routed release top, where none of the ECO's spares is connected
floorplan-check-eco-bad: $(BUILD)/mte_top/layout/6_final.def $(BUILD)/mte_top/pin_order.txt
	mkdir -p $(ECO_BUILD)/layout
	! $(PYTHON) $(ECO_ROOT)/scripts/floorplan_check.py --level mte_top --def $< \
	  --lef $(BUILD)/mte_tile/layout/mte_tile.lef --pin-order $(BUILD)/mte_top/pin_order.txt \
	  --landing $(BUILD)/mte_tile/layout/landing_points.toml --taken $(ECO_ROOT)/eco/$(ECO)/spares.txt \
	  | tee $(ECO_BUILD)/layout/floorplan_check_bad.log
	grep 'FAIL spares taken: .* not connected' $(ECO_BUILD)/layout/floorplan_check_bad.log
	grep 'FAIL, 1 checks failed' $(ECO_BUILD)/layout/floorplan_check_bad.log

# The ECO in CI: its layout held to sign-off's layout checks, slack, the frozen table and its
# goals, which take the bench's figure too, so the gate runs the bench on the patched RTL; and
# the crossing's proof on that RTL
.PHONY: eco-gate bench-eco

eco-gate: eco
	@echo "sign-off: mte_top_$(ECO) routed layout, slack and frozen table"
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,placement,macros,grid,routing,slack,frozen,goals \
	  --out $(BUILD)/signoff/mte_top_$(ECO).flow

bench-eco: eco-rtl
	@echo "sign-off: mte_top_$(ECO) lock, design, bench"
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/mte_top_$(ECO).bench

# Picture of the ECO's changed wires over the cells of their corner of the strip
ECO_IMAGE_AREA ?= 31 18 49 27
.PHONY: image-eco

image-eco: $(ECO_BUILD)/layout/6_final.def $(BUILD)/mte_top/layout/6_final.def
	$(PYTHON) $(ECO_ROOT)/scripts/eco_picture.py --start $(BUILD)/mte_top/layout/6_final.def --final $< \
	  --taken $(ECO_ROOT)/eco/$(ECO)/spares.txt --area $(ECO_IMAGE_AREA) --out $(ECO_ROOT)/doc/images/mte_top_$(ECO).png

ECO_CI := eco-gate formal-eco

endif
