SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 4
PYTHON       ?= python3
SIGNOFF_OUT  := build/signoff
export FLOW_HOME PLATFORM_DIR THREADS

# CONTENT SIGNATURES
# A checkout gives every file a new date, so each stage depends on a signature
# of its inputs' content and its settings, which is rewritten only when they
# change: $(call signed,target,inputs,settings) names that file.
signed = $(eval $(call signed_rule,$(1),$(2),$(3)))$(1).sig
define signed_rule
$(1).sig: $(2) FORCE
	@mkdir -p $$(@D) && printf '%s\n' '$(subst ','\'',$(3))' > $(1).settings
	@scripts/signature.sh $$@ $(1).settings $(2)
endef

include flow/emt_bank.mk
include flow/almonte_emt.mk
include scripts/checks.mk
include eco/eco.mk
include scripts/checks_eco.mk
include flow/handoff.mk

# MODEL AND VECTORS
.PHONY: model-test vectors
model-test:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) model/gen_vectors.py

# SIGN-OFF SUBSETS
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: signoff-ci-bank signoff-ci-top early-bank early-top
signoff-ci-bank:
	signoff run signoff/emt_bank.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci_emt_bank -j $(THREADS)

signoff-ci-top:
	signoff run signoff/almonte_emt.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci_almonte_emt -j $(THREADS)

early-bank: $(BANK_PLACED)
	signoff run signoff/emt_bank.toml --early $(BANK_PLACED) --out build/signoff/early_emt_bank -j $(THREADS)

early-top: $(TOP_EARLY_INPUT)
	signoff run signoff/almonte_emt.toml --early $(TOP_EARLY_INPUT) --out build/signoff/early_almonte_emt -j $(THREADS)

# CI judges the top on its netlist, synthesized against the placed bank's
# budget view, since the bank is not routed there.
.PHONY: early-top-synth
early-top-synth: top-bank-budget
	$(MAKE) top-synth TOP_BANK_LEF=$(TOP_BANK_BUDGET)/emt_bank.lef TOP_BANK_LIB=$(TOP_BANK_BUDGET)/emt_bank.lib
	signoff run signoff/almonte_emt.toml --early $(TOP_BUILD)/synth.v --out build/signoff/early_almonte_emt -j $(THREADS)

