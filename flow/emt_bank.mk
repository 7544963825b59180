BANK_BUILD ?= build/emt_bank
BANK_RTL ?= $(addprefix rtl/,emt_pkg.sv emt_clock_gate.sv emt_sram_256x64.sv emt_sram_256x128.sv \
  emt_digest.sv emt_ecc_decode.sv emt_keyway.sv emt_repair.sv emt_bank_status.sv emt_bank_log.sv \
  emt_bank_beat.sv emt_bank_result.sv emt_bank.sv)
# Every stage of a level runs at one pinned thread count, so that a rebuild
# repeats exactly; the count is part of each stage's signature.
BANK_FLOW_THREADS ?= 4

# SYNTHESIS
BANK_SYNTH_DELAY_PS ?= 700

# PLACEMENT
BANK_FLOW_PERIOD ?= 943
# At 0.40 the cells spread over the half toward the pins. At the platform's
# 0.60 they packed into one block whose rails dropped 1.8% of VDD in the
# estimate, close to the bank's share of 2.0%.
BANK_PLACE_DENSITY ?= 0.40

# CLOCK TREE
BANK_CORNERS ?= slow fast
BANK_SRAM_CLOCK_LEAD ?= 30
BANK_SETUP_MARGIN ?= 5
BANK_HOLD_MARGIN ?= 10

# ROUTING
BANK_GRT_ADJUSTMENT ?= 0.25
BANK_ROUTE_START_SLACK ?= 20
# Top layer of the detailed route. The tree and global route stages name M6
# in their own scripts.
BANK_MAX_ROUTING_LAYER ?= M6

# FINISH AND VIEWS
BANK_VIEW_CORNERS ?= slow fast typical
BANK_CELL_VTS ?= L R SL

# TOOLS
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

BANK_FLOW := flow/emt_bank
BANK_COMMON := flow/common/libraries.tcl flow/common/read_design.tcl
BANK_SDC := constraints/emt_bank_func.sdc constraints/emt_bank_shift.sdc
BANK_LOGS := $(BANK_BUILD)/logs
BANK_PLACED := $(BANK_BUILD)/3_place.odb
BANK_STAGES := 4_cts 5_1_grt 5_2_route final
BANK_STAGE_REPORTS := $(foreach stage,$(BANK_STAGES),$(foreach period,980 943,$(BANK_BUILD)/reports/$(stage)_$(period).rpt))
BANK_VIEWS := $(BANK_BUILD)/views/emt_bank.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_BUILD)/views/emt_bank_$(corner).lib)

# Yosys's ABC hangs on a long TMPDIR, and every tool is held to BANK_FLOW_THREADS.
bank_env = TMPDIR=/tmp BANK_BUILD=$(BANK_BUILD) BANK_RTL="$(BANK_RTL)" \
  SYNTH_DELAY_PS=$(BANK_SYNTH_DELAY_PS) FLOW_PERIOD=$(BANK_FLOW_PERIOD) \
  PLACE_DENSITY=$(BANK_PLACE_DENSITY) FLOW_THREADS=$(BANK_FLOW_THREADS) OMP_NUM_THREADS=$(BANK_FLOW_THREADS) \
  SRAM_CLOCK_LEAD=$(BANK_SRAM_CLOCK_LEAD) SETUP_MARGIN=$(BANK_SETUP_MARGIN) HOLD_MARGIN=$(BANK_HOLD_MARGIN) \
  GRT_ADJUSTMENT=$(BANK_GRT_ADJUSTMENT) ROUTE_START_SLACK=$(BANK_ROUTE_START_SLACK)

# Each stage's signature holds the settings that its scripts read, picked
# from bank_env by name.
bank_pick = $(filter $(addsuffix =%,$(1)),$(bank_env))
bank_corner_settings = $(call bank_pick,FLOW_THREADS FLOW_PERIOD) CORNERS=$(BANK_CORNERS)
bank_repair_settings = $(bank_corner_settings) $(call bank_pick,GRT_ADJUSTMENT HOLD_MARGIN SETUP_MARGIN)

