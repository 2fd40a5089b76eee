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
