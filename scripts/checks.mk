CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= $(or $(THREADS),4)
CHECK_TIMEOUT ?= 900
PYTHON ?= python3
OPENROAD ?= openroad
IVERILOG ?= iverilog
VVP ?= vvp
STA ?= sta
FLOW_HOME ?= /opt/orfs/flow

.PHONY: floorplan-check-bank floorplan-check-top fourstate vt-mix vt-mix-bank vt-mix-top check-cases

# FLOORPLAN AND SCAN
CHECK_BANK_ODB ?= build/emt_bank/3_place.odb
CHECK_TOP_ODB ?= build/almonte_emt/3_place.odb
CHECK_FLOORPLAN_ARGS ?=

# The facts are written afresh on every run, so that a database that can no
# longer be read never leaves the last run's facts behind.
define floorplan_check
	@test -f $(2) || { echo "$(1) floorplan check: FAIL (no checkpoint $(2))"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/$(1)_facts.json
	@FACTS_ODB=$(2) FACTS_JSON=$(CHECKS_BUILD)/$(1)_facts.json timeout $(CHECK_TIMEOUT) \
	  $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/floorplan_facts.tcl \
	  > $(CHECKS_BUILD)/$(1)_facts.log 2>&1 \
	  || { tail -n 20 $(CHECKS_BUILD)/$(1)_facts.log; echo "$(1) floorplan check: FAIL (facts not written, log in $(CHECKS_BUILD)/$(1)_facts.log)"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py --level $(1) --facts $(CHECKS_BUILD)/$(1)_facts.json $(CHECK_FLOORPLAN_ARGS) \
	  > $(CHECKS_BUILD)/$(1)_floorplan.txt 2>&1 \
	  || { cat $(CHECKS_BUILD)/$(1)_floorplan.txt; exit 1; }
	@cat $(CHECKS_BUILD)/$(1)_floorplan.txt
endef

floorplan-check-bank:
	$(call floorplan_check,emt_bank,$(CHECK_BANK_ODB))

floorplan-check-top:
	$(call floorplan_check,almonte_emt,$(CHECK_TOP_ODB))

# FOUR-STATE RUN
FOURSTATE_BUILD ?= $(CHECKS_BUILD)/fourstate
FOURSTATE_NETLISTS ?= build/almonte_emt/synth.v build/emt_bank/synth.v
ASAP7_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
ASAP7_RVT_MODELS = $(wildcard $(addprefix $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_,AO_RVT_*.v INVBUF_RVT_*.v OA_RVT_*.v SEQ_RVT_*.v SIMPLE_RVT_*.v))
FOURSTATE_MACROS := fakeram_256x64 fakeram_256x128
FOURSTATE_ARGS ?=

# The platform ships RVT models only. The LVT and SLVT models are copies with
# the cell suffix renamed, and their UDPs come from the RVT files, whose
# include guards keep one definition of each.
#
# The fakeram models are copied with two changes. Their write ORs the data
# into the word, so the clearing sweep's zero writes would never clear an
# unknown word. The copy writes the whole word, as the macro does. Their
# specify block has a path that Icarus cannot parse ("(posedge clk *> rd_out)",
# a syntax error at line 58), and it holds only zero delays, so it is left out.
fourstate:
	@for netlist in $(FOURSTATE_NETLISTS); do \
	  test -f $$netlist || { echo "FOURSTATE FAIL (no netlist $$netlist)"; exit 1; }; \
	done
	@test -n "$(ASAP7_RVT_MODELS)" || { echo "FOURSTATE FAIL (no cell models in $(ASAP7_VERILOG)/stdcell)"; exit 1; }
	@mkdir -p $(FOURSTATE_BUILD)
	@for vt in L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7_RVT_MODELS) > $(FOURSTATE_BUILD)/cells_$$vt.v || exit 1; \
	done
	@for macro in $(FOURSTATE_MACROS); do \
	  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	      -e '/^\s*specify\s*$$/,/^\s*endspecify\s*$$/d' \
	      $(ASAP7_VERILOG)/$$macro.v > $(FOURSTATE_BUILD)/$$macro.v || exit 1; \
	  grep -q 'mem\[addr_in\] <= wd_in;' $(FOURSTATE_BUILD)/$$macro.v \
	    || { echo "FOURSTATE FAIL ($(ASAP7_VERILOG)/$$macro.v has changed, its write was not replaced)"; exit 1; }; \
	done
	@timeout $(CHECK_TIMEOUT) $(IVERILOG) -g2012 -o $(FOURSTATE_BUILD)/fourstate.vvp tests/fourstate/fourstate_tb.v \
	  $(FOURSTATE_NETLISTS) $(ASAP7_RVT_MODELS) $(FOURSTATE_BUILD)/cells_L.v $(FOURSTATE_BUILD)/cells_SL.v \
	  $(addprefix $(FOURSTATE_BUILD)/,$(addsuffix .v,$(FOURSTATE_MACROS))) > $(FOURSTATE_BUILD)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(FOURSTATE_BUILD)/compile.log | head -n 20; \
	       echo "FOURSTATE FAIL (Icarus could not compile, log in $(FOURSTATE_BUILD)/compile.log)"; exit 1; }
	@status=0; timeout $(CHECK_TIMEOUT) $(VVP) -n $(FOURSTATE_BUILD)/fourstate.vvp $(FOURSTATE_ARGS) > $(FOURSTATE_BUILD)/run.log 2>&1 || status=$$?; \
	  grep '^FOURSTATE' $(FOURSTATE_BUILD)/run.log || true; \
	  test $$status -eq 0 || { echo "FOURSTATE FAIL (vvp exit $$status, log in $(FOURSTATE_BUILD)/run.log)"; exit 1; }; \
	  grep -q '^FOURSTATE PASS$$' $(FOURSTATE_BUILD)/run.log

