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
