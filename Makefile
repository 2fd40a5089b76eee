# Manakin-RSP build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

# ECO 1 works on a patched copy of the sources (below)
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := $(ECO1_DIR)/patch/patch.tcl

# Release 1.3's bench: the ECO 1 bench with tests/bench_ratio.patch (below)
R13_BENCH := build/r13/tb/manakin_rsp_tb.sv

# clk period in ns, read by the functional constraints. Release 1.3's rules
# set 10. The tool rules below take it in when they are read.
CLK_PERIOD ?= 12.5
export CLK_PERIOD

include tools/synth.mk
include tools/equiv.mk
include tools/layout.mk
include tools/sim.mk
include tools/bench_ratio.mk
include tools/checks.mk
include tools/survivors.mk

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff-runs


# A stage that fails after saving its output (the clock trunk saves its
# database before checking its budget) must not leave that output behind,
# or the next make takes it as built.
.DELETE_ON_ERROR:

.PHONY: help ci model cases roms early function function-eco1 function-r12 early-r12 early-r13
help:
	@echo "make ci            the continuous-integration checks (README)"
	@echo "make bench         every testbench run on the RTL"
	@echo "make bench-lanes1  the same at LANES = 1"
	@echo "make model         the reference model's self-checks"
	@echo "make cases         regenerate tests/cases from the model"
	@echo "make synth-all     sky130, IHP and LANES = 1 netlists"
	@echo "make layout-place  floorplan, scan, clock trunk and placement"
	@echo "make equiv-place   the placed netlist against the RTL"
	@echo "make prove-survivor-29  mutant 29 proved invisible at the ports"
	@echo "make early         early sign-off of both levels"
	@echo "make handoff       hand-off views of release 1.2 and their check"
	@echo "make layout-eco1   ECO 1 on the release 1.0 database"
	@echo "make layout-figures  port slacks, read margins and clock figures of a layout for the documents"
	@echo "make signoff       whole sign-off of releases 1.0, 1.1 (ECO 1), 1.2 and 1.3"
	@echo "make signoff-r12   release 1.2 alone: its layout, sign-off and own checks"
	@echo "make signoff-r13   release 1.3 alone, at 100 MHz"

# ECO 1 sources: the release 1.0 sources with the patches of eco/eco1 applied
# to a copy. The file lists and the design description of the copy name its
# own files, so nothing built from it reads the 1.0 RTL.
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := rtl tb tests model design.json designs
$(ECO1_SRC)/stamp: $(ECO1_PATCHES) scripts/eco_sources.py $(shell find $(ECO1_COPIED) -type f 2>/dev/null)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 $(ECO1_SRC)/model/make_cases.py > $(ECO1_DIR)/cases.log
	python3 scripts/eco_sources.py $(ECO1_SRC)
	@touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/stamp

# Release 1.2: release 1.1's sources with the sky130 memory wrappers that gate
# each macro clock pin. Only the file lists and the design description differ,
# so releases 1.0 and 1.1 build from exactly the files they built from before.
R12_DIR := build/r12
R12_FILES := $(R12_DIR)/files_sky130.f
$(R12_FILES) $(R12_DIR)/design.json $(R12_DIR)/lanes1/files.f &: scripts/gated_sources.py $(ECO1_SRC)/stamp $(ECO1_DIR)/lanes1/files.f
	python3 scripts/gated_sources.py --source $(ECO1_SRC) --lanes1 $(ECO1_DIR)/lanes1/files.f --out $(R12_DIR)

.PHONY: r12-sources
r12-sources: $(R12_FILES)

# Release 1.2 layout: the same stages in a folder of their own, on release
# 1.1's outline (its core rows and sites) and with its pins, so that the
# block stays a drop-in replacement. ECO 1 kept release 1.0's pins, so they
# are copied from release 1.0's floorplan, which CI builds too.
R12_LAYOUT_DIR := $(R12_DIR)/layout
R12_LAYOUT_VARS := LAYOUT_DIR=$(R12_LAYOUT_DIR) LAYOUT_NETLIST=$(R12_DIR)/synth/manakin_rsp.v \
  LAYOUT_RELEASE_ENV='CORE_ROWS=775 CORE_SITES=6874 PINS_DEF=$(RELEASE10_LAYOUT_DIR)/1_floorplan.def PLACE_DENSITY=0.5' \
  LAYOUT_FLOORPLAN_INPUTS=$(RELEASE10_LAYOUT_DIR)/1_floorplan.def
