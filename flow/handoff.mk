# HAND-OFF VIEWS
# Both revisions' views for chip integration, each under $(HANDOFF_BUILD)/REVISION,
# made from the routed databases, with a manifest of every file: make handoff.
HANDOFF_BUILD ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_REVISIONS := base eco943

# Input folders of each revision: the level's flow folder, the bank's timing
# views and the sign-off run that the extraction is compared with.
HANDOFF_BANK_BASE ?= $(BANK_BUILD)
HANDOFF_TOP_BASE ?= $(TOP_BUILD)
HANDOFF_BANK_VIEWS_BASE ?= $(HANDOFF_BANK_BASE)/views
HANDOFF_BANK_SIGNOFF_BASE ?= $(SIGNOFF_OUT)/emt_bank
HANDOFF_TOP_SIGNOFF_BASE ?= $(SIGNOFF_OUT)/almonte_emt
HANDOFF_PERIOD_BASE := 980

HANDOFF_BANK_ECO ?= $(ECO_BANK)
HANDOFF_TOP_ECO ?= $(ECO_TOP)
HANDOFF_BANK_VIEWS_ECO ?= $(HANDOFF_BANK_ECO)/views
HANDOFF_BANK_SIGNOFF_ECO ?= $(SIGNOFF_OUT)/emt_bank_943
HANDOFF_TOP_SIGNOFF_ECO ?= $(SIGNOFF_OUT)/almonte_emt_943
HANDOFF_PERIOD_ECO := 943