# Runs one stage with its log and its run time, and shows the end of the log
# when it fails.
bank_run = mkdir -p $(BANK_LOGS) && ( $(bank_env) /usr/bin/time -f "$(2) %e s, %M kB" -o $(BANK_LOGS)/$(2).time env \
  $(1) > $(BANK_LOGS)/$(2).log 2>&1 \
  || { tail -n 30 $(BANK_LOGS)/$(2).log; echo "stage $(2) failed, log in $(BANK_LOGS)/$(2).log"; exit 1; } )

.PHONY: bank-synth bank-floorplan bank-place bank-report bank-image bank-clean
.PHONY: bank-cts bank-grt bank-route bank-finish bank-gds bank-views bank-stage-reports bank-handoff

bank-synth: $(BANK_BUILD)/synth.v
bank-floorplan: $(BANK_BUILD)/2_floorplan.odb
bank-place: $(BANK_BUILD)/3_place.odb
bank-report: $(BANK_BUILD)/timing_980.rpt $(BANK_BUILD)/timing_943.rpt $(BANK_BUILD)/ir_estimate.rpt
bank-image: $(BANK_BUILD)/emt_bank_place.png
bank-cts: $(BANK_BUILD)/4_cts.odb
bank-grt: $(BANK_BUILD)/5_1_grt.odb
bank-route: $(BANK_BUILD)/5_2_route.odb
bank-finish: $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.gds $(BANK_BUILD)/emt_bank_route.png
bank-gds: $(BANK_BUILD)/final.gds
bank-views: $(BANK_VIEWS)
bank-stage-reports: $(BANK_STAGE_REPORTS)
bank-handoff: bank-finish bank-views bank-stage-reports

$(BANK_BUILD)/synth.v: $(call signed,$(BANK_BUILD)/synth.v,$(BANK_RTL) $(BANK_FLOW)/synth.tcl flow/common/libraries.tcl,$(call bank_pick,SYNTH_DELAY_PS) BANK_RTL=$(BANK_RTL))
	mkdir -p $(BANK_BUILD)
	$(call bank_run,$(YOSYS) -c $(BANK_FLOW)/synth.tcl,1_synth)

$(BANK_BUILD)/2_1_floorplan.odb: $(call signed,$(BANK_BUILD)/2_1_floorplan.odb,$(BANK_BUILD)/synth.v $(BANK_FLOW)/floorplan.tcl $(BANK_COMMON),$(call bank_pick,FLOW_THREADS))
	$(call bank_run,$(OPENROAD) -no_init -exit $(BANK_FLOW)/floorplan.tcl,2_1_floorplan)

$(BANK_BUILD)/2_2_scan.odb: $(call signed,$(BANK_BUILD)/2_2_scan.odb,$(BANK_BUILD)/2_1_floorplan.odb $(BANK_FLOW)/scan.tcl flow/common/scan.tcl $(BANK_COMMON),$(call bank_pick,FLOW_THREADS))
	$(call bank_run,$(OPENROAD) -no_init -exit $(BANK_FLOW)/scan.tcl,2_2_scan)

$(BANK_BUILD)/2_floorplan.odb: $(call signed,$(BANK_BUILD)/2_floorplan.odb,$(BANK_BUILD)/2_2_scan.odb $(BANK_FLOW)/pdn.tcl $(BANK_COMMON),$(call bank_pick,FLOW_THREADS))
	$(call bank_run,$(OPENROAD) -no_init -exit $(BANK_FLOW)/pdn.tcl,2_3_pdn)

$(BANK_BUILD)/3_place.odb: $(call signed,$(BANK_BUILD)/3_place.odb,$(BANK_BUILD)/2_floorplan.odb $(BANK_FLOW)/place.tcl flow/common/scan.tcl flow/common/steps.tcl $(BANK_COMMON) $(BANK_SDC),$(call bank_pick,FLOW_THREADS FLOW_PERIOD PLACE_DENSITY))
	$(call bank_run,$(OPENROAD) -no_init -exit $(BANK_FLOW)/place.tcl,3_place)