.PHONY: layout-r12-place layout-r12-cts layout-r12 layout-r12-gds
layout-r12-place: build/r12/synth/manakin_rsp.v $(RELEASE10_LAYOUT_DIR)/1_floorplan.odb
	$(MAKE) layout-place $(R12_LAYOUT_VARS)
layout-r12-cts: build/r12/synth/manakin_rsp.v $(RELEASE10_LAYOUT_DIR)/1_floorplan.odb
	$(MAKE) layout-cts $(R12_LAYOUT_VARS)
layout-r12: build/r12/synth/manakin_rsp.v $(RELEASE10_LAYOUT_DIR)/1_floorplan.odb
	$(MAKE) layout-eco $(R12_LAYOUT_VARS)
layout-r12-gds: build/r12/synth/manakin_rsp.v $(RELEASE10_LAYOUT_DIR)/1_floorplan.odb
	$(MAKE) layout-gds $(R12_LAYOUT_VARS)

# Release 1.3: release 1.2's sources and outline at 100 MHz. Its design
# description gives the 10 ns clk, and its layout is a new one in a folder of
# its own.
R13_DIR := build/r13
R13_FILES := $(R13_DIR)/files_sky130.f
R13_PERIOD := 10.0
$(R13_FILES) $(R13_DIR)/design.json $(R13_DIR)/lanes1/files.f &: scripts/gated_sources.py $(ECO1_SRC)/stamp $(ECO1_DIR)/lanes1/files.f \
  $(R13_BENCH)
	python3 scripts/gated_sources.py --source $(ECO1_SRC) --lanes1 $(ECO1_DIR)/lanes1/files.f --out $(R13_DIR) --clk-period $(R13_PERIOD) \
	  --bench $(R13_BENCH)

# Release 1.3's bench. The ECO 1 bench places some clk and pclk edges by
# counting one clock in the other, which holds only while clk runs at twice
# pclk. tests/bench_ratio.patch works those edges out from the measured
# periods instead, so the bench holds at 10 ns. The copy is taken only if the
# patch applies exactly. Releases 1.0 to 1.2 keep their benches as released.
R13_BENCH_PATCH := tests/bench_ratio.patch
$(R13_BENCH): $(ECO1_SRC)/stamp $(R13_BENCH_PATCH)
	@mkdir -p $(@D)
	@rm -f $@ $@.rejected
	cp $(ECO1_SRC)/tb/manakin_rsp_tb.sv $@.new
	patch -s -F 0 --no-backup-if-mismatch -r $@.rejected $@.new $(R13_BENCH_PATCH) || { rm -f $@.new; exit 1; }
	mv $@.new $@

.PHONY: r13-sources
r13-sources: $(R13_FILES)

R13_LAYOUT_DIR := $(R13_DIR)/layout
# Its gate copies get leaves of eight, and its SRAM clock pins are padded like
# the registers (runs/release13.rst).
R13_LAYOUT_VARS := CLK_PERIOD=$(R13_PERIOD) LAYOUT_DIR=$(R13_LAYOUT_DIR) LAYOUT_NETLIST=$(R13_DIR)/synth/manakin_rsp.v \
  LAYOUT_RELEASE_ENV='CORE_ROWS=775 CORE_SITES=6874 PINS_DEF=$(RELEASE10_LAYOUT_DIR)/1_floorplan.def PLACE_DENSITY=0.5 \
    GATE_LEAF_SIZE=8 MACRO_MARGIN=0' \
  LAYOUT_FLOORPLAN_INPUTS=$(RELEASE10_LAYOUT_DIR)/1_floorplan.def
.PHONY: layout-r13-place layout-r13 layout-r13-gds
layout-r13-place: build/r13/synth/manakin_rsp.v $(RELEASE10_LAYOUT_DIR)/1_floorplan.odb
	$(MAKE) layout-place $(R13_LAYOUT_VARS)
