# Manakin-RSP build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/synth.mk
include tools/eqcheck.mk
include tools/layout.mk
include tools/sim.mk
include tools/checks.mk

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff-runs

# A stage that fails after saving its output (the clock trunk saves its
# database before checking its budget) must not leave that output behind,
# or the next make takes it as built.
.DELETE_ON_ERROR:

.PHONY: help ci model cases roms early function
help:
	@echo "make ci            the continuous-integration checks (README)"
	@echo "make bench         every testbench run on the RTL"
	@echo "make bench-lanes1  the same at LANES = 1"
	@echo "make model         the reference model's self-checks"
	@echo "make cases         regenerate tests/cases from the model"
	@echo "make synth-all     sky130, IHP and LANES = 1 netlists"
	@echo "make layout-place  floorplan, scan, clock trunk and placement"
	@echo "make equiv-place   the placed netlist against the RTL"
	@echo "make early         early sign-off of both levels"
	@echo "make handoff       hand-off views and their check"

# Reference model
model:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

roms:
	python3 scripts/make_roms.py

# Sign-off: bench and mutants on the RTL, early checks on the layout
function:
	$(SIGNOFF) run signoff/manakin_rsp.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function
	$(SIGNOFF) run signoff/manakin_rsp_ihp.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_ihp

early: layout-place synth-ihp
	$(SIGNOFF) run signoff/manakin_rsp.toml --early $(LAYOUT_DIR)/2_place.def
	$(SIGNOFF) run signoff/manakin_rsp_ihp.toml --early build/manakin_rsp_ihp/synth/manakin_rsp.v

# Every step stops make on a failure, so reaching the end means all passed
CI_STEPS := model function layout-place equiv-place early layout-check
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Whole sign-off: every level rebuilt from its sources, then the project's own
# checks. Every step runs, and the target fails if any of them failed.
# RECORD=1 writes the run's figures to runs/signoff.csv.
OWN_CHECKS := checks layout-clocks layout-utilization layout-check
.PHONY: signoff
signoff: layout-gds synth-ihp
	@status=0; \
	$(SIGNOFF) run signoff/manakin_rsp.toml $(if $(RECORD),--record) || status=1; \
	$(SIGNOFF) run signoff/manakin_rsp_ihp.toml --only design,bench,size --out $(SIGNOFF_OUT)/ihp || status=1; \
	$(SIGNOFF) run signoff/manakin_rsp_ihp.toml --early build/manakin_rsp_ihp/synth/manakin_rsp.v || status=1; \
	$(MAKE) -k $(OWN_CHECKS) SKY130_NETLIST=$(LAYOUT_DIR)/final.v || status=1; \
	exit $$status

# Hand-off of the IHP reference: netlist, constraints as read, and its timing
# after synthesis
HANDOFF_IHP_DIR := $(HANDOFF_DIR)/ihp
$(HANDOFF_IHP_DIR)/stamp: $(IHP_NETLIST) $(IHP_SDC) $(IHP_PRELAYOUT_SDC) scripts/ihp_timing.tcl
	@mkdir -p $(@D)
	cp $(IHP_NETLIST) $(@D)/manakin_rsp.v
	cp $(IHP_PRELAYOUT_SDC) $(@D)/manakin_rsp_prelayout.sdc
	@set -o pipefail; PDK_ROOT=$(PDK_ROOT) IHP_NETLIST=$(IHP_NETLIST) IHP_SDC=$(IHP_SDC) \
	  IHP_PRELAYOUT_SDC=$(IHP_PRELAYOUT_SDC) IHP_TIMING_REPORT=$(@D)/timing.rpt IHP_WRITTEN_SDC=$(@D)/manakin_rsp_func.sdc \
	  $(STA) scripts/ihp_timing.tcl 2>&1 | tee $(@D)/timing.log | grep '^ihp timing:'
	@touch $@

# Check of the sky130 hand-off views: at each corner the Liberty model in a
# wrapper against the flat block with its SPEF, each mode's SDC read alone,
# and the LEF against the GDS. The inputs can be swapped for faulty copies.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_CHECK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CHECK_MODES ?= func shift
HANDOFF_MODEL_DIR ?= $(HANDOFF_DIR)
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)
HANDOFF_LEF ?= $(HANDOFF_DIR)/manakin_rsp.lef
HANDOFF_TIMING = PDK_ROOT=$(PDK_ROOT) HANDOFF_DIR=$(HANDOFF_DIR) SRAM_VIEWS=$(LAYOUT_DIR)/views \
  $(STA) scripts/handoff_timing.tcl

