TOP_BUILD ?= build/almonte_emt
TOP_RTL ?= $(filter-out rtl/emt_bank.sv,$(sort $(wildcard rtl/*.sv)))
TOP_BANK_LEF ?= $(BANK_BUILD)/views/emt_bank.lef
TOP_BANK_LIB ?= $(BANK_BUILD)/views/emt_bank_slow.lib
TOP_SYNTH_DELAY_PS ?= 700
TOP_FLOW_PERIOD ?= 943
# In the 170 um strip of the 2:1 outline the wirelength-driven placement spread
# the fingerprint's wildcard compare between the hash and the command registers
# (cmd_fp[0] at -192 ps placed), and the timing-driven one met 943 ps by 8 ps.
# At a density of 0.60 the register side packed into a cluster that the
# trial route after the tree overflowed by 12,000 at its north edge; at 0.40
# it spread, the second pass ran, and the placed slack at 943 ps rose to 32 ps.
TOP_PLACE_DENSITY ?= 0.40
TOP_GPL_TIMING_DRIVEN ?= 1
TOP_BANK_FAST_LIB ?= $(BANK_BUILD)/views/emt_bank_fast.lib
TOP_BANK_GDS ?= $(BANK_BUILD)/final.gds

# CLOCK TREE
TOP_CTS_CLUSTER_SIZE ?= 30
TOP_CTS_CLUSTER_DIAMETER ?= 60
TOP_CTS_LEAF_SPAN ?= 30
TOP_CTS_MAX_DELAY_STAGES ?= 30
TOP_SETUP_MARGIN ?= 5
# Fast-corner hold lost 11 ps from the global-route estimate to the routed
# extraction in the 1.6:1 top, and 19 ps on the bank chains' scan inputs of the
# 2:1 top, whose long M7 wires the estimate makes slow (+18 ps at global route,
# -1.0 ps in sign-off at scan_in[4] to u_bank1), so repair keeps 30.
TOP_HOLD_MARGIN ?= 30

# ROUTING
TOP_GRT_ADJUSTMENT ?= 0.25
TOP_ROUTE_START_SLACK ?= 20
# Top layer of the detailed route. The tree and global route stages name M7
# in their own scripts.
TOP_MAX_ROUTING_LAYER ?= M7

# FINISH
TOP_CELL_VTS ?= L R SL
KLAYOUT ?= klayout

TOP_SIGNOFF ?= signoff/almonte_emt.toml
TOP_FLOW_THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

TOP_FLOW := flow/almonte_emt
TOP_COMMON := flow/common/libraries.tcl flow/common/read_design.tcl
TOP_SDC := constraints/almonte_emt_func.sdc constraints/almonte_emt_shift.sdc
TOP_VIEWS := $(TOP_BANK_LEF) $(TOP_BANK_LIB)
TOP_LOGS := $(TOP_BUILD)/logs
TOP_EARLY_INPUT := $(TOP_BUILD)/3_place.odb

# Yosys's ABC hangs on a long TMPDIR, and every tool is held to TOP_FLOW_THREADS.
top_env = TMPDIR=/tmp TOP_BUILD=$(TOP_BUILD) TOP_RTL="$(TOP_RTL)" \
  BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) \
  SYNTH_DELAY_PS=$(TOP_SYNTH_DELAY_PS) FLOW_PERIOD=$(TOP_FLOW_PERIOD) \
  PLACE_DENSITY=$(TOP_PLACE_DENSITY) GPL_TIMING_DRIVEN=$(TOP_GPL_TIMING_DRIVEN) FLOW_THREADS=$(TOP_FLOW_THREADS) OMP_NUM_THREADS=$(TOP_FLOW_THREADS) \
  BANK_FAST_LIB=$(TOP_BANK_FAST_LIB) CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) CTS_MAX_DELAY_STAGES=$(TOP_CTS_MAX_DELAY_STAGES) \
  CTS_LEAF_SPAN=$(TOP_CTS_LEAF_SPAN) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) GRT_ADJUSTMENT=$(TOP_GRT_ADJUSTMENT) \
  ROUTE_START_SLACK=$(TOP_ROUTE_START_SLACK)

# Each stage's signature holds the settings that its scripts read, picked
# from top_env by name.
top_pick = $(filter $(addsuffix =%,$(1)),$(top_env))
top_design_settings = $(call top_pick,FLOW_THREADS BANK_LEF BANK_LIB)
top_corner_settings = $(call top_pick,FLOW_THREADS BANK_LEF BANK_LIB BANK_FAST_LIB FLOW_PERIOD)
top_repair_settings = $(top_corner_settings) $(call top_pick,GRT_ADJUSTMENT HOLD_MARGIN SETUP_MARGIN)

# Runs one stage with its log and its run time, and shows the end of the log
# when it fails.
top_run = echo "top $(2)" && mkdir -p $(TOP_LOGS) && ( $(top_env) /usr/bin/time -f "$(2) %e s, %M kB" -o $(TOP_LOGS)/$(2).time \
  $(1) > $(TOP_LOGS)/$(2).log 2>&1 \
  || { tail -n 30 $(TOP_LOGS)/$(2).log; echo "stage $(2) failed, log in $(TOP_LOGS)/$(2).log"; exit 1; } )

# BANK BUDGET VIEW
# An abstract of the placed bank and Liberty views of its port budgets at
# each corner, so that the top can be synthesized and checked before the
# bank is routed. The folder holds the same names as the bank's own views.
TOP_BANK_BUDGET := $(TOP_BUILD)/bank_budget
TOP_BANK_BUDGET_PERIOD ?= $(TOP_FLOW_PERIOD)
TOP_BUDGET_DEPS := $(BANK_PLACED) $(TOP_FLOW)/bank_budget.tcl flow/common/libraries.tcl constraints/emt_bank_func.sdc
top_budget = $(call top_run,env BUDGET_DIR=$(TOP_BANK_BUDGET) BUDGET_PERIOD=$(TOP_BANK_BUDGET_PERIOD) BUDGET_CORNER=$(1) \
  BANK_PLACED=$(BANK_PLACED) $(OPENROAD) -no_init -exit $(TOP_FLOW)/bank_budget.tcl,bank_budget_$(1))

.PHONY: top-bank-budget
top-bank-budget: $(TOP_BANK_BUDGET)/emt_bank.lef $(TOP_BANK_BUDGET)/emt_bank.lib \
  $(TOP_BANK_BUDGET)/emt_bank_fast.lib $(TOP_BANK_BUDGET)/emt_bank_typical.lib

$(TOP_BANK_BUDGET)/emt_bank.lef $(TOP_BANK_BUDGET)/emt_bank_slow.lib &: $(call signed,$(TOP_BANK_BUDGET)/emt_bank.lef,$(TOP_BUDGET_DEPS),$(call top_pick,FLOW_THREADS) BUDGET_PERIOD=$(TOP_BANK_BUDGET_PERIOD))
	@$(call top_budget,slow)

$(TOP_BANK_BUDGET)/emt_bank_fast.lib $(TOP_BANK_BUDGET)/emt_bank_typical.lib: $(TOP_BANK_BUDGET)/emt_bank_%.lib: $(TOP_BUDGET_DEPS)
	@$(call top_budget,$*)

# Synthesis reads emt_bank.lib, and the early check the whole set.
$(TOP_BANK_BUDGET)/emt_bank.lib: $(TOP_BANK_BUDGET)/emt_bank_slow.lib $(TOP_BANK_BUDGET)/emt_bank.lef \
  $(TOP_BANK_BUDGET)/emt_bank_fast.lib $(TOP_BANK_BUDGET)/emt_bank_typical.lib
	ln -sf $(notdir $<) $@

.PHONY: top-power-sources top-synth top-floorplan top-place top-report top-congestion top-image top-early top-clean

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-report: $(TOP_BUILD)/timing_980.rpt $(TOP_BUILD)/timing_943.rpt
top-congestion: $(TOP_BUILD)/spine_load.rpt
top-image: $(TOP_BUILD)/almonte_emt_place.png

$(TOP_BUILD)/synth.v: $(call signed,$(TOP_BUILD)/synth.v,$(TOP_RTL) $(TOP_FLOW)/synth.tcl flow/common/libraries.tcl $(TOP_BANK_LIB),$(call top_pick,SYNTH_DELAY_PS BANK_LIB) TOP_RTL=$(TOP_RTL))
	@mkdir -p $(TOP_BUILD)
	@$(call top_run,$(YOSYS) -c $(TOP_FLOW)/synth.tcl,1_synth)

$(TOP_BUILD)/2_1_floorplan.odb: $(call signed,$(TOP_BUILD)/2_1_floorplan.odb,$(TOP_BUILD)/synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON) $(TOP_VIEWS),$(top_design_settings))
	@$(call top_run,$(OPENROAD) -no_init -exit $(TOP_FLOW)/floorplan.tcl,2_1_floorplan)

$(TOP_BUILD)/2_2_scan.odb: $(call signed,$(TOP_BUILD)/2_2_scan.odb,$(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/scan.tcl flow/common/scan.tcl $(TOP_COMMON),$(top_design_settings))
	@$(call top_run,$(OPENROAD) -no_init -exit $(TOP_FLOW)/scan.tcl,2_2_scan)

$(TOP_BUILD)/2_floorplan.odb: $(call signed,$(TOP_BUILD)/2_floorplan.odb,$(TOP_BUILD)/2_2_scan.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON),$(top_design_settings))
	@$(call top_run,$(OPENROAD) -no_init -exit $(TOP_FLOW)/pdn.tcl,2_3_pdn)

$(TOP_BUILD)/3_place.odb: $(call signed,$(TOP_BUILD)/3_place.odb,$(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/chains.tcl $(TOP_COMMON) $(TOP_SDC),$(top_design_settings) $(call top_pick,FLOW_PERIOD GPL_TIMING_DRIVEN PLACE_DENSITY))
	@$(call top_run,$(OPENROAD) -no_init -exit $(TOP_FLOW)/place.tcl,3_place)

$(TOP_BUILD)/timing_%.rpt: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/report.tcl $(TOP_SDC)
	@$(call top_run,env REPORT_PERIOD=$* $(OPENROAD) -no_init -exit $(TOP_FLOW)/report.tcl,report_$*)

$(TOP_BUILD)/spine_load.rpt: $(call signed,$(TOP_BUILD)/spine_load.rpt,$(TOP_BUILD)/3_place.odb $(TOP_FLOW)/congestion.tcl $(TOP_COMMON),$(top_design_settings))
	@$(call top_run,$(OPENROAD) -no_init -exit $(TOP_FLOW)/congestion.tcl,congestion)

# The GUI writes no image from a window smaller than the layout, hence the
# large virtual screen.
$(TOP_BUILD)/almonte_emt_place.png: $(call signed,$(TOP_BUILD)/almonte_emt_place.png,$(TOP_BUILD)/3_place.odb $(TOP_FLOW)/image.tcl,)
	@$(call top_run,xvfb-run -a -s "-screen 0 1600x1600x24" $(OPENROAD) -no_init -gui $(TOP_FLOW)/image.tcl,image)
	test -s $@

# CLOCK TREE AND ROUTING
# Every stage from the tree on times both corners, each with the bank's own
# view of it.
TOP_BACK := $(TOP_FLOW)/corners.tcl $(TOP_SDC) flow/common/libraries.tcl $(TOP_VIEWS) $(TOP_BANK_FAST_LIB)
TOP_REPORTS := $(TOP_BUILD)/reports

.PHONY: top-cts top-grt top-route top-finish top-gds top-stage-reports
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-finish: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/almonte_emt_route.png
top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/4_1_cts.odb: $(call signed,$(TOP_BUILD)/4_1_cts.odb,$(TOP_BUILD)/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_BACK),$(top_corner_settings) $(call top_pick,CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_DELAY_STAGES CTS_LEAF_SPAN))
	@mkdir -p $(TOP_REPORTS)
	@$(call top_run,$(OPENROAD) -no_init -exit $(TOP_FLOW)/cts.tcl,4_1_cts)

$(TOP_BUILD)/4_cts.odb: $(call signed,$(TOP_BUILD)/4_cts.odb,$(TOP_BUILD)/4_1_cts.odb $(TOP_FLOW)/cts_repair.tcl flow/common/steps.tcl $(TOP_BACK),$(top_repair_settings))
	@$(call top_run,$(OPENROAD) -no_init -exit $(TOP_FLOW)/cts_repair.tcl,4_2_cts_repair)

$(TOP_BUILD)/5_1_grt.odb: $(call signed,$(TOP_BUILD)/5_1_grt.odb,$(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/grt.tcl flow/common/steps.tcl $(TOP_BACK),$(top_repair_settings))
	@$(call top_run,$(OPENROAD) -no_init -exit $(TOP_FLOW)/grt.tcl,5_1_grt)

# Route, finish and the stage reports run the scripts that the bank shares,
# given the level and its folder.
top_level = FLOW_LEVEL=almonte_emt FLOW_BUILD=$(TOP_BUILD)

$(TOP_BUILD)/5_2_route.odb: $(call signed,$(TOP_BUILD)/5_2_route.odb,$(TOP_BUILD)/5_1_grt.odb flow/common/route.tcl flow/common/steps.tcl $(TOP_BACK),$(top_corner_settings) $(call top_pick,ROUTE_START_SLACK) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER))
	@$(call top_run,env $(top_level) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	  $(OPENROAD) -no_init -exit flow/common/route.tcl,5_2_route)

# CLOSURE
# Hold repaired once more on an extraction of the routed top. Routing every
# signal net again after the repair moved the fast-corner hold by up to 8.5 ps
# (+5 ps at a margin of 5 before it, -3.5 ps after it), so the margin is 15.
TOP_CLOSURE_HOLD_MARGIN ?= 15

$(TOP_BUILD)/5_3_closure.odb: $(call signed,$(TOP_BUILD)/5_3_closure.odb,$(TOP_BUILD)/5_2_route.odb $(TOP_FLOW)/closure.tcl flow/common/steps.tcl $(TOP_BACK),$(top_corner_settings) $(call top_pick,GRT_ADJUSTMENT) CLOSURE_HOLD_MARGIN=$(TOP_CLOSURE_HOLD_MARGIN) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER))
	@$(call top_run,env CLOSURE_HOLD_MARGIN=$(TOP_CLOSURE_HOLD_MARGIN) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	  $(OPENROAD) -no_init -exit $(TOP_FLOW)/closure.tcl,5_3_closure)

# CLOCK CELL VT SWAPS
# The port registers' clock arrivals must lie within 5% of the period of their
# mean, 49 ps at 980 ps. Scan chain 32 ends on a log entry register behind its
# entry's clock gate (u_csr.u_log.g_entry[12]), which drives scan_out[32] and
# sat 55.4 ps after the mean at SS. The gate and the two buffers of that
# branch take the SLVT master, 17.4 ps earlier at SS in the flow's own timing,
# with the same pins, so that no wire changes.
TOP_CLOCK_VT_SWAPS ?= u_csr.u_log.g_entry\[12\].u_entry_gate.u_icg:SL \
  clkbuf_0_u_csr.u_log.g_entry\[12\].entry_clk:SL clkbuf_1_0__f_u_csr.u_log.g_entry\[12\].entry_clk:SL

$(TOP_BUILD)/5_4_clock_vt.odb: $(call signed,$(TOP_BUILD)/5_4_clock_vt.odb,$(TOP_BUILD)/5_3_closure.odb $(TOP_FLOW)/clock_vt.tcl flow/common/steps.tcl,CLOCK_VT_SWAPS=$(TOP_CLOCK_VT_SWAPS))
	@$(call top_run,env CLOCK_VT_SWAPS='$(TOP_CLOCK_VT_SWAPS)' $(OPENROAD) -no_init -exit $(TOP_FLOW)/clock_vt.tcl,5_4_clock_vt)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(call signed,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/5_4_clock_vt.odb flow/common/finish.tcl flow/common/steps.tcl flow/common/libraries.tcl,$(call top_pick,FLOW_THREADS))
	@$(call top_run,env $(top_level) FINISH_FROM=5_4_clock_vt $(OPENROAD) -no_init -exit flow/common/finish.tcl,6_finish)

# GDS
# KLayout reads the DEF with a technology file whose LEF paths count from
# the DEF's folder, so that file is made at run time beside the DEF. The
# platform's script keeps the cells and the banks as instances, and the
# banks' layout comes from their own GDS. The fakeram macros inside the
# banks have no layout on the platform and stay empty.
TOP_STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_BANK_LEF)
TOP_STREAM_GDS := $(foreach vt,$(TOP_CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_BANK_GDS)

$(TOP_BUILD)/final.gds: $(call signed,$(TOP_BUILD)/final.gds,$(TOP_BUILD)/final.def $(TOP_BANK_GDS),)
	rm -f $@
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_STREAM_LEFS) --reference-dir $(TOP_BUILD)
	@$(call top_run,env GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=almonte_emt \
	  -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(TOP_STREAM_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	test -s $@

$(TOP_BUILD)/almonte_emt_route.png: $(call signed,$(TOP_BUILD)/almonte_emt_route.png,$(TOP_BUILD)/final.odb $(TOP_FLOW)/route_image.tcl,)
	rm -f $@
	@$(call top_run,xvfb-run -a -s "-screen 0 1600x1600x24" $(OPENROAD) -no_init -gui $(TOP_FLOW)/route_image.tcl,route_image)
	test -s $@

# STAGE REPORTS
# Slow-corner setup and fast-corner hold of each stage at both periods,
# with the overflow, the router's markers, the cells and their area.
TOP_STAGES := 4_cts 5_1_grt 5_2_route 5_3_closure final
TOP_STAGE_REPORTS := $(foreach stage,$(TOP_STAGES),$(foreach period,980 943,$(TOP_REPORTS)/$(stage)_$(period).rpt))
top-stage-reports: $(TOP_STAGE_REPORTS)

define top_stage_report
$(TOP_REPORTS)/$(1)_%.rpt: $(TOP_BUILD)/$(1).odb flow/common/stage_report.tcl flow/common/steps.tcl $(TOP_BACK)
	@$$(call top_run,env $$(top_level) REPORT_STAGE=$(1) REPORT_PERIOD=$$* \
	  $$(OPENROAD) -no_init -exit flow/common/stage_report.tcl,report_$(1)_$$*)
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage_report,$(stage))))

top-early: $(TOP_EARLY_INPUT)
	$(SIGNOFF) run $(TOP_SIGNOFF) --early $(TOP_EARLY_INPUT)

top-clean:
	rm -rf $(TOP_BUILD)

# The feed points are committed, so that sign-off reads them without a build.
top-power-sources: $(TOP_BUILD)/2_floorplan.odb
	cp $(TOP_BUILD)/power_sources.toml signoff/almonte_emt.power.toml
