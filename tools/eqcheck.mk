# Equivalence of netlists with eqcheck

EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 300
EQUIV_PYTHON  ?= python3
FLOW_HOME     ?= /opt/orfs/flow

# The libraries of synthesis, and RVT for the buffers and ties that layout adds
EQUIV_LIBS ?= $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# Tap and fill cells have no function in the libraries
EQUIV_IGNORED_CELLS ?= TAPCELL* FILLER* DECAP*

# The netlist under check is each level's routed netlist, the last of the flow. Another
# netlist of the same synthesis is checked by naming it:
#   make equiv-tile EQUIV_NETLIST_mte_tile=build/mte_tile/synth/mte_tile.v
EQUIV_NETLIST_mte_tile ?= $(BUILD)/mte_tile/layout/6_final.v
EQUIV_NETLIST_mte_top  ?= $(BUILD)/mte_top/layout/6_final.v
EQUIV_SYNTH_mte_tile   ?= $(TILE_NETLIST)
EQUIV_SYNTH_mte_top    ?= $(TOP_NETLIST)
EQUIV_HINTS_mte_tile   ?= $(BUILD)/mte_tile/synth/stages
EQUIV_HINTS_mte_top    ?= $(BUILD)/mte_top/synth/stages
EQUIV_WORK_mte_tile    ?= $(BUILD)/mte_tile/equiv
EQUIV_WORK_mte_top     ?= $(BUILD)/mte_top/equiv
EQUIV_SCAN             ?= auto

# Hold scan in its functional state: scan_en at 0 where the netlist has scan flops, and each
# tile's scan inputs at 0 in both designs at the top. The tile's own proof holds only scan_en,
# so it shows that the tile ignores its scan inputs then.
EQUIV_HOLD_BOX_PINS ?= scan_in=0

equiv_run = $(EQUIV_PYTHON) tools/equiv.py --design designs/$(1).json --netlist $(2) \
  --synth $(EQUIV_SYNTH_$(1)) --hints $(EQUIV_HINTS_$(1)) --work $(3) --scan $(EQUIV_SCAN) \
  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(addprefix --hold-box-pin ,$(EQUIV_HOLD_BOX_PINS)) \
  $(addprefix --lib ,$(EQUIV_LIBS)) $(foreach cell,$(EQUIV_IGNORED_CELLS),--ignore-cell '$(cell)')

.PHONY: equiv equiv-tile equiv-top equiv-bad equiv-bad-top

equiv: equiv-tile equiv-top

equiv-tile: $(EQUIV_NETLIST_mte_tile) $(EQUIV_SYNTH_mte_tile)
	@$(call equiv_run,mte_tile,$<,$(EQUIV_WORK_mte_tile))

equiv-top: $(EQUIV_NETLIST_mte_top) $(EQUIV_SYNTH_mte_top)
	@$(call equiv_run,mte_top,$<,$(EQUIV_WORK_mte_top))

# See the check fail on a copy of a routed netlist with its first AND2x2 turned into an
# OR2x2. Only exit 1, a proven difference, counts: no answer or a refused input is a failure
# here too.
EQUIV_BAD_WORK ?= $(BUILD)/equiv_bad

equiv_bad = mkdir -p $(EQUIV_BAD_WORK)/$(1) && \
  sed '0,/^\( *\)AND2x2_ASAP7_75t_\([A-Z]*\) /s//\1OR2x2_ASAP7_75t_\2 /' $(2) > $(EQUIV_BAD_WORK)/$(1)/netlist.v && \
  ! cmp -s $(2) $(EQUIV_BAD_WORK)/$(1)/netlist.v && \
  echo "equivalence: expecting a failure on $(EQUIV_BAD_WORK)/$(1)/netlist.v" && \
  status=0 && { $(call equiv_run,$(1),$(EQUIV_BAD_WORK)/$(1)/netlist.v,$(EQUIV_BAD_WORK)/$(1)/run) || status=$$?; } && \
  test $$status -eq 1 && \
  echo "equivalence: the changed $(1) netlist was rejected"

equiv-bad: $(EQUIV_NETLIST_mte_tile) $(EQUIV_SYNTH_mte_tile)
	@$(call equiv_bad,mte_tile,$<)

equiv-bad-top: $(EQUIV_NETLIST_mte_top) $(EQUIV_SYNTH_mte_top)
	@$(call equiv_bad,mte_top,$<)

# The ECO under work: its routed netlist against its resynthesized top and the patched RTL
ifneq ($(and $(ECO),$(wildcard eco/$(ECO)/*.patch)),)
EQUIV_NETLIST_mte_top_$(ECO) ?= $(BUILD)/$(ECO)/layout/6_final.v
EQUIV_SYNTH_mte_top_$(ECO)   ?= $(BUILD)/$(ECO)/synth/mte_top.v
EQUIV_HINTS_mte_top_$(ECO)   ?= $(BUILD)/$(ECO)/synth/stages
EQUIV_WORK_mte_top_$(ECO)    ?= $(BUILD)/$(ECO)/equiv

.PHONY: equiv-eco

# A metal-only ECO names each spare flop that it takes after the register of the resynthesized
# top that it stands for
EQUIV_RENAMES_mte_top_$(ECO) ?= $(wildcard eco/$(ECO)/registers.txt)

equiv-eco: $(EQUIV_NETLIST_mte_top_$(ECO)) $(EQUIV_SYNTH_mte_top_$(ECO))
	@$(call equiv_run,mte_top_$(ECO),$<,$(EQUIV_WORK_mte_top_$(ECO))) \
	  $(addprefix --rename-file ,$(EQUIV_RENAMES_mte_top_$(ECO)))
endif

# Run after the layout steps in continuous integration, the ECO's too
LAYOUT_CI += equiv-tile equiv-top $(if $(and $(ECO),$(wildcard eco/$(ECO)/*.patch)),equiv-eco)