.PHONY: check-handoff check-handoff-timing check-handoff-sdc check-handoff-abstract checks-handoff-faults
check-handoff: check-handoff-timing check-handoff-sdc check-handoff-abstract

check-handoff-timing: $(HANDOFF_DIR)/stamp scripts/handoff_timing.tcl scripts/check_handoff.py
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; for corner in $(HANDOFF_CHECK_CORNERS); do \
	  for side in block model; do \
	    HANDOFF_CORNER=$$corner HANDOFF_SIDE=$$side HANDOFF_MODEL=$(HANDOFF_MODEL_DIR)/manakin_rsp_$$corner.lib \
	      HANDOFF_FIGURES=$(HANDOFF_CHECK_DIR)/$${side}_$$corner.tsv $(HANDOFF_TIMING) \
	      > $(HANDOFF_CHECK_DIR)/$${side}_$$corner.log 2>&1 || { tail -5 $(HANDOFF_CHECK_DIR)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	  python3 scripts/check_handoff.py timing $(HANDOFF_CHECK_DIR)/block_$$corner.tsv \
	    $(HANDOFF_CHECK_DIR)/model_$$corner.tsv --corner $$corner || status=1; \
	done; exit $$status

check-handoff-sdc: $(HANDOFF_DIR)/stamp scripts/handoff_timing.tcl scripts/check_handoff.py
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; for mode in $(HANDOFF_CHECK_MODES); do \
	  HANDOFF_CORNER=ss_100C_1v60 HANDOFF_SIDE=sdc HANDOFF_SDC=$(HANDOFF_SDC_DIR)/manakin_rsp_$$mode.sdc \
	    HANDOFF_FIGURES=$(HANDOFF_CHECK_DIR)/sdc_$$mode.tsv $(HANDOFF_TIMING) \
	    > $(HANDOFF_CHECK_DIR)/sdc_$$mode.log 2>&1 || { tail -5 $(HANDOFF_CHECK_DIR)/sdc_$$mode.log; exit 1; }; \
	  python3 scripts/check_handoff.py sdc $(HANDOFF_SDC_DIR)/manakin_rsp_$$mode.sdc $(HANDOFF_CHECK_DIR)/sdc_$$mode.log \
	    $(HANDOFF_CHECK_DIR)/sdc_$$mode.tsv --corner ss_100C_1v60 || status=1; \
	done; exit $$status

check-handoff-abstract: $(HANDOFF_DIR)/stamp scripts/check_handoff.py
	@python3 scripts/check_handoff.py abstract $(HANDOFF_LEF) $(HANDOFF_DIR)/manakin_rsp.gds

# Each part of the check once on a faulty input, where it must fail: the slow
# model given as the fast one (the fault of a session with several corners),
# the project's SDC, which sources the sign-off helper, and a LEF with the clk
# pin moved 10 um. The views are built by then, so the inner runs leave them
# be.
HANDOFF_FAULT_DIR := $(HANDOFF_DIR)/faults
HANDOFF_MAKE = $(MAKE) -s -o $(HANDOFF_DIR)/stamp
checks-handoff-faults: $(HANDOFF_DIR)/stamp
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@cp $(HANDOFF_DIR)/manakin_rsp_ss_100C_1v60.lib $(HANDOFF_FAULT_DIR)/manakin_rsp_ff_n40C_1v95.lib
	@cp constraints/manakin_rsp_func.sdc $(HANDOFF_FAULT_DIR)/manakin_rsp_func.sdc
	@sed '/^  PIN clk$$/,/^  END clk$$/ s/RECT .*/RECT  0 60.00 0.8 60.30 ;/' $(HANDOFF_DIR)/manakin_rsp.lef \
	  > $(HANDOFF_FAULT_DIR)/manakin_rsp.lef
	@$(HANDOFF_MAKE) check-handoff-timing HANDOFF_CHECK_CORNERS=ff_n40C_1v95 HANDOFF_MODEL_DIR=$(HANDOFF_FAULT_DIR) \
	  HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR) 2>/dev/null | tee /dev/stderr | grep -q '^handoff timing: FAIL'
	@$(HANDOFF_MAKE) check-handoff-sdc HANDOFF_CHECK_MODES=func HANDOFF_SDC_DIR=$(HANDOFF_FAULT_DIR) \
	  HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR) 2>/dev/null | tee /dev/stderr | grep -q '^handoff sdc .*: FAIL'
	@$(HANDOFF_MAKE) check-handoff-abstract HANDOFF_LEF=$(HANDOFF_FAULT_DIR)/manakin_rsp.lef 2>/dev/null \
	  | tee /dev/stderr | grep -q '^handoff abstract: FAIL'
	@echo "handoff faults: PASS, every part failed on its faulty input"
