# ECO REVISION AT 943 PS
# One repair round on each level's routed base database (eco/repair_943.tcl):
# the bank first, then its views, then the top on those views. The base
# databases, scripts and RTL are not changed, and the sign-off configurations
# signoff/*_943.toml judge the rounds' results with a [frozen] table against
# the base databases.
ECO_BUILD ?= build/eco
ECO_BANK := $(ECO_BUILD)/emt_bank
ECO_TOP := $(ECO_BUILD)/almonte_emt
# MARGINS
# The bank's hold paths read 4 to 6 ps worse in flat timing than alone, and
# the top's bank views carry their own error, so each round keeps 10 ps of
# hold. The top's setup margin covers the bank views' optimism on paths that
# leave a bank: flat timing at 943 ps read u_bank6/rsp_hit to merged_data[13]
# at -2.8 ps, where the top's sign-off, timed on the views, read +5.6 ps.
ECO_BANK_SETUP_MARGIN ?= 0
ECO_BANK_HOLD_MARGIN ?= 10
ECO_TOP_SETUP_MARGIN ?= 15
ECO_TOP_HOLD_MARGIN ?= 10

# CLOCK BUFFER SWAPS
# The port registers' clock arrivals must lie within 5% of the period of their
# mean, 47.15 ps at 943 ps. The base tree puts the lookup tag registers
# (u_slot.request_tag, behind the gate of u_slot.request_clk) 47.27 ps before
# the mean at SS, within 49 ps at 980 ps but over at 943 ps. The round of
# release 1.0 met it by 0.09 ps only because it routed the clock nets again.
# The two leaf buffers of that gated branch take the RVT master, some 6 ps
# slower at SS, with the same pins, so that their wires are kept.
ECO_TOP_VT_SWAPS ?= clkbuf_1_0__f_u_slot.request_clk:R clkbuf_1_1__f_u_slot.request_clk:R
ECO_BANK_VIEWS := $(ECO_BANK)/views/emt_bank.lef $(foreach corner,slow fast typical,$(ECO_BANK)/views/emt_bank_$(corner).lib)

ECO_GRT_ADJUSTMENT ?= 0.25

ECO_FLOW_THREADS ?= 8
eco_env = TMPDIR=/tmp FLOW_THREADS=$(ECO_FLOW_THREADS) OMP_NUM_THREADS=$(ECO_FLOW_THREADS) \
  ECO_GRT_ADJUSTMENT=$(ECO_GRT_ADJUSTMENT)
# Settings of each level's round, which go into its signature
eco_bank_settings = FLOW_THREADS=$(ECO_FLOW_THREADS) ECO_GRT_ADJUSTMENT=$(ECO_GRT_ADJUSTMENT) CORNERS="slow fast" \
  ECO_SETUP_MARGIN=$(ECO_BANK_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_BANK_HOLD_MARGIN)
eco_top_settings = FLOW_THREADS=$(ECO_FLOW_THREADS) ECO_GRT_ADJUSTMENT=$(ECO_GRT_ADJUSTMENT) \
  ECO_SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) ECO_VT_SWAPS="$(ECO_TOP_VT_SWAPS)" \
  BANK_LEF=$(ECO_BANK)/views/emt_bank.lef BANK_LIB=$(ECO_BANK)/views/emt_bank_slow.lib \
  BANK_FAST_LIB=$(ECO_BANK)/views/emt_bank_fast.lib

# $(1) command, $(2) folder, $(3) log name
eco_run = mkdir -p $(2) && ( $(eco_env) /usr/bin/time -f "$(3) %e s, %M kB" -o $(2)/$(3).time env \
  $(1) > $(2)/$(3).log 2>&1 \
  || { tail -n 30 $(2)/$(3).log; echo "ECO stage $(3) failed, log in $(2)/$(3).log"; exit 1; } )

# One round: the router's check of the base, the repair, and the check of
# its database against the base's markers. A round whose check fails leaves
# no database. $(1) folder, $(2) base folder, $(3) settings of the repair
define eco_round
@$(call eco_run,CHECK_ODB=$(2)/final.odb CHECK_REPORT=$(1)/base_drc.rpt $(OPENROAD) -no_init -exit eco/drc_check.tcl,$(1),base_drc)
@$(call eco_run,$(3) $(OPENROAD) -no_init -exit eco/repair_943.tcl,$(1),repair)
@$(call eco_run,CHECK_ODB=$(1)/final.odb CHECK_REPORT=$(1)/eco_drc.rpt CHECK_BASE_REPORT=$(1)/base_drc.rpt \
  $(OPENROAD) -no_init -exit eco/drc_check.tcl,$(1),eco_drc) || { rm -f $(1)/final.odb $(1)/final.def $(1)/final.v; exit 1; }
@tail -n 1 $(1)/eco_drc.log >> $(1)/eco_943.rpt
@cat $(1)/eco_943.rpt
endef