layout-r13: build/r13/synth/manakin_rsp.v $(RELEASE10_LAYOUT_DIR)/1_floorplan.odb
	$(MAKE) layout-eco $(R13_LAYOUT_VARS)
layout-r13-gds: build/r13/synth/manakin_rsp.v $(RELEASE10_LAYOUT_DIR)/1_floorplan.odb
	$(MAKE) layout-gds $(R13_LAYOUT_VARS)

# ECO 1 netlist patch: the release 1.0 netlist against the resynthesized one.
# The registers whose function the change touches get the new cones; every
# other register must keep its function (the script fails otherwise).
ECO1_CHANGED := u_regs.apb_prdata* u_regs.apb_pslverr* u_cfar.det_*
# The old netlist is the layout's own, so the patch names its cells and nets.
# Clock pins and the scan outputs are the layout's and are left out, and the
# resets keep their trees where their values agree.
$(ECO1_PATCH): scripts/eco_patch.py $(RELEASE10_LAYOUT_DIR)/final.v build/eco1/synth/manakin_rsp.v
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(RELEASE10_LAYOUT_DIR)/final.v --new build/eco1/synth/manakin_rsp.v \
	  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  $(foreach pattern,$(ECO1_CHANGED),--changed '$(pattern)') --simulated-match \
	  --ignore-pin CLK --ignore-port 'scan_out*' --by-value RESET_B --by-value SET_B \
	  --tcl $@ --report $(@D)/report.txt --verilog $(@D)/patched.v
build/eco1/patch/patched.v: $(ECO1_PATCH)

# Reference model
model:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

roms:
	python3 scripts/make_roms.py

# Mutant 29, which the equivalence tool left open, proved in two parts with
# Yosys's SAT solver: the mutant's flag equals the RTL's out of reset, and
# nothing depends on it while the clk reset is asserted
.PHONY: prove-survivor-29 prove-survivor-29-faults
prove-survivor-29:
	python3 scripts/prove_agu_done.py --out build/survivors/29_parts
prove-survivor-29-faults:
	python3 scripts/prove_agu_done.py --out build/survivors/29_parts_faults --faults

# Sign-off: bench and mutants on the RTL, early checks on the layout
function:
	$(SIGNOFF) run signoff/manakin_rsp.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function
	$(SIGNOFF) run signoff/manakin_rsp_ihp.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_ihp

# The ECO's bench on the patched copy of the sources
function-eco1: $(ECO1_SRC)/stamp
	$(SIGNOFF) run signoff/manakin_rsp_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_eco1

early: layout-place synth-ihp
	$(SIGNOFF) run signoff/manakin_rsp.toml --early $(LAYOUT_DIR)/2_place.def
	$(SIGNOFF) run signoff/manakin_rsp_ihp.toml --early build/manakin_rsp_ihp/synth/manakin_rsp.v

# Release 1.2: the bench on the gated RTL, and the early checks on its placement
function-r12: $(R12_FILES)
	$(SIGNOFF) run signoff/manakin_rsp_r12.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_r12

early-r12: layout-r12-place
	$(SIGNOFF) run signoff/manakin_rsp_r12.toml --early $(R12_LAYOUT_DIR)/2_place.def

# Release 1.3: the early checks on its placement at 10 ns
early-r13: layout-r13-place
	$(SIGNOFF) run signoff/manakin_rsp_r13.toml --early $(R13_LAYOUT_DIR)/2_place.def

# Every step stops make on a failure, so reaching the end means all passed.
# Three steps run at a time to keep CI near 20 minutes. Shared inputs are
# file targets of this make, which builds each once.
CI_STEPS := model function function-eco1 function-r12 layout-place equiv-place early layout-check early-r12 early-r13
CI_JOBS := 3
ci:
	$(MAKE) -j $(CI_JOBS) $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Whole sign-off: every level rebuilt from its sources, then the project's own
