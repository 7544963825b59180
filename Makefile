SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 4
PYTHON       ?= python3
export FLOW_HOME PLATFORM_DIR THREADS

include flow/emt_bank.mk
include flow/almonte_emt.mk
include scripts/checks.mk
include eco/eco.mk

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
# Every level from a clean build to GDS, the command at each level, and the
# project's own checks. It takes hours and runs outside CI.
.PHONY: signoff signoff-bank signoff-top own-checks signoff-eco
signoff: signoff-bank signoff-top own-checks signoff-eco

signoff-bank: bank-handoff
	signoff run signoff/emt_bank.toml --out build/signoff/emt_bank -j $(THREADS)

signoff-top: signoff-bank top-finish
	signoff run signoff/almonte_emt.toml --out build/signoff/almonte_emt -j $(THREADS)

# The ECO revision at 943 ps: the bank's round and its sign-off, then the top's.
signoff-eco: signoff-top eco-bank
	signoff run signoff/emt_bank_943.toml --out build/signoff/emt_bank_943 -j $(THREADS)
	$(MAKE) eco-top
	signoff run signoff/almonte_emt_943.toml --out build/signoff/almonte_emt_943 -j $(THREADS)

# Flat timing reads the netlists and parasitics of both sign-off runs, so
# own-checks comes after them ('make -k signoff' runs it after a failed run).
own-checks: top-finish
	$(MAKE) floorplan-check-bank floorplan-check-top vt-mix fourstate scan-shift flat-timing \
	  CHECK_TOP_ODB=$(TOP_BUILD)/final.odb

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: model-test check-cases signoff-ci-bank signoff-ci-top bank-place early-bank early-top-synth floorplan-check-bank vt-mix-bank

.PHONY: help
help:
	@echo "make ci        checks run on every landing"
	@echo "make signoff   every level from a clean checkout to GDS, and sign-off"