# GDS of a revision's DEF, as the base flows stream theirs: $(1) design,
# $(2) folder, $(3) platform, $(4) LEFs for the technology file, $(5) GDS to merge
define eco_stream
rm -f $(2)/final.gds
$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(3)/KLayout/asap7.lyt \
  --output $(2)/klayout.lyt --lef-files $(4) --reference-dir $(2)
@$(call eco_run,GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(1) \
  -rd in_def=$(2)/final.def -rd in_files="$(5)" -rd seal_file="" \
  -rd out_file=$(2)/final.gds -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py,$(2),gds)
test -s $(2)/final.gds
endef

.PHONY: eco eco-bank eco-top
eco: eco-bank eco-top
eco-bank: $(ECO_BANK)/final.odb $(ECO_BANK)/final.gds $(ECO_BANK_VIEWS)
eco-top: $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds

# BANK
# The base is timed on its sign-off run's extraction, so each round waits for
# that run (its status file).
ECO_BANK_SPEF := $(SIGNOFF_OUT)/emt_bank/parasitics
ECO_TOP_SPEF := $(SIGNOFF_OUT)/almonte_emt/parasitics

$(ECO_BANK)/final.odb $(ECO_BANK)/final.def $(ECO_BANK)/final.v &: $(call signed,$(ECO_BANK)/final.odb,$(BANK_BUILD)/final.odb eco/repair_943.tcl eco/drc_check.tcl flow/common/steps.tcl eco/emt_bank_func_943.sdc constraints/emt_bank_func.sdc $(BANK_FLOW)/corners.tcl $(SIGNOFF_OUT)/emt_bank.status,$(eco_bank_settings))
	$(call eco_round,$(ECO_BANK),$(BANK_BUILD),ECO_LEVEL=emt_bank ECO_BASE=$(BANK_BUILD) ECO_BUILD_DIR=$(ECO_BANK) $(eco_bank_settings) \
	  ECO_SPEF_SLOW=$(ECO_BANK_SPEF)/SS.spef ECO_SPEF_FAST=$(ECO_BANK_SPEF)/FF.spef)

$(ECO_BANK)/final.gds: $(call signed,$(ECO_BANK)/final.gds,$(ECO_BANK)/final.def,)
	$(call eco_stream,emt_bank,$(ECO_BANK),$(BANK_PLATFORM),$(BANK_STREAM_LEFS),$(BANK_CELL_GDS))

# Each Liberty view in a session of its own with one corner, as for the base.
$(ECO_BANK)/views/emt_bank_%.lib: $(ECO_BANK)/final.odb $(BANK_FLOW)/views.tcl constraints/emt_bank_views.sdc
	@mkdir -p $(ECO_BANK)/views
	@$(call eco_run,BANK_BUILD=$(ECO_BANK) CORNERS=$* $(OPENROAD) -no_init -exit $(BANK_FLOW)/views.tcl,$(ECO_BANK),view_$*)

$(ECO_BANK)/views/emt_bank.lef: $(call signed,$(ECO_BANK)/views/emt_bank.lef,$(ECO_BANK)/final.odb $(BANK_FLOW)/abstract.tcl,FLOW_THREADS=$(ECO_FLOW_THREADS))
	@mkdir -p $(ECO_BANK)/views
	@$(call eco_run,BANK_BUILD=$(ECO_BANK) $(OPENROAD) -no_init -exit $(BANK_FLOW)/abstract.tcl,$(ECO_BANK),view_lef)

# TOP
$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v &: $(call signed,$(ECO_TOP)/final.odb,$(TOP_BUILD)/final.odb eco/repair_943.tcl eco/drc_check.tcl flow/common/steps.tcl eco/almonte_emt_func_943.sdc constraints/almonte_emt_func.sdc $(TOP_FLOW)/corners.tcl $(ECO_BANK_VIEWS) $(SIGNOFF_OUT)/almonte_emt.status,$(eco_top_settings))
	$(call eco_round,$(ECO_TOP),$(TOP_BUILD),ECO_LEVEL=almonte_emt ECO_BASE=$(TOP_BUILD) ECO_BUILD_DIR=$(ECO_TOP) $(eco_top_settings) \
	  ECO_SPEF_SLOW=$(ECO_TOP_SPEF)/SS.spef ECO_SPEF_FAST=$(ECO_TOP_SPEF)/FF.spef)

ECO_TOP_STREAM_LEFS := $(filter-out $(TOP_BANK_LEF),$(TOP_STREAM_LEFS)) $(ECO_BANK)/views/emt_bank.lef
ECO_TOP_STREAM_GDS := $(filter-out $(TOP_BANK_GDS),$(TOP_STREAM_GDS)) $(ECO_BANK)/final.gds

$(ECO_TOP)/final.gds: $(call signed,$(ECO_TOP)/final.gds,$(ECO_TOP)/final.def $(ECO_BANK)/final.gds,)
	$(call eco_stream,almonte_emt,$(ECO_TOP),$(PLATFORM_DIR),$(ECO_TOP_STREAM_LEFS),$(ECO_TOP_STREAM_GDS))