# VT MIX
# SLVT share limit at each level, in percent
SLVT_LIMIT := 35
VT_MIX_BANK ?= $(CHECK_BANK_ODB)
VT_MIX_TOP ?= $(CHECK_TOP_ODB)

vt-mix: vt-mix-bank vt-mix-top

vt-mix-bank:
	@$(PYTHON) scripts/vt_mix.py --limit $(SLVT_LIMIT) --openroad $(OPENROAD) $(VT_MIX_BANK)

vt-mix-top:
	@$(PYTHON) scripts/vt_mix.py --limit $(SLVT_LIMIT) --openroad $(OPENROAD) $(VT_MIX_TOP)

# BAD CASES
check-cases:
	@$(PYTHON) tests/cases/run_cases.py --build $(CHECKS_BUILD)/cases

# FLAT TIMING
# The top with the eight banks as routed netlists and each copy's parasitics,
# from the two levels' sign-off runs, in both modes at both corners. Every
# setup and hold slack, at registers, SRAM pins and ports, must be at least 0.
# The sequential Liberty is read from copies without 'when' on the clock
# gates' clock arcs (see flat_timing.tcl). A revision gives its own runs, SDC
# and period, for example the ECO revision:
#   make flat-timing FLAT_TOP=build/signoff/almonte_emt_943 FLAT_BANK=build/signoff/emt_bank_943 \
#     FLAT_PERIOD=943 FLAT_SDC_func=eco/almonte_emt_func_943.sdc FLAT_BUILD=build/checks/flat_943
FLAT_TOP ?= build/signoff/almonte_emt
FLAT_BANK ?= build/signoff/emt_bank
FLAT_BUILD ?= $(CHECKS_BUILD)/flat
FLAT_PERIOD ?=
FLAT_SDC_func ?= constraints/almonte_emt_func.sdc
FLAT_SDC_shift ?= constraints/almonte_emt_shift.sdc
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: flat-timing flat-timing-bad
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/flat_$(run).rpt)
	@$(PYTHON) scripts/flat_verdict.py $^