# checks. The inputs of all levels are built first. Then two chains run the
# levels' sign-off, two at a time, because four at once ran out of memory
# (about 7 GB each), and two more chains run the own checks beside them. Each
# part logs in SIGNOFF_LOGS, and the target fails if any step failed.
# RECORD=1 writes the run's figures to runs/signoff.csv.
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_STREAM_JOBS := 4
SIGNOFF_CHAINS := "1.0-levels eco1-levels" "r13-levels r12-levels" "1.0-checks eco1-checks" "r12-checks r13-checks"
.PHONY: signoff signoff-inputs
signoff: signoff-inputs
	@mkdir -p $(SIGNOFF_LOGS)
	@for chain in $(SIGNOFF_CHAINS); do \
	  { for part in $$chain; do \
	      $(MAKE) signoff-$$part STREAM_JOBS=$(SIGNOFF_STREAM_JOBS) > $(SIGNOFF_LOGS)/$$part.log 2>&1; \
	      echo $$? > $(SIGNOFF_LOGS)/$$part.status; echo "signoff-$$part done at $$(date -u +%H:%M)"; \
	    done; } & \
	done; wait
	@status=0; for part in $(subst ",,$(SIGNOFF_CHAINS)); do \
	  echo "signoff-$$part: exit $$(cat $(SIGNOFF_LOGS)/$$part.status)"; \
	  grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$part.log || true; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$part.status)" = 0 || status=1; \
	done; exit $$status

signoff-inputs: layout-gds synth-ihp layout-eco1-gds synth-eco1-ihp $(ECO1_DIR)/lanes1/files.f \
  layout-r12-gds $(R12_FILES) layout-r13-gds $(R13_FILES)

# One release: its sign-off levels, then its own checks
SIGNOFF_RELEASES := 1.0 eco1 r12 r13
.PHONY: $(addprefix signoff-,$(SIGNOFF_RELEASES))
$(addprefix signoff-,$(SIGNOFF_RELEASES)): signoff-%:
	@status=0; \
	$(MAKE) signoff-$*-levels || status=1; \
	$(MAKE) signoff-$*-checks || status=1; \
	exit $$status

# Release 1.0
OWN_CHECKS := checks layout-clocks layout-utilization layout-check equiv-final
.PHONY: signoff-1.0-levels signoff-1.0-checks
signoff-1.0-levels: layout-gds synth-ihp
	@status=0; \
	$(SIGNOFF) run signoff/manakin_rsp.toml $(if $(RECORD),--record) || status=1; \
	$(SIGNOFF) run signoff/manakin_rsp_ihp.toml --only design,bench,size --out $(SIGNOFF_OUT)/ihp || status=1; \
	$(SIGNOFF) run signoff/manakin_rsp_ihp.toml --early build/manakin_rsp_ihp/synth/manakin_rsp.v || status=1; \
	exit $$status
signoff-1.0-checks: layout-gds synth-ihp
	$(MAKE) -k $(OWN_CHECKS) SKY130_NETLIST=$(LAYOUT_DIR)/final.v

# ECO 1: its sign-off level, the IHP reference from the changed RTL, and the
# project's checks on the ECO layout and the changed sources. The placed
# floorplan and scan check belongs to the release 1.0 database, which the ECO
# leaves in place ([frozen] placement).
ECO1_CHECK_VARS := SKY130_NETLIST=build/eco1/layout/final.v SCAN_CHAINS=build/eco1/layout/reports/chains.rpt \
  IHP_NETLIST=build/eco1_ihp/synth/manakin_rsp.v CHECK_SRC=$(ECO1_SRC) CHECK_DIR=build/checks_eco1 \
  CHECK_LANES1_FILES=$(ECO1_DIR)/lanes1/files.f
ECO1_OWN_CHECKS := checks check-release-rtl layout-eco1-clocks layout-eco1-utilization equiv-eco1-final
.PHONY: signoff-eco1-levels signoff-eco1-checks
signoff-eco1-levels: layout-eco1-gds synth-eco1-ihp $(ECO1_DIR)/lanes1/files.f
	@status=0; \
	$(SIGNOFF) run signoff/manakin_rsp_eco1.toml $(if $(RECORD),--record) || status=1; \
	$(SIGNOFF) run signoff/manakin_rsp_ihp_eco1.toml --only design,bench,size --out $(SIGNOFF_OUT)/ihp_eco1 || status=1; \
	$(SIGNOFF) run signoff/manakin_rsp_ihp_eco1.toml --early build/eco1_ihp/synth/manakin_rsp.v || status=1; \
	exit $$status
signoff-eco1-checks: layout-eco1-gds synth-eco1-ihp $(ECO1_DIR)/lanes1/files.f
	$(MAKE) -k $(ECO1_OWN_CHECKS) $(ECO1_CHECK_VARS)

# Release 1.2: its sign-off level, and the project's checks on its layout and
# the gated RTL. Its streams are compared with release 1.1's IHP reference,
# and its benches and cases are release 1.1's.
R12_CHECK_VARS := $(R12_LAYOUT_VARS) SKY130_NETLIST=$(R12_LAYOUT_DIR)/final.v \
  SCAN_CHAINS=$(R12_LAYOUT_DIR)/reports/2_place_chains.rpt IHP_NETLIST=build/eco1_ihp/synth/manakin_rsp.v \
  CHECK_SRC=$(ECO1_SRC) CHECK_DIR=build/checks_r12 CHECK_FILES=$(R12_FILES) CHECK_LANES1_FILES=$(R12_DIR)/lanes1/files.f
R12_OWN_CHECKS := checks layout-clocks layout-utilization layout-check equiv-r12-final check-sram-wrappers
# Any rule on release 1.2's layout and checks: make r12-TARGET
r12-%: build/r12/synth/manakin_rsp.v $(RELEASE10_LAYOUT_DIR)/1_floorplan.odb
	$(MAKE) $* $(R12_CHECK_VARS)

.PHONY: signoff-r12-levels signoff-r12-checks
signoff-r12-levels: layout-r12-gds synth-eco1-ihp $(R12_FILES) $(ECO1_LAYOUT_DIR)/final.def
	$(SIGNOFF) run signoff/manakin_rsp_r12.toml $(if $(RECORD),--record)
signoff-r12-checks: layout-r12-gds synth-eco1-ihp $(R12_FILES)
	$(MAKE) -k $(R12_OWN_CHECKS) $(R12_CHECK_VARS)

# Release 1.3: the same checks on its layout, with the 10 ns clk
R13_CHECK_VARS := $(R13_LAYOUT_VARS) SKY130_NETLIST=$(R13_LAYOUT_DIR)/final.v \
  SCAN_CHAINS=$(R13_LAYOUT_DIR)/reports/2_place_chains.rpt IHP_NETLIST=build/eco1_ihp/synth/manakin_rsp.v \
  CHECK_SRC=$(ECO1_SRC) CHECK_DIR=build/checks_r13 CHECK_FILES=$(R13_FILES) CHECK_LANES1_FILES=$(R13_DIR)/lanes1/files.f \
  LAYOUT_FIGURES_DIR=$(R13_LAYOUT_DIR) SRAM_BENCH_DIR=build/checks_r13/sram_wrappers
R13_OWN_CHECKS := checks layout-clocks layout-utilization layout-check equiv-r13-final check-sram-wrappers layout-figures \
  check-mtbf check-bench-ratio-faults
# Any rule on release 1.3's layout and checks: make r13-TARGET
r13-%: build/r13/synth/manakin_rsp.v $(RELEASE10_LAYOUT_DIR)/1_floorplan.odb
	$(MAKE) $* $(R13_CHECK_VARS)

# The [frozen] table starts from release 1.2's final DEF
.PHONY: signoff-r13-levels signoff-r13-checks
signoff-r13-levels: layout-r13-gds synth-eco1-ihp $(R13_FILES) layout-r12
	$(SIGNOFF) run signoff/manakin_rsp_r13.toml $(if $(RECORD),--record)
signoff-r13-checks: layout-r13-gds synth-eco1-ihp $(R13_FILES)
	$(MAKE) -k $(R13_OWN_CHECKS) $(R13_CHECK_VARS)

# LANES = 1 copy of the ECO's top
$(ECO1_DIR)/lanes1/rtl/manakin_rsp.sv: $(ECO1_SRC)/stamp
	@mkdir -p $(@D)
	sed -E 's/(parameter +int +LANES *= *)2/\11/' $(ECO1_SRC)/rtl/manakin_rsp.sv > $@
	grep -q 'LANES *= *1' $@
$(ECO1_DIR)/lanes1/files.f: $(ECO1_DIR)/lanes1/rtl/manakin_rsp.sv
	sed 's#^$(ECO1_SRC)/rtl/manakin_rsp.sv#$(ECO1_DIR)/lanes1/rtl/manakin_rsp.sv#' $(ECO1_SRC)/rtl/files_sky130.f > $@

# MTBF of the clk-side synchronizers at the clk period, from the slow
# Liberty's setup, hold and clock-to-output of the cells in the netlist. The
# fault run at 4 ns must fail.
MTBF_NETLIST ?= $(SKY130_NETLIST)
MTBF_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MTBF_RUN = python3 scripts/sync_mtbf.py --netlist $(MTBF_NETLIST) --liberty $(MTBF_LIBERTY)
.PHONY: check-mtbf check-mtbf-faults
check-mtbf: scripts/sync_mtbf.py $(MTBF_NETLIST)
	@$(MTBF_RUN) --period $(CLK_PERIOD) --uncertainty $$(python3 -c 'print($(CLK_PERIOD) * 3 / 100)')
check-mtbf-faults: scripts/sync_mtbf.py $(MTBF_NETLIST)
	@! $(MTBF_RUN) --period 4 --uncertainty 0.12 | tee /dev/stderr | grep -q 'mtbf: PASS'
	@echo "mtbf faults: PASS, the check failed at a 4 ns clk"

# Figures of the documents from a routed layout: port slacks, read margins,
# trunk and taps, and the clock cells the layout added. One OpenSTA session a
# corner, on the layout's netlist and its own extraction of that corner.
LAYOUT_FIGURES_DIR ?= $(ECO1_LAYOUT_DIR)
LAYOUT_FIGURES_OUT ?= $(LAYOUT_FIGURES_DIR)/reports
LAYOUT_FIGURES_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: layout-figures
layout-figures: scripts/layout_figures.tcl constraints/manakin_rsp_func.sdc
	@mkdir -p $(LAYOUT_FIGURES_OUT)
	@for corner in $(LAYOUT_FIGURES_CORNERS); do \
	  PDK_ROOT=$(PDK_ROOT) LAYOUT_DIR=$(LAYOUT_FIGURES_DIR) FIGURES_CORNER=$$corner FIGURES_SDC=constraints/manakin_rsp_func.sdc \
	    $(STA) scripts/layout_figures.tcl > $(LAYOUT_FIGURES_OUT)/figures_$$corner.txt 2>&1 \
	    || { grep '^FAIL' $(LAYOUT_FIGURES_OUT)/figures_$$corner.txt || tail -5 $(LAYOUT_FIGURES_OUT)/figures_$$corner.txt; exit 1; }; \
	  grep -E '^(layout|setup|hold|class|margin|gating (all|worst)|read  (worst|other)|clock pin|PASS)' $(LAYOUT_FIGURES_OUT)/figures_$$corner.txt; \
	done

# Hand-off of the IHP reference: netlist, constraints as read, and its timing
# after synthesis
HANDOFF_IHP_DIR := $(HANDOFF_DIR)/ihp
HANDOFF_IHP_NETLIST ?= build/eco1_ihp/synth/manakin_rsp.v
$(HANDOFF_IHP_DIR)/stamp: $(HANDOFF_IHP_NETLIST) $(IHP_SDC) $(IHP_PRELAYOUT_SDC) scripts/ihp_timing.tcl
	@mkdir -p $(@D)
	cp $(HANDOFF_IHP_NETLIST) $(@D)/manakin_rsp.v
	cp $(IHP_PRELAYOUT_SDC) $(@D)/manakin_rsp_prelayout.sdc
	@set -o pipefail; PDK_ROOT=$(PDK_ROOT) IHP_NETLIST=$(HANDOFF_IHP_NETLIST) IHP_SDC=$(IHP_SDC) \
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
HANDOFF_TIMING = PDK_ROOT=$(PDK_ROOT) HANDOFF_DIR=$(HANDOFF_DIR) SRAM_VIEWS=$(HANDOFF_LAYOUT_DIR)/views CLK_PERIOD=$(HANDOFF_PERIOD) \
  $(STA) scripts/handoff_timing.tcl

.PHONY: check-handoff check-handoff-timing check-handoff-sdc check-handoff-abstract check-handoff-pins checks-handoff-faults
check-handoff: check-handoff-timing check-handoff-sdc check-handoff-abstract check-handoff-pins check-handoff-period

# A drop-in replacement keeps the size and pins of the release it replaces:
# release 1.3's LEF against release 1.2's (whose clk runs at 12.5 ns)
HANDOFF_EARLIER_DIR ?= build/r12/handoff
HANDOFF_EARLIER_LAYOUT_DIR ?= build/r12/layout
check-handoff-pins: $(HANDOFF_DIR)/stamp scripts/check_handoff.py
	@$(MAKE) -s $(HANDOFF_EARLIER_DIR)/stamp HANDOFF_LAYOUT_DIR=$(HANDOFF_EARLIER_LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_EARLIER_DIR) \
	  HANDOFF_PERIOD=12.5
	@python3 scripts/check_handoff.py pins $(HANDOFF_LEF) $(HANDOFF_EARLIER_DIR)/manakin_rsp.lef

# The functional SDC of the hand-off gives the release's clk period
check-handoff-period: $(HANDOFF_DIR)/stamp scripts/check_handoff.py
	@python3 scripts/check_handoff.py period $(HANDOFF_SDC_DIR)/manakin_rsp_func.sdc --period $(HANDOFF_PERIOD)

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
	@status=0; for corner in $(HANDOFF_CHECK_CORNERS); do for mode in $(HANDOFF_CHECK_MODES); do \
	  HANDOFF_CORNER=$$corner HANDOFF_SIDE=sdc HANDOFF_SDC=$(HANDOFF_SDC_DIR)/manakin_rsp_$$mode.sdc \
	    HANDOFF_FIGURES=$(HANDOFF_CHECK_DIR)/sdc_$${mode}_$$corner.tsv $(HANDOFF_TIMING) \
	    > $(HANDOFF_CHECK_DIR)/sdc_$${mode}_$$corner.log 2>&1 || { tail -5 $(HANDOFF_CHECK_DIR)/sdc_$${mode}_$$corner.log; exit 1; }; \
	  python3 scripts/check_handoff.py sdc $(HANDOFF_SDC_DIR)/manakin_rsp_$$mode.sdc $(HANDOFF_CHECK_DIR)/sdc_$${mode}_$$corner.log \
	    $(HANDOFF_CHECK_DIR)/sdc_$${mode}_$$corner.tsv --corner $$corner || status=1; \
	done; done; exit $$status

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
	@$(HANDOFF_MAKE) check-handoff-sdc HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=ss_100C_1v60 HANDOFF_SDC_DIR=$(HANDOFF_FAULT_DIR) \
	  HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR) 2>/dev/null | tee /dev/stderr | grep -q '^handoff sdc .*: FAIL'
	@$(HANDOFF_MAKE) check-handoff-abstract HANDOFF_LEF=$(HANDOFF_FAULT_DIR)/manakin_rsp.lef 2>/dev/null \
	  | tee /dev/stderr | grep -q '^handoff abstract: FAIL'
	@$(HANDOFF_MAKE) check-handoff-pins HANDOFF_LEF=$(HANDOFF_FAULT_DIR)/manakin_rsp.lef 2>/dev/null \
	  | tee /dev/stderr | grep -q '^handoff pins: FAIL'
	@$(HANDOFF_MAKE) check-handoff-period HANDOFF_PERIOD=12.5 2>/dev/null \
	  | tee /dev/stderr | grep -q '^handoff period: FAIL'
	@echo "handoff faults: PASS, every part failed on its faulty input"

# Picture of the ECO's new cells on the start layout
$(ECO1_DIR)/layout/eco_cells.png: scripts/eco_image.py $(RELEASE10_LAYOUT_DIR)/final.def $(ECO1_DIR)/layout/final.def
	python3 scripts/eco_image.py $(RELEASE10_LAYOUT_DIR)/final.def $(ECO1_DIR)/layout/final.def $@
.PHONY: layout-eco1-cells-image
layout-eco1-cells-image: $(ECO1_DIR)/layout/eco_cells.png