$(BANK_BUILD)/timing_%.rpt: $(BANK_BUILD)/3_place.odb $(BANK_FLOW)/report.tcl $(BANK_SDC)
	$(call bank_run,REPORT_PERIOD=$* $(OPENROAD) -no_init -exit $(BANK_FLOW)/report.tcl,report_$*)

$(BANK_BUILD)/ir_estimate.rpt: $(call signed,$(BANK_BUILD)/ir_estimate.rpt,$(BANK_BUILD)/3_place.odb $(BANK_FLOW)/ir.tcl $(BANK_COMMON) $(BANK_SDC),$(call bank_pick,FLOW_THREADS))
	$(call bank_run,$(OPENROAD) -no_init -exit $(BANK_FLOW)/ir.tcl,ir_estimate)

# The GUI needs a display, here a virtual one from Debian's xvfb.
$(BANK_BUILD)/emt_bank_place.png: $(call signed,$(BANK_BUILD)/emt_bank_place.png,$(BANK_BUILD)/3_place.odb $(BANK_FLOW)/image.tcl,)
	rm -f $@
	$(call bank_run,xvfb-run -a $(OPENROAD) -no_init -gui $(BANK_FLOW)/image.tcl,image)
	test -s $@

$(BANK_BUILD)/4_1_cts.odb: $(call signed,$(BANK_BUILD)/4_1_cts.odb,$(BANK_PLACED) $(BANK_FLOW)/cts.tcl $(BANK_FLOW)/corners.tcl $(BANK_COMMON) $(BANK_SDC),$(bank_corner_settings) $(call bank_pick,GRT_ADJUSTMENT SRAM_CLOCK_LEAD))
	mkdir -p $(BANK_BUILD)/reports
	$(call bank_run,CORNERS="$(BANK_CORNERS)" $(OPENROAD) -no_init -exit $(BANK_FLOW)/cts.tcl,4_1_cts)

$(BANK_BUILD)/4_cts.odb: $(call signed,$(BANK_BUILD)/4_cts.odb,$(BANK_BUILD)/4_1_cts.odb $(BANK_FLOW)/cts_repair.tcl $(BANK_FLOW)/corners.tcl $(BANK_COMMON) $(BANK_SDC),$(bank_repair_settings))
	$(call bank_run,CORNERS="$(BANK_CORNERS)" $(OPENROAD) -no_init -exit $(BANK_FLOW)/cts_repair.tcl,4_2_cts_repair)

$(BANK_BUILD)/5_1_grt.odb: $(call signed,$(BANK_BUILD)/5_1_grt.odb,$(BANK_BUILD)/4_cts.odb $(BANK_FLOW)/grt.tcl $(BANK_FLOW)/corners.tcl $(BANK_COMMON) $(BANK_SDC),$(bank_repair_settings))
	mkdir -p $(BANK_BUILD)/reports
	$(call bank_run,CORNERS="$(BANK_CORNERS)" $(OPENROAD) -no_init -exit $(BANK_FLOW)/grt.tcl,5_1_grt)

# Route, finish and the stage reports run the scripts that the top shares,
# given the level and its folder.
bank_level = FLOW_LEVEL=emt_bank FLOW_BUILD=$(BANK_BUILD)

$(BANK_BUILD)/5_2_route.odb: $(call signed,$(BANK_BUILD)/5_2_route.odb,$(BANK_BUILD)/5_1_grt.odb flow/common/route.tcl flow/common/steps.tcl $(BANK_FLOW)/corners.tcl $(BANK_COMMON) $(BANK_SDC),$(bank_corner_settings) $(call bank_pick,ROUTE_START_SLACK) MAX_ROUTING_LAYER=$(BANK_MAX_ROUTING_LAYER))
	$(call bank_run,$(bank_level) MAX_ROUTING_LAYER=$(BANK_MAX_ROUTING_LAYER) CORNERS="$(BANK_CORNERS)" \
	  $(OPENROAD) -no_init -exit flow/common/route.tcl,5_2_route)

