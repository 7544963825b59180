ECO_CHECKS_BUILD ?= build/checks/eco
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: own-checks-eco eco-count eco-count-bank eco-count-top eco-wires eco-wires-bank eco-wires-top
.PHONY: eco-ndr-spacing eco-ndr-spacing-bank eco-ndr-spacing-top

# ECO REVISION CHECKS
# The own checks of the base revision, run on the ECO databases and the 943 ps
# sign-off runs, with the count of changed cells. Flat timing reads the
# sign-off runs' folders, so it waits for their status files. The round keeps
# the scan chains, so scan shift reads the base chain listings against the
# ECO netlists.
own-checks-eco: $(ECO_BANK)/final.odb $(ECO_TOP)/final.odb $(SIGNOFF_OUT)/emt_bank_943.status \
  $(SIGNOFF_OUT)/almonte_emt_943.status
	$(MAKE) floorplan-check-bank floorplan-check-top vt-mix scan-shift flat-timing eco-count eco-wires eco-ndr-spacing \
	  CHECKS_BUILD=$(ECO_CHECKS_BUILD) ECO_CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
	  CHECK_BANK_ODB=$(ECO_BANK)/final.odb CHECK_TOP_ODB=$(ECO_TOP)/final.odb CHECK_FLOORPLAN_ARGS=--routed \
	  SCAN_BUILD=$(ECO_CHECKS_BUILD)/scan SCAN_BANK_NETLIST=$(ECO_BANK)/final.v SCAN_TOP_NETLIST=$(ECO_TOP)/final.v \
	  SCAN_BANK_CHAINS=$(BANK_BUILD)/scan_chains.txt SCAN_TOP_CHAINS=$(TOP_BUILD)/scan_chains.txt \
	  FLAT_TOP=build/signoff/almonte_emt_943 FLAT_BANK=build/signoff/emt_bank_943 FLAT_PERIOD=943 \
	  FLAT_SDC_func=eco/almonte_emt_func_943.sdc FLAT_BUILD=$(ECO_CHECKS_BUILD)/flat

# CHANGED CELLS
# Standard cells that the round sized, Vt-swapped, added, removed or moved,
# against the frozen database, in percent of its standard cells. Fill, decap
# (CORE SPACER) and taps (CORE WELLTAP) are left out on both sides, and so are
# the SRAMs and the bank copies (BLOCK).
ECO_CHANGE_LIMIT := 4
ECO_COUNT_BANK_FROZEN ?= $(BANK_BUILD)/final.odb
ECO_COUNT_BANK ?= $(ECO_BANK)/final.odb
ECO_COUNT_TOP_FROZEN ?= $(TOP_BUILD)/final.odb
ECO_COUNT_TOP ?= $(ECO_TOP)/final.odb

# $(1) design, $(2) frozen database, $(3) ECO database
define eco_count
	@mkdir -p $(ECO_CHECKS_BUILD)
	@rm -f $(ECO_CHECKS_BUILD)/$(1)_count.txt $(ECO_CHECKS_BUILD)/$(1)_changes.txt
	@$(PYTHON) scripts/eco_count.py --design $(1) --limit $(ECO_CHANGE_LIMIT) --openroad $(OPENROAD) \
	  --changes $(ECO_CHECKS_BUILD)/$(1)_changes.txt $(2) $(3) > $(ECO_CHECKS_BUILD)/$(1)_count.txt 2>&1 \
	  || { cat $(ECO_CHECKS_BUILD)/$(1)_count.txt; exit 1; }
	@cat $(ECO_CHECKS_BUILD)/$(1)_count.txt
endef

eco-count: eco-count-bank eco-count-top

eco-count-bank:
	$(call eco_count,emt_bank,$(ECO_COUNT_BANK_FROZEN),$(ECO_COUNT_BANK))

eco-count-top:
	$(call eco_count,almonte_emt,$(ECO_COUNT_TOP_FROZEN),$(ECO_COUNT_TOP))

# KEPT WIRES
# Every clock net keeps the base's wires exactly, and so does every other
# net that no changed cell touches, unless its base wire crosses a changed
# cell's outline (DEF of the base against the round's DEF).
ECO_WIRES_BANK_FROZEN ?= $(BANK_BUILD)/final.def
ECO_WIRES_BANK ?= $(ECO_BANK)/final.def
ECO_WIRES_TOP_FROZEN ?= $(TOP_BUILD)/final.def
ECO_WIRES_TOP ?= $(ECO_TOP)/final.def
ECO_WIRES_LEFS ?= $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(1) design, $(2) frozen DEF, $(3) ECO DEF
define eco_wires
	@mkdir -p $(ECO_CHECKS_BUILD)
	@$(PYTHON) scripts/eco_wires.py --level $(1) --base $(2) --eco $(3) --lef $(ECO_WIRES_LEFS) \
	  --report $(ECO_CHECKS_BUILD)/$(1)_wires.rpt
endef

eco-wires: eco-wires-bank eco-wires-top

eco-wires-bank:
	$(call eco_wires,emt_bank,$(ECO_WIRES_BANK_FROZEN),$(ECO_WIRES_BANK))

eco-wires-top:
	$(call eco_wires,almonte_emt,$(ECO_WIRES_TOP_FROZEN),$(ECO_WIRES_TOP))

# CLOCK RULE SPACING
# The round routes with the clock nets' double-spacing rule lifted (see the
# ECO script), so a new wire may run at the layer's own spacing beside a clock
# wire. This measures it: wires of the nets that the round changed against
# clock wires with a rule, and the base in full for comparison. There is no
# limit, and a DEF that cannot be read fails.
ECO_NDR_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(1) design, $(2) frozen DEF, $(3) ECO DEF
define eco_ndr_spacing
	@mkdir -p $(ECO_CHECKS_BUILD)
	@rm -f $(ECO_CHECKS_BUILD)/$(1)_ndr_spacing.rpt
	@$(PYTHON) scripts/ndr_spacing.py --lef $(ECO_NDR_TECH_LEF) --worst 10 --base $(2) $(3) \
	  > $(ECO_CHECKS_BUILD)/$(1)_ndr_spacing.rpt 2>&1 || { cat $(ECO_CHECKS_BUILD)/$(1)_ndr_spacing.rpt; exit 1; }
	@cat $(ECO_CHECKS_BUILD)/$(1)_ndr_spacing.rpt
endef

eco-ndr-spacing: eco-ndr-spacing-bank eco-ndr-spacing-top

eco-ndr-spacing-bank:
	$(call eco_ndr_spacing,emt_bank,$(ECO_WIRES_BANK_FROZEN),$(ECO_WIRES_BANK))

eco-ndr-spacing-top:
	$(call eco_ndr_spacing,almonte_emt,$(ECO_WIRES_TOP_FROZEN),$(ECO_WIRES_TOP))