# FULL SIGN-OFF
# Every level from a clean build to GDS, both revisions, the command at each
# level and the project's own checks. It takes hours and runs outside CI, as
# 'make -k -j3 signoff'. Each run of the command is a file target with its
# exit code in NAME.status, so that make runs the independent branches side
# by side: the bank's sign-off and ECO round beside the top's flow, and the
# own checks beside the ECO revision's sign-off. A run that ends in FAIL still
# feeds the stages that read its folder, and its verdict target fails.
SIGNOFF_THREADS ?= 4
# SIGNOFF_ARGS go to every run and into its signature (--release, say), and
# SIGNOFF_ARGS_NAME to one run only, outside its signature (--record, say), so
# that a later make does not run it again for the argument alone.
SIGNOFF_ARGS ?=
SIGNOFF_INPUTS := $(wildcard rtl/*.sv tb/*.sv tb/vectors/* constraints/*.sdc) design.json signoff/pending

# $(1) configuration
define signoff_run
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/$(1).status
	@echo "signoff $(1)"
	@rc=0; /usr/bin/time -f "signoff $(1) %e s, %M kB" -o $(SIGNOFF_OUT)/$(1).time \
	  $(SIGNOFF) run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_$(1)) \
	  > $(SIGNOFF_OUT)/$(1).log 2>&1 || rc=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)|^  ' $(SIGNOFF_OUT)/$(1).log | tail -n 40; \
	  echo $$rc > $(SIGNOFF_OUT)/$(1).status; test $$rc -le 1
endef

# $(1) configuration
define signoff_verdict
	@test "$$(cat $(SIGNOFF_OUT)/$(1).status)" = 0 \
	  || { echo "$(1): not signed off (signoff exit $$(cat $(SIGNOFF_OUT)/$(1).status)), log in $(SIGNOFF_OUT)/$(1).log"; exit 1; }
endef

.PHONY: signoff signoff-bank signoff-top signoff-bank-943 signoff-top-943 signoff-eco own-checks
signoff: signoff-bank signoff-top signoff-bank-943 signoff-top-943 own-checks own-checks-eco
signoff-eco: signoff-bank-943 signoff-top-943

$(SIGNOFF_OUT)/emt_bank.status: $(call signed,$(SIGNOFF_OUT)/emt_bank.status,$(BANK_BUILD)/final.odb $(BANK_BUILD)/final.gds $(BANK_VIEWS) $(BANK_STAGE_REPORTS) $(wildcard signoff/emt_bank.*toml) designs/emt_bank.json $(SIGNOFF_INPUTS),$(strip $(SIGNOFF_ARGS)))
	$(call signoff_run,emt_bank)

# The levels check reads the bank's run.
$(SIGNOFF_OUT)/almonte_emt.status: $(call signed,$(SIGNOFF_OUT)/almonte_emt.status,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_STAGE_REPORTS) $(SIGNOFF_OUT)/emt_bank.status $(wildcard signoff/almonte_emt.*toml) $(SIGNOFF_INPUTS),$(strip $(SIGNOFF_ARGS)))
	$(call signoff_run,almonte_emt)

$(SIGNOFF_OUT)/emt_bank_943.status: $(call signed,$(SIGNOFF_OUT)/emt_bank_943.status,$(ECO_BANK)/final.odb $(ECO_BANK)/final.gds $(ECO_BANK_VIEWS) signoff/emt_bank_943.toml $(wildcard signoff/emt_bank.*toml) designs/emt_bank_943.json $(SIGNOFF_INPUTS),$(strip $(SIGNOFF_ARGS)))
	$(call signoff_run,emt_bank_943)

$(SIGNOFF_OUT)/almonte_emt_943.status: $(call signed,$(SIGNOFF_OUT)/almonte_emt_943.status,$(ECO_TOP)/final.odb $(ECO_TOP)/final.gds $(SIGNOFF_OUT)/emt_bank_943.status signoff/almonte_emt_943.toml $(wildcard signoff/almonte_emt.*toml) designs/almonte_emt_943.json $(SIGNOFF_INPUTS),$(strip $(SIGNOFF_ARGS)))
	$(call signoff_run,almonte_emt_943)

signoff-bank: $(SIGNOFF_OUT)/emt_bank.status
	$(call signoff_verdict,emt_bank)

signoff-top: $(SIGNOFF_OUT)/almonte_emt.status
	$(call signoff_verdict,almonte_emt)

signoff-bank-943: $(SIGNOFF_OUT)/emt_bank_943.status
	$(call signoff_verdict,emt_bank_943)

signoff-top-943: $(SIGNOFF_OUT)/almonte_emt_943.status
	$(call signoff_verdict,almonte_emt_943)

# Flat timing reads the netlists and parasitics of both levels' runs. The
# bank's floorplan check judges its utilization on the placed bank, and the Vt
# mix of both levels is read on the routed databases.
own-checks: $(BANK_PLACED) $(BANK_BUILD)/final.odb $(TOP_BUILD)/final.odb $(SIGNOFF_OUT)/emt_bank.status $(SIGNOFF_OUT)/almonte_emt.status
	$(MAKE) floorplan-check-bank floorplan-check-top vt-mix fourstate scan-shift flat-timing \
	  CHECK_TOP_ODB=$(TOP_BUILD)/final.odb VT_MIX_BANK=$(BANK_BUILD)/final.odb

# The layout pictures committed under runs/, made small from the flows' own
# placement and route pictures
.PHONY: runs-pictures
runs-pictures: $(BANK_BUILD)/emt_bank_route.png $(TOP_BUILD)/almonte_emt_place.png $(TOP_BUILD)/almonte_emt_route.png
	convert $(BANK_BUILD)/emt_bank_route.png -resize 450x -colors 32 -strip PNG8:runs/emt_bank_route.png
	convert $(TOP_BUILD)/almonte_emt_place.png -resize 900x450 -colors 32 -strip PNG8:runs/almonte_emt_place.png
	convert $(TOP_BUILD)/almonte_emt_route.png -colors 64 -strip PNG8:runs/almonte_emt_route.png

# Wall time and peak memory of every stage and sign-off run in the build
.PHONY: stage-times
stage-times:
	@for file in $(sort $(wildcard $(BANK_BUILD)/logs/*.time $(TOP_BUILD)/logs/*.time $(ECO_BANK)/*.time \
	  $(ECO_TOP)/*.time $(SIGNOFF_OUT)/*.time)); do echo "$$file: $$(cat $$file)"; done

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: model-test check-cases bench-seeds signoff-ci-bank signoff-ci-top bank-place early-bank early-top-synth floorplan-check-bank vt-mix-bank

.PHONY: help
help:
	@echo "make ci        checks run on every landing"
	@echo "make signoff   every level from a clean checkout to GDS, and sign-off"