$(BANK_BUILD)/final.odb $(BANK_BUILD)/final.def $(BANK_BUILD)/final.v &: $(call signed,$(BANK_BUILD)/final.odb,$(BANK_BUILD)/5_2_route.odb flow/common/finish.tcl flow/common/steps.tcl flow/common/libraries.tcl,$(call bank_pick,FLOW_THREADS))
	$(call bank_run,$(bank_level) FINISH_FROM=5_2_route $(OPENROAD) -no_init -exit flow/common/finish.tcl,6_finish)

# GDS
# KLayout reads the DEF with a technology file whose LEF paths count from
# the DEF's folder, so that file is made at run time beside the DEF. The
# platform's script merges the cells' layouts and keeps them as instances.
# The fakeram macros have no layout, and stay empty as on the platform.
BANK_PLATFORM := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
BANK_STREAM_LEFS := $(BANK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(BANK_CELL_VTS),$(BANK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(BANK_PLATFORM)/lef/fakeram_256x64.lef $(BANK_PLATFORM)/lef/fakeram_256x128.lef
BANK_CELL_GDS := $(foreach vt,$(BANK_CELL_VTS),$(BANK_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK_BUILD)/final.gds: $(call signed,$(BANK_BUILD)/final.gds,$(BANK_BUILD)/final.def,)
	rm -f $@
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BANK_PLATFORM)/KLayout/asap7.lyt \
	  --output $(BANK_BUILD)/klayout.lyt --lef-files $(BANK_STREAM_LEFS) --reference-dir $(BANK_BUILD)
	$(call bank_run,GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=emt_bank \
	  -rd in_def=$(BANK_BUILD)/final.def -rd in_files="$(BANK_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BANK_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	test -s $@

$(BANK_BUILD)/emt_bank_route.png: $(call signed,$(BANK_BUILD)/emt_bank_route.png,$(BANK_BUILD)/final.odb $(BANK_FLOW)/route_image.tcl,)
	rm -f $@
	$(call bank_run,xvfb-run -a $(OPENROAD) -no_init -gui $(BANK_FLOW)/route_image.tcl,route_image)
	test -s $@

# VIEWS
# Each Liberty view is written in a session of its own with one corner.
$(BANK_BUILD)/views/emt_bank_%.lib: $(BANK_BUILD)/final.odb $(BANK_FLOW)/views.tcl $(BANK_FLOW)/corners.tcl $(BANK_COMMON) \
  constraints/emt_bank_views.sdc
	mkdir -p $(BANK_BUILD)/views
	$(call bank_run,CORNERS=$* $(OPENROAD) -no_init -exit $(BANK_FLOW)/views.tcl,view_$*)

$(BANK_BUILD)/views/emt_bank.lef: $(call signed,$(BANK_BUILD)/views/emt_bank.lef,$(BANK_BUILD)/final.odb $(BANK_FLOW)/abstract.tcl,$(call bank_pick,FLOW_THREADS))
	mkdir -p $(BANK_BUILD)/views
	$(call bank_run,$(OPENROAD) -no_init -exit $(BANK_FLOW)/abstract.tcl,view_lef)

# STAGE REPORTS
# Slow-corner setup and fast-corner hold of each stage, at both periods.
define bank_stage_report
$(BANK_BUILD)/reports/$(1)_%.rpt: $(BANK_BUILD)/$(1).odb flow/common/stage_report.tcl flow/common/steps.tcl $(BANK_FLOW)/corners.tcl $(BANK_SDC)
	$$(call bank_run,$$(bank_level) REPORT_STAGE=$(1) REPORT_PERIOD=$$* CORNERS="$(BANK_CORNERS)" \
	  $$(OPENROAD) -no_init -exit flow/common/stage_report.tcl,report_$(1)_$$*)
endef
$(foreach stage,$(BANK_STAGES),$(eval $(call bank_stage_report,$(stage))))

bank-clean:
	rm -rf $(BANK_BUILD)