$(FLAT_BUILD)/seq/.done:
	@mkdir -p $(FLAT_BUILD)/seq
	@for file in $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_220123.lib; do \
	  sed -e 's/^\(\s*\)when : "(ENA) + (!ENA \* SE)";/\1/' $$file > $(FLAT_BUILD)/seq/$$(basename $$file) || exit 1; \
	  ! grep -q 'when : "(ENA) + (!ENA \* SE)"' $(FLAT_BUILD)/seq/$$(basename $$file) \
	    || { echo "FLAT FAIL ($$file: the clock gates' when was not removed)"; exit 1; }; \
	done
	@ls $(FLAT_BUILD)/seq/*.lib | wc -l | grep -qx 6 || { echo "FLAT FAIL (six sequential libraries expected in $(FLAT_LIB_DIR))"; exit 1; }
	@touch $@

# Each run is forced, since its inputs are the sign-off runs' folders.
$(FLAT_BUILD)/flat_%.rpt: $(FLAT_BUILD)/seq/.done FORCE
	@rm -f $@
	@echo "flat timing $*"
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_TOP=$(FLAT_TOP) FLAT_BANK=$(FLAT_BANK) \
	  FLAT_SDC=$(FLAT_SDC_$(word 1,$(subst _, ,$*))) FLAT_SEQ_DIR=$(FLAT_BUILD)/seq FLAT_REPORT=$@.tmp \
	  FLAT_PERIOD=$(FLAT_PERIOD) FLOW_HOME=$(FLOW_HOME) \
	  timeout $(CHECK_TIMEOUT) $(STA) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	  > $(FLAT_BUILD)/flat_$*.log 2>&1 \
	  || { tail -n 20 $(FLAT_BUILD)/flat_$*.log; echo "FLAT FAIL ($* did not finish, log in $(FLAT_BUILD)/flat_$*.log)"; exit 1; }
	@mv $@.tmp $@

# Seen to fail: the base constraints at a 700 ps clock must miss setup, and
# the verdict must say so, not stop on a run that did not finish.
flat-timing-bad:
	@mkdir -p $(FLAT_BUILD)/bad
	@if $(MAKE) --no-print-directory flat-timing FLAT_PERIOD=700 FLAT_SDC_func=constraints/almonte_emt_func.sdc \
	  FLAT_BUILD=$(FLAT_BUILD)/bad FLAT_RUNS=func_SS > $(FLAT_BUILD)/bad/make.log 2>&1; then \
	  echo "flat timing passed at 700 ps: the check does not fail"; exit 1; fi
	@grep '^FLAT miss: .*(negative slack)$$' $(FLAT_BUILD)/bad/make.log \
	  || { tail -n 20 $(FLAT_BUILD)/bad/make.log; echo "flat timing at 700 ps failed without a negative slack"; exit 1; }
	@echo "flat timing fails at 700 ps, as it must"

.PHONY: FORCE
FORCE:

# SCAN SHIFT
# Shifts a random stream through every chain of the final netlists, with scan_en
# and test_mode at 1, and checks each scan output from the cycle that the
# chain's length gives, then every flop against its place in the chain listing.
# The bank is run alone (4 chains) and inside the top (36 chains, 32 of them
# through the eight copies). The cell models are the platform's, with LVT and
# SLVT copies as for the four-state run, and their flops' QN is given 10 ps: the
# clock tree's buffers have no delay in simulation, so without it a flop deep in
# the tree would take its neighbour's new value.
SCAN_BUILD ?= $(CHECKS_BUILD)/scan
SCAN_BANK_NETLIST ?= build/emt_bank/final.v
SCAN_TOP_NETLIST ?= build/almonte_emt/final.v
SCAN_BANK_CHAINS ?= build/emt_bank/scan_chains.txt
SCAN_TOP_CHAINS ?= build/almonte_emt/scan_chains.txt
SCAN_MACROS := $(addprefix $(SCAN_BUILD)/,$(addsuffix .v,$(FOURSTATE_MACROS)))

.PHONY: scan-shift scan-shift-bank scan-shift-top scan-shift-bad
scan-shift: scan-shift-bank scan-shift-top

$(SCAN_BUILD)/cells.done:
	@test -n "$(ASAP7_RVT_MODELS)" || { echo "SCAN FAIL (no cell models in $(ASAP7_VERILOG)/stdcell)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.01 (QN, int_fwire_IQN);/' \
	    $(ASAP7_RVT_MODELS) > $(SCAN_BUILD)/cells_$$vt.v || exit 1; \
	  grep -q 'buf #0.01 (QN, int_fwire_IQN);' $(SCAN_BUILD)/cells_$$vt.v \
	    || { echo "SCAN FAIL (the flops' QN in $(ASAP7_VERILOG)/stdcell has changed, no delay given)"; exit 1; }; \
	done
	@for macro in $(FOURSTATE_MACROS); do \
	  sed -e '/^\s*specify\s*$$/,/^\s*endspecify\s*$$/d' $(ASAP7_VERILOG)/$$macro.v > $(SCAN_BUILD)/$$macro.v || exit 1; \
	done
	@touch $@

# $(1) level, $(2) netlists, $(3) chain table options, $(4) defines
define scan_shift_run
	@for file in $(2); do test -f $$file || { echo "SCAN FAIL (no netlist $$file)"; exit 1; }; done
	@mkdir -p $(SCAN_BUILD)/$(1)
	@$(PYTHON) scripts/scan_chains_vh.py --level $(1) $(3) --params $(SCAN_BUILD)/$(1)/scan_params.vh --out $(SCAN_BUILD)/$(1)/scan_chains.vh
	@timeout $(CHECK_TIMEOUT) $(IVERILOG) -g2012 $(4) -I $(SCAN_BUILD)/$(1) -o $(SCAN_BUILD)/$(1)/scan.vvp tests/scan/scan_shift_tb.v \
	  $(2) $(SCAN_BUILD)/cells_R.v $(SCAN_BUILD)/cells_L.v $(SCAN_BUILD)/cells_SL.v $(SCAN_MACROS) \
	  > $(SCAN_BUILD)/$(1)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(SCAN_BUILD)/$(1)/compile.log | head -n 20; \
	       echo "SCAN FAIL (Icarus could not compile, log in $(SCAN_BUILD)/$(1)/compile.log)"; exit 1; }
	@status=0; timeout $(CHECK_TIMEOUT) $(VVP) -n $(SCAN_BUILD)/$(1)/scan.vvp > $(SCAN_BUILD)/$(1)/run.log 2>&1 || status=$$?; \
	  grep '^SCAN' $(SCAN_BUILD)/$(1)/run.log || true; \
	  test $$status -eq 0 || { echo "SCAN FAIL (vvp exit $$status, log in $(SCAN_BUILD)/$(1)/run.log)"; exit 1; }; \
	  grep -q '^SCAN PASS$$' $(SCAN_BUILD)/$(1)/run.log
endef

scan-shift-bank: $(SCAN_BUILD)/cells.done
	$(call scan_shift_run,bank,$(SCAN_BANK_NETLIST),--bank-chains $(SCAN_BANK_CHAINS),)

scan-shift-top: $(SCAN_BUILD)/cells.done
	$(call scan_shift_run,top,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST),--bank-chains $(SCAN_BANK_CHAINS) --top-chains $(SCAN_TOP_CHAINS),-DLEVEL_TOP)

# Seen to fail: the bank's listing with two flops of chain 0 swapped, and with
# the last flop of chain 1 left out.
scan-shift-bad: $(SCAN_BUILD)/cells.done
	@mkdir -p $(SCAN_BUILD)/bad
	@awk '$$1 == "0" && $$2 == "10" { $$2 = "11"; print; next } $$1 == "0" && $$2 == "11" { $$2 = "10"; print; next } { print }' \
	  $(SCAN_BANK_CHAINS) > $(SCAN_BUILD)/bad/swapped.txt
	@last=$$(awk '$$1 == "1"' $(SCAN_BANK_CHAINS) | wc -l); \
	  awk -v last=$$((last - 1)) '!($$1 == "1" && $$2 == last)' $(SCAN_BANK_CHAINS) > $(SCAN_BUILD)/bad/short.txt
	@for case in swapped short; do \
	  if $(MAKE) --no-print-directory scan-shift-bank SCAN_BUILD=$(SCAN_BUILD) SCAN_BANK_CHAINS=$(SCAN_BUILD)/bad/$$case.txt > $(SCAN_BUILD)/bad/$$case.log 2>&1; then \
	    echo "scan shift passes with the $$case listing: the check does not fail"; exit 1; \
	  else echo "scan shift fails with the $$case listing, as it must:"; grep '^SCAN' $(SCAN_BUILD)/bad/$$case.log | head -n 3; fi; \
	done

# BENCH SEEDS
# The errors and workload tests with a few fixed seeds at both periods, beside the sign-off
# command's runs, which take one seed each. These are seeds whose errors run failed before its
# sections took their keys clear of uncorrectable words. The bench is built once with Verilator
# from the top's design file, with the fakeram write made whole-word as for the four-state run,
# and a model of the clock gate cell.
BENCH_SEEDS_BUILD ?= $(CHECKS_BUILD)/bench_seeds
BENCH_SEEDS_DESIGN ?= design.json
BENCH_SEEDS ?= 2 23 29 69 91 93
BENCH_SEEDS_TESTS ?= errors workload
BENCH_SEEDS_PERIODS ?= 0.98 0.943
BENCH_SEEDS_TIMEOUT ?= 300
VERILATOR ?= verilator

.PHONY: bench-seeds
bench-seeds:
	@command -v $(VERILATOR) > /dev/null || { echo "BENCH SEEDS FAIL (no $(VERILATOR))"; exit 1; }
	@rm -rf $(BENCH_SEEDS_BUILD)
	@mkdir -p $(BENCH_SEEDS_BUILD)/models
	@for macro in $(FOURSTATE_MACROS); do \
	  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	    $(ASAP7_VERILOG)/$$macro.v > $(BENCH_SEEDS_BUILD)/models/$$macro.v || exit 1; \
	  grep -q 'mem\[addr_in\] <= wd_in;' $(BENCH_SEEDS_BUILD)/models/$$macro.v \
	    || { echo "BENCH SEEDS FAIL ($(ASAP7_VERILOG)/$$macro.v has changed, its write was not replaced)"; exit 1; }; \
	done
	@files=$$($(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
	  $(BENCH_SEEDS_DESIGN)) || { echo "BENCH SEEDS FAIL (no file list in $(BENCH_SEEDS_DESIGN))"; exit 1; }; \
	  timeout $(CHECK_TIMEOUT) $(VERILATOR) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module almonte_emt_tb -o bench \
	    --x-initial unique --x-assign unique --Mdir $(BENCH_SEEDS_BUILD)/obj -Itb -Irtl \
	    tests/bench_seeds/clock_gate_cell.sv $(addprefix $(BENCH_SEEDS_BUILD)/models/,$(addsuffix .v,$(FOURSTATE_MACROS))) \
	    $$files > $(BENCH_SEEDS_BUILD)/verilate.log 2>&1 \
	  || { grep '%Error' $(BENCH_SEEDS_BUILD)/verilate.log | head -n 20; \
	       echo "BENCH SEEDS FAIL (Verilator could not read the bench, log in $(BENCH_SEEDS_BUILD)/verilate.log)"; exit 1; }
	@timeout $(CHECK_TIMEOUT) $(MAKE) --no-print-directory -s -C $(BENCH_SEEDS_BUILD)/obj -f Vbench.mk -j $(CHECK_THREADS) \
	  OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(BENCH_SEEDS_BUILD)/compile.log 2>&1 \
	  || { tail -n 20 $(BENCH_SEEDS_BUILD)/compile.log; \
	       echo "BENCH SEEDS FAIL (the bench did not compile, log in $(BENCH_SEEDS_BUILD)/compile.log)"; exit 1; }
	@tests/bench_seeds/run_seeds.sh $(BENCH_SEEDS_BUILD)/obj/bench $(BENCH_SEEDS_BUILD)/runs $(CHECK_THREADS) \
	  $(BENCH_SEEDS_TIMEOUT) "$(BENCH_SEEDS)" "$(BENCH_SEEDS_TESTS)" "$(BENCH_SEEDS_PERIODS)"