# Constraints of each revision, level and mode, as sign-off reads them
HANDOFF_SDC_BASE_emt_bank_func ?= constraints/emt_bank_func.sdc
HANDOFF_SDC_BASE_emt_bank_shift ?= constraints/emt_bank_shift.sdc
HANDOFF_SDC_BASE_almonte_emt_func ?= constraints/almonte_emt_func.sdc
HANDOFF_SDC_BASE_almonte_emt_shift ?= constraints/almonte_emt_shift.sdc
HANDOFF_SDC_ECO_emt_bank_func ?= eco/emt_bank_func_943.sdc
HANDOFF_SDC_ECO_emt_bank_shift ?= constraints/emt_bank_shift.sdc
HANDOFF_SDC_ECO_almonte_emt_func ?= eco/almonte_emt_func_943.sdc
HANDOFF_SDC_ECO_almonte_emt_shift ?= constraints/almonte_emt_shift.sdc
HANDOFF_SDC_FILES := $(wildcard constraints/*.sdc eco/*_943.sdc)

# The specification's keep-out at the top's north-east corner
HANDOFF_KEEPOUT ?= 25
HANDOFF_KEEPOUT_LAYERS ?= M1 M2 M3 M4 M5 M6 M7
HANDOFF_BANKS ?= 8

HANDOFF_LEVELS := emt_bank almonte_emt
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_SEQ := $(HANDOFF_BUILD)/seq
HANDOFF_SESSION := flow/handoff/session.tcl flow/common/libraries.tcl $(HANDOFF_SEQ)/.done

handoff_key = $(if $(filter base,$(1)),BASE,ECO)
handoff_dir = $(HANDOFF_BUILD)/$(1)
# $(1) revision, $(2) level
handoff_flow = $(if $(filter emt_bank,$(2)),$(HANDOFF_BANK_$(call handoff_key,$(1))),$(HANDOFF_TOP_$(call handoff_key,$(1))))
handoff_signoff = $(if $(filter emt_bank,$(2)),$(HANDOFF_BANK_SIGNOFF_$(call handoff_key,$(1))),$(HANDOFF_TOP_SIGNOFF_$(call handoff_key,$(1))))

handoff_env = TMPDIR=/tmp HANDOFF_THREADS=$(HANDOFF_THREADS) OMP_NUM_THREADS=$(HANDOFF_THREADS) HANDOFF_SEQ_DIR=$(HANDOFF_SEQ)

# Runs one step with its log and its run time, and shows the end of the log
# when it fails: $(1) command, $(2) step, $(3) revision folder.
handoff_run = mkdir -p $(3)/logs && ( $(handoff_env) /usr/bin/time -f "$(2) %e s, %M kB" -o $(3)/logs/$(2).time env \
  $(1) > $(3)/logs/$(2).log 2>&1 \
  || { tail -n 30 $(3)/logs/$(2).log; echo "hand-off step $(2) failed, log in $(3)/logs/$(2).log"; exit 1; } )

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) handoff-clean
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# SIGN-OFF FILES
# The parasitics check and the manifest read the revision's sign-off runs, so
# they wait for each run's status, and a run that left no file stops them.
$(SIGNOFF_OUT)/%/report.json $(SIGNOFF_OUT)/%/parasitics/SS.spef $(SIGNOFF_OUT)/%/parasitics/FF.spef: $(SIGNOFF_OUT)/%.status
	@test -f $@ || { echo "$@: the sign-off run left no such file"; exit 1; }

# SEQUENTIAL LIBERTY
# Run-time copies without 'when' on the clock gates' clock arcs, as for flat
# timing (scripts/flat_timing.tcl gives the reason).
HANDOFF_SEQ_SOURCES := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_220123.lib)

$(HANDOFF_SEQ)/.done: $(call signed,$(HANDOFF_SEQ)/.done,$(HANDOFF_SEQ_SOURCES),)
	@mkdir -p $(HANDOFF_SEQ)
	@for file in $(HANDOFF_SEQ_SOURCES); do \
	  sed -e 's/^\(\s*\)when : "(ENA) + (!ENA \* SE)";/\1/' $$file > $(HANDOFF_SEQ)/$$(basename $$file) || exit 1; \
	  ! grep -q 'when : "(ENA) + (!ENA \* SE)"' $(HANDOFF_SEQ)/$$(basename $$file) \
	    || { echo "$$file: the clock gates' when was not removed"; exit 1; }; \
	done
	@ls $(HANDOFF_SEQ)/*.lib | wc -l | grep -qx 6 || { echo "six sequential libraries expected in $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	@touch $@

# DATABASES, NETLISTS AND PARASITICS
# $(1) revision, $(2) level
define handoff_level
$(call handoff_dir,$(1))/db/$(2).odb: $(call signed,$(call handoff_dir,$(1))/db/$(2).odb,$(call handoff_flow,$(1),$(2))/final.odb,)
	@mkdir -p $$(@D)
	cp $(call handoff_flow,$(1),$(2))/final.odb $$@

$(call handoff_dir,$(1))/netlist/$(2).v: $(call signed,$(call handoff_dir,$(1))/netlist/$(2).v,$(call handoff_flow,$(1),$(2))/final.v,)
	@mkdir -p $$(@D)
	cp $(call handoff_flow,$(1),$(2))/final.v $$@

# Extracted with sign-off's rules, and compared with the sign-off run's own
# files where that run read this database.
$(call handoff_dir,$(1))/spef/$(2)_slow.spef $(call handoff_dir,$(1))/spef/$(2)_fast.spef $(call handoff_dir,$(1))/reports/spef_$(2).rpt &: \
  $(call signed,$(call handoff_dir,$(1))/spef/$(2)_slow.spef,$(call handoff_dir,$(1))/db/$(2).odb flow/handoff/extract.tcl flow/handoff/spef_check.py flow/handoff/common.py $(addprefix $(call handoff_signoff,$(1),$(2))/,report.json parasitics/SS.spef parasitics/FF.spef),$(handoff_env) $(call handoff_signoff,$(1),$(2)))
	@mkdir -p $(call handoff_dir,$(1))/spef $(call handoff_dir,$(1))/reports
	@$$(call handoff_run,HANDOFF_ODB=$(call handoff_dir,$(1))/db/$(2).odb HANDOFF_SLOW=$(call handoff_dir,$(1))/spef/$(2)_slow.spef \
	  HANDOFF_FAST=$(call handoff_dir,$(1))/spef/$(2)_fast.spef $(OPENROAD) -no_init -exit flow/handoff/extract.tcl,extract_$(2),$(call handoff_dir,$(1)))
	@$$(call handoff_run,$(PYTHON) flow/handoff/spef_check.py --spef $(call handoff_dir,$(1))/spef/$(2)_slow.spef \
	  $(call handoff_dir,$(1))/spef/$(2)_fast.spef --odb $(call handoff_dir,$(1))/db/$(2).odb --design $(2) \
	  --run $(call handoff_signoff,$(1),$(2)) --report $(call handoff_dir,$(1))/reports/spef_$(2).rpt,spef_check_$(2),$(call handoff_dir,$(1)))

# Pin order from the database
$(call handoff_dir,$(1))/pins/$(2)_pins.csv: $(call signed,$(call handoff_dir,$(1))/pins/$(2)_pins.csv,$(call handoff_dir,$(1))/db/$(2).odb flow/handoff/pins.tcl,$(handoff_env))
	@mkdir -p $$(@D)
	@$$(call handoff_run,HANDOFF_ODB=$(call handoff_dir,$(1))/db/$(2).odb HANDOFF_OUT=$$@ \
	  $(OPENROAD) -no_init -exit flow/handoff/pins.tcl,pins_$(2),$(call handoff_dir,$(1)))
endef

# CONSTRAINTS
# One session a level, mode and corner reads the project's SDC, which
# sources the sign-off command's SDC library, and writes the timer's view of
# it. The hand-off SDC is that view with the computed references named and
# the source's reasons, and a fresh session must read it back to the same
# constraints. $(1) revision, $(2) level, $(3) mode, $(4) corner
define handoff_sdc
$(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).raw.sdc $(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).facts.tsv $(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).ports.tsv &: \
  $(call signed,$(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).raw.sdc,$(call handoff_dir,$(1))/db/$(2).odb $(call handoff_dir,$(1))/spef/$(2)_$(4).spef $(HANDOFF_SDC_FILES) $(HANDOFF_SESSION) flow/handoff/constraints.tcl $(if $(filter almonte_emt,$(2)),$(HANDOFF_BANK_VIEWS_$(call handoff_key,$(1)))/emt_bank_$(4).lib),$(handoff_env) $(HANDOFF_SDC_$(call handoff_key,$(1))_$(2)_$(3)))
	@mkdir -p $(call handoff_dir,$(1))/work
	@$$(call handoff_run,HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$(4) HANDOFF_ODB=$(call handoff_dir,$(1))/db/$(2).odb \
	  HANDOFF_SPEF=$(call handoff_dir,$(1))/spef/$(2)_$(4).spef HANDOFF_SDC=$(HANDOFF_SDC_$(call handoff_key,$(1))_$(2)_$(3)) \
	  HANDOFF_BANK_LIB=$(HANDOFF_BANK_VIEWS_$(call handoff_key,$(1)))/emt_bank_$(4).lib \
	  HANDOFF_OUT=$(call handoff_dir,$(1))/work/$(2)_$(3)_$(4) \
	  $(OPENROAD) -no_init -exit flow/handoff/constraints.tcl,constraints_$(2)_$(3)_$(4),$(call handoff_dir,$(1)))

$(call handoff_dir,$(1))/sdc/$(2)_$(3)_$(4).sdc $(if $(filter almonte_emt,$(2)),$(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).model.sdc) &: \
  $(call signed,$(call handoff_dir,$(1))/sdc/$(2)_$(3)_$(4).sdc,$(addprefix $(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).,raw.sdc facts.tsv) $(HANDOFF_SDC_FILES) flow/handoff/standalone_sdc.py,$(HANDOFF_SDC_$(call handoff_key,$(1))_$(2)_$(3)))
	@mkdir -p $(call handoff_dir,$(1))/sdc
	@$$(call handoff_run,$(PYTHON) flow/handoff/standalone_sdc.py --raw $(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).raw.sdc \
	  --facts $(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).facts.tsv --source $(HANDOFF_SDC_$(call handoff_key,$(1))_$(2)_$(3)) \
	  --level $(2) --mode $(3) --corner $(4) --revision $(1) --output $(call handoff_dir,$(1))/sdc/$(2)_$(3)_$(4).sdc \
	  $(if $(filter almonte_emt,$(2)),--model-output $(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).model.sdc),sdc_$(2)_$(3)_$(4),$(call handoff_dir,$(1)))

$(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).readback.sdc: \
  $(call signed,$(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).readback.sdc,$(call handoff_dir,$(1))/sdc/$(2)_$(3)_$(4).sdc $(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).raw.sdc $(call handoff_dir,$(1))/db/$(2).odb $(call handoff_dir,$(1))/spef/$(2)_$(4).spef $(HANDOFF_SESSION) flow/handoff/readback.tcl $(if $(filter almonte_emt,$(2)),$(HANDOFF_BANK_VIEWS_$(call handoff_key,$(1)))/emt_bank_$(4).lib),$(handoff_env))
	@$$(call handoff_run,HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$(4) HANDOFF_ODB=$(call handoff_dir,$(1))/db/$(2).odb \
	  HANDOFF_SPEF=$(call handoff_dir,$(1))/spef/$(2)_$(4).spef HANDOFF_SDC=$(call handoff_dir,$(1))/sdc/$(2)_$(3)_$(4).sdc \
	  HANDOFF_RAW=$(call handoff_dir,$(1))/work/$(2)_$(3)_$(4).raw.sdc HANDOFF_OUT=$$@ \
	  HANDOFF_BANK_LIB=$(HANDOFF_BANK_VIEWS_$(call handoff_key,$(1)))/emt_bank_$(4).lib \
	  $(OPENROAD) -no_init -exit flow/handoff/readback.tcl,readback_$(2)_$(3)_$(4),$(call handoff_dir,$(1)))
endef

# TIMING MODEL
# Each mode and corner takes two sessions of the top with that corner alone.
# The first times the block from the hand-off SDC as sign-off does and keeps
# each input's driven slew. The second runs write_timing_model on the
# hand-off SDC without its driving cells, gives each input pin that slew and
# times every arc from the pins, with derates, at each load of the table
# axis. A third, small session reads the hand-off pair of libraries back in
# a wrapper as a chip flow does. $(1) revision, $(2) mode, $(3) corner
HANDOFF_MODEL_TOLERANCE ?= 0.5
STA ?= sta

handoff_view = $(call handoff_dir,$(1))/work/almonte_emt_$(2)_$(3)
handoff_lib_pair = $(call handoff_dir,$(1))/lib/almonte_emt_$(2)_$(3).lib $(call handoff_dir,$(1))/lib/almonte_emt_$(2)_$(3)_early.lib
handoff_wrapper = $(call handoff_dir,$(1))/work/almonte_emt_readback.v

define handoff_model
$(call handoff_view,$(1),$(2),$(3)).block.tsv $(call handoff_view,$(1),$(2),$(3)).slews.tsv &: \
  $(call signed,$(call handoff_view,$(1),$(2),$(3)).block.tsv,$(addprefix $(call handoff_dir,$(1))/,sdc/almonte_emt_$(2)_$(3).sdc db/almonte_emt.odb spef/almonte_emt_$(3).spef) $(HANDOFF_BANK_VIEWS_$(call handoff_key,$(1)))/emt_bank_$(3).lib $(HANDOFF_SESSION) flow/handoff/block_timing.tcl flow/handoff/port_timing.tcl,$(handoff_env))
	@mkdir -p $(call handoff_dir,$(1))/work
	@$$(call handoff_run,HANDOFF_LEVEL=almonte_emt HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) \
	  HANDOFF_ODB=$(call handoff_dir,$(1))/db/almonte_emt.odb HANDOFF_SPEF=$(call handoff_dir,$(1))/spef/almonte_emt_$(3).spef \
	  HANDOFF_BANK_LIB=$(HANDOFF_BANK_VIEWS_$(call handoff_key,$(1)))/emt_bank_$(3).lib \
	  HANDOFF_SDC=$(call handoff_dir,$(1))/sdc/almonte_emt_$(2)_$(3).sdc \
	  HANDOFF_BLOCK=$(call handoff_view,$(1),$(2),$(3)).block.tsv HANDOFF_SLEWS=$(call handoff_view,$(1),$(2),$(3)).slews.tsv \
	  $(OPENROAD) -no_init -exit flow/handoff/block_timing.tcl,block_$(2)_$(3),$(call handoff_dir,$(1)))

$(call handoff_view,$(1),$(2),$(3)).model.lib $(call handoff_view,$(1),$(2),$(3)).arcs.tsv &: \
  $(call signed,$(call handoff_view,$(1),$(2),$(3)).model.lib,$(addprefix $(call handoff_view,$(1),$(2),$(3)).,model.sdc slews.tsv) $(addprefix $(call handoff_dir,$(1))/,db/almonte_emt.odb spef/almonte_emt_$(3).spef) $(HANDOFF_BANK_VIEWS_$(call handoff_key,$(1)))/emt_bank_$(3).lib $(HANDOFF_SESSION) flow/handoff/timing_model.tcl flow/handoff/port_timing.tcl,$(handoff_env))
	@$$(call handoff_run,HANDOFF_LEVEL=almonte_emt HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) \
	  HANDOFF_ODB=$(call handoff_dir,$(1))/db/almonte_emt.odb HANDOFF_SPEF=$(call handoff_dir,$(1))/spef/almonte_emt_$(3).spef \
	  HANDOFF_BANK_LIB=$(HANDOFF_BANK_VIEWS_$(call handoff_key,$(1)))/emt_bank_$(3).lib \
	  HANDOFF_MODEL_SDC=$(call handoff_view,$(1),$(2),$(3)).model.sdc HANDOFF_SLEWS=$(call handoff_view,$(1),$(2),$(3)).slews.tsv \
	  HANDOFF_LIB=$(call handoff_view,$(1),$(2),$(3)).model.lib HANDOFF_LIB_NAME=almonte_emt_$(2)_$(3) \
	  HANDOFF_ARCS=$(call handoff_view,$(1),$(2),$(3)).arcs.tsv \
	  $(OPENROAD) -no_init -exit flow/handoff/timing_model.tcl,model_$(2)_$(3),$(call handoff_dir,$(1)))

$(call handoff_view,$(1),$(2),$(3)).readback.tsv: \
  $(call signed,$(call handoff_view,$(1),$(2),$(3)).readback.tsv,$(call handoff_lib_pair,$(1),$(2),$(3)) $(call handoff_wrapper,$(1)) $(call handoff_dir,$(1))/sdc/almonte_emt_$(2)_$(3).sdc $(call handoff_view,$(1),$(2),$(3)).block.tsv flow/handoff/model_readback.tcl flow/handoff/port_timing.tcl flow/common/libraries.tcl,$(handoff_env))
	@$$(call handoff_run,HANDOFF_CORNER=$(3) HANDOFF_VIEW_LIB=$(word 1,$(call handoff_lib_pair,$(1),$(2),$(3))) \
	  HANDOFF_VIEW_EARLY_LIB=$(word 2,$(call handoff_lib_pair,$(1),$(2),$(3))) HANDOFF_WRAPPER=$(call handoff_wrapper,$(1)) \
	  HANDOFF_SDC=$(call handoff_dir,$(1))/sdc/almonte_emt_$(2)_$(3).sdc HANDOFF_BLOCK=$(call handoff_view,$(1),$(2),$(3)).block.tsv \
	  HANDOFF_OUT=$$@ $(STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff/model_readback.tcl,readback_model_$(2)_$(3),$(call handoff_dir,$(1)))
endef

# REVISION
# $(1) revision
handoff_views = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner)))
handoff_view_args = $(foreach view,$(call handoff_views,almonte_emt),--view $(word 3,$(subst _, ,$(view))) $(word 4,$(subst _, ,$(view))) \
  $(addprefix $(call handoff_dir,$(1))/work/$(view).,model.lib arcs.tsv slews.tsv) $(call handoff_dir,$(1))/sdc/$(view).sdc \
  $(call handoff_dir,$(1))/work/$(view).ports.tsv $(call handoff_dir,$(1))/work/emt_bank_$(subst almonte_emt_,,$(view)).ports.tsv \
  $(call handoff_dir,$(1))/lib/$(view).lib)
handoff_compare_args = $(foreach view,$(call handoff_views,almonte_emt),--view $(word 3,$(subst _, ,$(view))) $(word 4,$(subst _, ,$(view))) \
  $(addprefix $(call handoff_dir,$(1))/work/$(view).,block.tsv readback.tsv) $(call handoff_dir,$(1))/lib/$(view).lib)
handoff_budget_args = $(foreach mode,$(HANDOFF_MODES),--mode $(mode) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/sdc/emt_bank_$(mode)_$(corner).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/work/emt_bank_$(mode)_$(corner).ports.tsv))

handoff_libs = $(foreach view,$(call handoff_views,almonte_emt),$(addprefix $(call handoff_dir,$(1))/lib/$(view),.lib _early.lib))
handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(call handoff_dir,$(1))/,db/$(level).odb netlist/$(level).v \
    spef/$(level)_slow.spef spef/$(level)_fast.spef reports/spef_$(level).rpt pins/$(level)_pins.csv) \
    $(foreach view,$(call handoff_views,$(level)),$(call handoff_dir,$(1))/sdc/$(view).sdc $(call handoff_dir,$(1))/work/$(view).readback.sdc)) \
  $(call handoff_libs,$(1)) $(addprefix $(call handoff_dir,$(1))/,reports/model_vs_sta.rpt gds/almonte_emt.gds reports/gds.rpt \
    lef/almonte_emt.lef reports/abstract.rpt budgets/emt_bank_port_budgets.csv)

define handoff_revision
handoff-$(1): $(call handoff_dir,$(1))/MANIFEST.rst

# The top's GDS merges the bank's, and is copied as the flow streamed it.
$(call handoff_dir,$(1))/gds/almonte_emt.gds $(call handoff_dir,$(1))/reports/gds.rpt &: \
  $(call signed,$(call handoff_dir,$(1))/gds/almonte_emt.gds,$(call handoff_flow,$(1),almonte_emt)/final.gds $(call handoff_flow,$(1),emt_bank)/final.gds flow/handoff/gds_check.py flow/handoff/common.py,$(HANDOFF_BANKS))
	@mkdir -p $(call handoff_dir,$(1))/gds $(call handoff_dir,$(1))/reports
	cp $(call handoff_flow,$(1),almonte_emt)/final.gds $(call handoff_dir,$(1))/gds/almonte_emt.gds
	@$$(call handoff_run,$(PYTHON) flow/handoff/gds_check.py --gds $(call handoff_dir,$(1))/gds/almonte_emt.gds \
	  --bank-gds $(call handoff_flow,$(1),emt_bank)/final.gds --top almonte_emt --bank emt_bank --banks $(HANDOFF_BANKS) \
	  --empty fakeram_256x64 fakeram_256x128 --report $(call handoff_dir,$(1))/reports/gds.rpt,gds,$(call handoff_dir,$(1)))

$(call handoff_dir,$(1))/lef/almonte_emt.lef $(call handoff_dir,$(1))/reports/abstract.rpt &: \
  $(call signed,$(call handoff_dir,$(1))/lef/almonte_emt.lef,$(call handoff_dir,$(1))/db/almonte_emt.odb flow/handoff/abstract.tcl flow/handoff/lef_check.py flow/handoff/common.py,$(handoff_env) $(HANDOFF_KEEPOUT) $(HANDOFF_KEEPOUT_LAYERS))
	@mkdir -p $(call handoff_dir,$(1))/lef $(call handoff_dir,$(1))/reports
	@$$(call handoff_run,HANDOFF_ODB=$(call handoff_dir,$(1))/db/almonte_emt.odb HANDOFF_OUT=$(call handoff_dir,$(1))/lef/almonte_emt.lef \
	  $(OPENROAD) -no_init -exit flow/handoff/abstract.tcl,abstract,$(call handoff_dir,$(1)))
	@$$(call handoff_run,$(PYTHON) flow/handoff/lef_check.py --lef $(call handoff_dir,$(1))/lef/almonte_emt.lef --macro almonte_emt \
	  --keepout $(HANDOFF_KEEPOUT) --layers $(HANDOFF_KEEPOUT_LAYERS) --report $(call handoff_dir,$(1))/reports/abstract.rpt,abstract_check,$(call handoff_dir,$(1)))

# Both libraries of each view, and the wrapper that reads them back
$(call handoff_libs,$(1)) $(call handoff_wrapper,$(1)) &: \
  $(call signed,$(call handoff_wrapper,$(1)),$(foreach view,$(call handoff_views,almonte_emt),$(addprefix $(call handoff_dir,$(1))/work/$(view).,model.lib arcs.tsv slews.tsv ports.tsv) $(call handoff_dir,$(1))/sdc/$(view).sdc) $(foreach view,$(call handoff_views,emt_bank),$(call handoff_dir,$(1))/work/$(view).ports.tsv) flow/handoff/model_views.py,$(HANDOFF_PERIOD_$(call handoff_key,$(1))))
	@mkdir -p $(call handoff_dir,$(1))/lib
	@$$(call handoff_run,$(PYTHON) flow/handoff/model_views.py build --revision $(1) --period $(HANDOFF_PERIOD_$(call handoff_key,$(1))) \
	  --wrapper $(call handoff_wrapper,$(1)) $(call handoff_view_args,$(1)),model_views,$(call handoff_dir,$(1)))

# Every arc of the read-back model against the block. A failing comparison
# leaves its report in work/, so that the next make compares again.
$(call handoff_dir,$(1))/reports/model_vs_sta.rpt: \
  $(call signed,$(call handoff_dir,$(1))/reports/model_vs_sta.rpt,$(foreach view,$(call handoff_views,almonte_emt),$(addprefix $(call handoff_dir,$(1))/work/$(view).,block.tsv readback.tsv)) $(call handoff_libs,$(1)) flow/handoff/model_views.py,$(HANDOFF_PERIOD_$(call handoff_key,$(1))) $(HANDOFF_MODEL_TOLERANCE))
	@mkdir -p $(call handoff_dir,$(1))/reports
	@$$(call handoff_run,$(PYTHON) flow/handoff/model_views.py compare --revision $(1) --period $(HANDOFF_PERIOD_$(call handoff_key,$(1))) \
	  --tolerance $(HANDOFF_MODEL_TOLERANCE) --report $$@ --failed $(call handoff_dir,$(1))/work/model_vs_sta.rpt \
	  $(call handoff_compare_args,$(1)),model_compare,$(call handoff_dir,$(1)))

$(call handoff_dir,$(1))/budgets/emt_bank_port_budgets.csv: \
  $(call signed,$(call handoff_dir,$(1))/budgets/emt_bank_port_budgets.csv,$(foreach view,$(call handoff_views,emt_bank),$(call handoff_dir,$(1))/sdc/$(view).sdc $(call handoff_dir,$(1))/work/$(view).ports.tsv) flow/handoff/budgets.py,)
	@mkdir -p $$(@D)
	@$$(call handoff_run,$(PYTHON) flow/handoff/budgets.py $(call handoff_budget_args,$(1)) --output $$@,budgets,$(call handoff_dir,$(1)))

$(call handoff_dir,$(1))/MANIFEST.rst: $(call signed,$(call handoff_dir,$(1))/MANIFEST.rst,$(call handoff_files,$(1)) flow/handoff/manifest.py flow/handoff/common.py $(call handoff_signoff,$(1),emt_bank)/report.json $(call handoff_signoff,$(1),almonte_emt)/report.json,$(HANDOFF_PERIOD_$(call handoff_key,$(1))))
	@$$(call handoff_run,$(PYTHON) flow/handoff/manifest.py --folder $(call handoff_dir,$(1)) --revision $(1) \
	  --period $(HANDOFF_PERIOD_$(call handoff_key,$(1))) \
	  --input bank_database=$(call handoff_flow,$(1),emt_bank)/final.odb --input top_database=$(call handoff_flow,$(1),almonte_emt)/final.odb \
	  --input top_gds=$(call handoff_flow,$(1),almonte_emt)/final.gds --input bank_gds=$(call handoff_flow,$(1),emt_bank)/final.gds \
	  --input bank_views=$(HANDOFF_BANK_VIEWS_$(call handoff_key,$(1))) \
	  --input bank_signoff=$(call handoff_signoff,$(1),emt_bank) --input top_signoff=$(call handoff_signoff,$(1),almonte_emt) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),--input $(level)_$(mode)_sdc=$(HANDOFF_SDC_$(call handoff_key,$(1))_$(level)_$(mode)))) \
	  --output $$@,manifest,$(call handoff_dir,$(1)))
	@echo "hand-off $(1): $$@"
endef

# MODEL FAILURE CASE
# The base revision's func SS pair with the early arc of lkp_rsp_tag[0] made
# 10 ps later, read back and compared as above, must fail the comparison.
HANDOFF_BAD := $(HANDOFF_BUILD)/model_bad
.PHONY: handoff-model-bad
handoff-model-bad: $(call handoff_lib_pair,base,func,slow) $(call handoff_wrapper,base) $(call handoff_view,base,func,slow).block.tsv
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@$(PYTHON) flow/handoff/model_views.py degrade --lib $(word 2,$(call handoff_lib_pair,base,func,slow)) \
	  --port 'lkp_rsp_tag[0]' --arc early --edge rise --by 10 --output $(HANDOFF_BAD)/almonte_emt_func_slow_early.lib
	@$(call handoff_run,HANDOFF_CORNER=slow HANDOFF_VIEW_LIB=$(word 1,$(call handoff_lib_pair,base,func,slow)) \
	  HANDOFF_VIEW_EARLY_LIB=$(HANDOFF_BAD)/almonte_emt_func_slow_early.lib HANDOFF_WRAPPER=$(call handoff_wrapper,base) \
	  HANDOFF_SDC=$(call handoff_dir,base)/sdc/almonte_emt_func_slow.sdc HANDOFF_BLOCK=$(call handoff_view,base,func,slow).block.tsv \
	  HANDOFF_OUT=$(HANDOFF_BAD)/readback.tsv $(STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff/model_readback.tcl,readback,$(HANDOFF_BAD))
	@if $(PYTHON) flow/handoff/model_views.py compare --revision base --period $(HANDOFF_PERIOD_BASE) \
	  --tolerance $(HANDOFF_MODEL_TOLERANCE) --report $(HANDOFF_BAD)/model_vs_sta.rpt --failed $(HANDOFF_BAD)/failed.rpt \
	  --view func slow $(call handoff_view,base,func,slow).block.tsv $(HANDOFF_BAD)/readback.tsv \
	  $(word 1,$(call handoff_lib_pair,base,func,slow)) > $(HANDOFF_BAD)/compare.log 2>&1; then \
	  echo "the comparison passed a model with one arc 10 ps optimistic"; exit 1; fi
	@grep -E '^  func SS: lkp_rsp_tag\[0\] early rise from clk is (9|10)\.[0-9]+ ps optimistic' $(HANDOFF_BAD)/compare.log \
	  || { tail -n 20 $(HANDOFF_BAD)/compare.log; echo "the comparison failed without naming the degraded arc"; exit 1; }
	@test "$$(grep -c 'ps optimistic, over the tolerance' $(HANDOFF_BAD)/compare.log)" = 1 \
	  || { tail -n 20 $(HANDOFF_BAD)/compare.log; echo "the comparison failed on more arcs than the degraded one"; exit 1; }
	@echo "the comparison fails on a model with one arc 10 ps optimistic, as it must"

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,$(revision),$(level),$(mode),$(corner)))))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_model,$(revision),$(mode),$(corner))))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

handoff-clean:
	rm -rf $(HANDOFF_BUILD)
