# Netlist checks (poppy): reset from X, scan shift, IHP reference

CHECK_SIM := poppy sim
CHECK_THREADS ?= 4
CHECK_DIR := build/checks
PDK_ROOT ?= /opt/pdk

# Sources of the benches and cases: the project's, or a patched copy of them
# (an ECO). The benches take the case folder as a plusarg.
CHECK_SRC ?= .
CHECK_CASES = $(CHECK_SRC)/tests/cases
CHECK_FILES ?= $(CHECK_SRC)/rtl/files_sky130.f
CHECK_LANES1_FILES ?= $(BENCH_DIR)/lanes1/files.f

# Netlists under check. The names of the logs follow the file names, so a
# faulty copy logs beside the real one.
SKY130_NETLIST ?= build/manakin_rsp/layout/2_place.v
SCAN_CHAINS ?= build/manakin_rsp/layout/reports/2_place_chains.rpt
IHP_NETLIST ?= build/manakin_rsp_ihp/synth/manakin_rsp.v
SKY130_LOGS = $(CHECK_DIR)/$(basename $(notdir $(SKY130_NETLIST)))
IHP_LOGS = $(CHECK_DIR)/ihp_$(basename $(notdir $(IHP_NETLIST)))

# Cell and memory models
CHECK_SKY130_MODELS := -DFUNCTIONAL -DUNIT_DELAY= \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
CHECK_IHP_MODELS := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# A netlist runs from X with specify blocks off. CHECK_INIT (0, 1 or
# random:SEED) gives the flops of the frame runs a start state instead. The
# sky130 memory models print every access, which we drop.
CHECK_INIT ?=
CHECK_START = $(if $(CHECK_INIT),-initreg $(CHECK_INIT))
CHECK_SIM_SKY130 = $(CHECK_SIM) --threads $(CHECK_THREADS) -nospecify $(CHECK_SKY130_MODELS) $(SKY130_NETLIST)
CHECK_SIM_IHP = $(CHECK_SIM) --threads $(CHECK_THREADS) -nospecify $(CHECK_IHP_MODELS) $(IHP_NETLIST)
CHECK_QUIET := grep -v -e ' Reading ' -e ' Writing '

.PHONY: check-reset check-scan check-ihp-timing check-streams check-ihp-bench
check-reset: $(SKY130_NETLIST) $(CHECK_SRC)/tests/reset_tb.sv
	@mkdir -p $(SKY130_LOGS)
	$(CHECK_SIM_SKY130) $(CHECK_SRC)/tests/reset_tb.sv --top reset_tb 2>&1 | $(CHECK_QUIET) > $(SKY130_LOGS)/reset.log
	@python3 scripts/check_reset.py $(SKY130_LOGS)/reset.log

SCAN_CYCLES ?= 2400
check-scan: $(SKY130_NETLIST) $(SCAN_CHAINS) $(CHECK_SRC)/tests/scan_shift_tb.sv
	@mkdir -p $(SKY130_LOGS)
	$(CHECK_SIM_SKY130) $(CHECK_SRC)/tests/scan_shift_tb.sv --top scan_shift_tb +cycles=$(SCAN_CYCLES) 2>&1 \
	  | $(CHECK_QUIET) > $(SKY130_LOGS)/scan_shift.log
	@python3 scripts/check_scan_shift.py $(SCAN_CHAINS) $(SKY130_LOGS)/scan_shift.log

# IHP timing after synthesis, in OpenSTA, with the reset tree ideal
IHP_SDC ?= constraints/manakin_rsp_ihp_func.sdc
IHP_PRELAYOUT_SDC ?= constraints/manakin_rsp_ihp_prelayout.sdc
STA := sta -no_init -no_splash -exit
check-ihp-timing: $(IHP_NETLIST) $(IHP_SDC) $(IHP_PRELAYOUT_SDC) scripts/ihp_timing.tcl
	@mkdir -p $(IHP_LOGS)
	@set -o pipefail; PDK_ROOT=$(PDK_ROOT) IHP_NETLIST=$(IHP_NETLIST) IHP_SDC=$(IHP_SDC) \
	  IHP_PRELAYOUT_SDC=$(IHP_PRELAYOUT_SDC) IHP_TIMING_REPORT=$(IHP_LOGS)/timing.rpt $(STA) scripts/ihp_timing.tcl 2>&1 \
	  | tee $(IHP_LOGS)/timing.log | grep '^ihp timing:'

# Stream comparison: every case that has an expected output, traced on the IHP
# reference and on the sky130 netlist, under three seeds of output
# back-pressure and once with the output always ready. The simulations run
# STREAM_JOBS at a time on one thread each.
STREAM_CASES ?= $(patsubst $(CHECK_CASES)/%.out.hex,%,$(wildcard $(CHECK_CASES)/*.out.hex))
STREAM_SEEDS ?= 7 8 9
# The dense pairing frame's 903 records cannot leave within the truncation
# deadline at 5% ready (seed 9), so that frame is truncated there, as the
# specification requires, and no longer equals its expected output. Its third
# seed is 10, which gives 40% ready with another pattern than seed 7.
STREAM_SEEDS_pairing_dense ?= 7 8 10
STREAM_RUNS = $(foreach case,$(STREAM_CASES),\
  $(addprefix $(case)_seed,$(or $(STREAM_SEEDS_$(case)),$(STREAM_SEEDS))) $(case)_ready)
STREAM_JOBS ?= 8
IHP_STREAMS = $(IHP_LOGS)/streams
SKY130_STREAMS = $(SKY130_LOGS)/streams

# A run name is the case, then seedN or ready
stream_kind = $(lastword $(subst _, ,$*))
stream_args = +cases=$(CHECK_CASES) +case=$(patsubst %_$(stream_kind),%,$*) \
  $(if $(filter ready,$(stream_kind)),+ready_percent=100,+seed=$(patsubst seed%,%,$(stream_kind)))

$(IHP_STREAMS)/%.log:
	@start=$$(date +%s); \
	$(CHECK_SIM_IHP) $(CHECK_START) $(CHECK_SRC)/tests/trace_tb.sv --top trace_tb $(stream_args) > $@ 2>&1; \
	echo "RUN SECONDS $$(( $$(date +%s) - start ))" >> $@

$(SKY130_STREAMS)/%.log:
	@start=$$(date +%s); \
	$(CHECK_SIM_SKY130) $(CHECK_START) $(CHECK_SRC)/tests/trace_tb.sv --top trace_tb $(stream_args) 2>&1 | $(CHECK_QUIET) > $@; \
	echo "RUN SECONDS $$(( $$(date +%s) - start ))" >> $@

check-streams: $(SKY130_NETLIST) $(IHP_NETLIST) $(CHECK_SRC)/tests/trace_tb.sv
	@rm -rf $(IHP_STREAMS) $(SKY130_STREAMS)
	@mkdir -p $(IHP_STREAMS) $(SKY130_STREAMS)
	@date +%s > $(SKY130_STREAMS)/start
	@$(CHECK_MAKE) -j $(STREAM_JOBS) CHECK_THREADS=1 \
	  $(foreach run,$(STREAM_RUNS),$(IHP_STREAMS)/$(run).log $(SKY130_STREAMS)/$(run).log)
	@python3 scripts/compare_streams.py $(IHP_STREAMS) $(SKY130_STREAMS) $(STREAM_RUNS) --cases $(CHECK_CASES) \
	  --summary $(SKY130_STREAMS)/summary.txt --seconds $$(( $$(date +%s) - $$(cat $(SKY130_STREAMS)/start) ))

# The top-level testbench on the IHP netlist, every run of design.json, each
# with the first clock's period last as sign-off adds it
CHECK_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('$(CHECK_SRC)/design.json'))['bench']['plusargs']))")
check-ihp-bench: $(IHP_NETLIST) $(CHECK_SRC)/tb/manakin_rsp_tb.sv
	@mkdir -p $(IHP_LOGS)/bench
	@rm -f $(IHP_LOGS)/bench/*.log
	@for run in $(CHECK_BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | sed 's/,cases=[^,]*//'); start=$$(date +%s); \
	  $(CHECK_SIM_IHP) $(CHECK_START) $(CHECK_SRC)/tb/manakin_rsp_tb.sv --top manakin_rsp_tb \
	    $$(echo $$run | tr ',' ' ') +period_ns=12.5 > $(IHP_LOGS)/bench/$$name.log 2>&1; \
	  echo "RUN SECONDS $$(( $$(date +%s) - start ))" >> $(IHP_LOGS)/bench/$$name.log; \
	done
	@python3 scripts/bench_verdict.py $(IHP_LOGS)/bench

# The drained frame reports and their cycle counts are checked in the
# truncation run, which the bench runs
check-report-merge:
	$(MAKE) bench BENCH_RUNS=+test=truncation

check-drained-perf: $(CHECK_SRC)/tb/manakin_rsp_tb.sv $(CHECK_FILES)
	@mkdir -p $(CHECK_DIR)/rtl
	$(SIM) sim --threads $(CHECK_THREADS) $(SIM_CELLS) -f $(CHECK_FILES) $(CHECK_SRC)/tb/manakin_rsp_tb.sv --top manakin_rsp_tb \
	  +test=truncation +cases=$(CHECK_CASES) +period_ns=12.5 2>&1 | $(CHECK_QUIET) > $(CHECK_DIR)/rtl/drained_perf.log
	@grep -E 'BENCH (PASS|FAIL)' $(CHECK_DIR)/rtl/drained_perf.log | tail -1 | sed 's/^/drained perf: /'
	@grep -q 'BENCH PASS' $(CHECK_DIR)/rtl/drained_perf.log

# The dense pairing frame at both lane counts, outside the bench's runs
check-dense-pairing: $(CHECK_SRC)/tb/manakin_rsp_tb.sv $(CHECK_FILES) $(CHECK_LANES1_FILES)
	@mkdir -p $(CHECK_DIR)/rtl
	@for lanes in 2 1; do \
	  files=$$([ $$lanes = 2 ] && echo $(CHECK_FILES) || echo $(CHECK_LANES1_FILES)); \
	  $(SIM) sim --threads $(CHECK_THREADS) $(SIM_CELLS) -f $$files $(CHECK_SRC)/tb/manakin_rsp_tb.sv --top manakin_rsp_tb \
	    +test=overflow +dense_pairing +cases=$(CHECK_CASES) +period_ns=12.5 2>&1 | $(CHECK_QUIET) > $(CHECK_DIR)/rtl/dense_pairing_lanes$$lanes.log; \
	  grep -E 'BENCH (PASS|FAIL)' $(CHECK_DIR)/rtl/dense_pairing_lanes$$lanes.log | tail -1 | sed "s/^/dense pairing, LANES = $$lanes: /"; \
	done
	@grep -q 'BENCH PASS' $(CHECK_DIR)/rtl/dense_pairing_lanes2.log && grep -q 'BENCH PASS' $(CHECK_DIR)/rtl/dense_pairing_lanes1.log

.PHONY: checks checks-faults check-report-merge check-drained-perf check-dense-pairing
checks: check-reset check-scan check-ihp-timing check-streams check-ihp-bench check-drained-perf check-dense-pairing

# Every check once on a faulty copy of its input, where it must give its
# own failing verdict. The reset check must also name the output whose flop
# lost its reset, since it fails on scan_out today. The testbench run on the
# faulty IHP netlist starts from a random state, because from X the unknown
# m_axis_tvalid slows it to over ten minutes. The stream check runs
# frame_targets alone and logs under the fault folder, so that the IHP traces
# of the real run are kept.
FAULT_DIR := $(CHECK_DIR)/faults
FAULT_FLOP := u_output.m_axis_tvalid$$_DFFE_PN0P_
FAULT_DATA_FLOP := u_output.m_axis_tdata[0]$$_DFF_P_
CHECK_MAKE = $(MAKE) -s -f $(firstword $(MAKEFILE_LIST))
checks-faults: $(SKY130_NETLIST) $(IHP_NETLIST) $(IHP_SDC)
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/netlist_fault.py $(SKY130_NETLIST) $(FAULT_DIR)/tvalid_no_reset.v '$(FAULT_FLOP)' RESET_B "1'b1"
	@python3 scripts/netlist_fault.py $(SKY130_NETLIST) $(FAULT_DIR)/scan_cut.v '$(FAULT_FLOP)' SCD
	@python3 scripts/netlist_fault.py $(SKY130_NETLIST) $(FAULT_DIR)/tdata_stuck.v '$(FAULT_DATA_FLOP)' D "1'b0"
	@python3 scripts/netlist_fault.py $(IHP_NETLIST) $(FAULT_DIR)/ihp_tvalid_no_reset.v '$(FAULT_FLOP)' RESET_B "1'b1"
	@sed 's/-name clk -period 12.5/-name clk -period 8.0/' $(IHP_SDC) > $(FAULT_DIR)/ihp_clk_8ns.sdc
	@: > $(FAULT_DIR)/ihp_reset_not_ideal.sdc
	@$(CHECK_MAKE) check-reset SKY130_NETLIST=$(FAULT_DIR)/tvalid_no_reset.v 2>/dev/null \
	  | tee /dev/stderr | grep -q '^reset: FAIL.*m_axis_tvalid '
	@$(CHECK_MAKE) check-scan SKY130_NETLIST=$(FAULT_DIR)/scan_cut.v 2>/dev/null \
	  | tee /dev/stderr | grep -q '^scan shift: FAIL'
	@$(CHECK_MAKE) check-ihp-timing IHP_SDC=$(FAULT_DIR)/ihp_clk_8ns.sdc 2>/dev/null \
	  | tee /dev/stderr | grep -q '^ihp timing: FAIL'
	@$(CHECK_MAKE) check-ihp-timing IHP_PRELAYOUT_SDC=$(FAULT_DIR)/ihp_reset_not_ideal.sdc 2>/dev/null \
	  | tee /dev/stderr | grep -q '^ihp timing: FAIL.*recovery'
	@$(CHECK_MAKE) check-streams SKY130_NETLIST=$(FAULT_DIR)/tdata_stuck.v STREAM_CASES=frame_targets \
	  CHECK_DIR=$(FAULT_DIR) 2>/dev/null | tee /dev/stderr | grep -q '^streams: FAIL'
	@$(CHECK_MAKE) check-ihp-bench IHP_NETLIST=$(FAULT_DIR)/ihp_tvalid_no_reset.v CHECK_BENCH_RUNS=+test=reset_clk \
	  CHECK_INIT=random:1 2>/dev/null \
	  | tee /dev/stderr | grep -q '^bench: FAIL'
	@echo "faults: PASS, every check failed on its faulty input"

# ECO 1 against release 1.0 on the RTL: the cases that both releases share
# keep their expected output and reports when the changed model writes them
# again, and the two RTLs give equal output streams on them, cycle for cycle.
# Both run the new cases, which write both floors equal, so that the bus
# traffic and its timing are the same; release 1.0 answers the write of 0x030
# with pslverr and no effect. RELEASE_SRC is the release under comparison,
# and a faulty copy can stand in for it.
RELEASE_SRC ?= $(ECO1_SRC)
RELEASE_DIR ?= $(CHECK_DIR)/release
RELEASE_CASES := $(patsubst tests/cases/%.out.hex,%,$(wildcard tests/cases/*.out.hex))
RELEASE_RUNS = $(foreach case,$(RELEASE_CASES),\
  $(addprefix $(case)_seed,$(or $(STREAM_SEEDS_$(case)),$(STREAM_SEEDS))) $(case)_ready)
release_kind = $(lastword $(subst _, ,$*))
release_args = +case=$(patsubst %_$(release_kind),%,$*) \
  $(if $(filter ready,$(release_kind)),+ready_percent=100,+seed=$(patsubst seed%,%,$(release_kind)))

$(RELEASE_DIR)/rtl_1.0/%.log:
	@start=$$(date +%s); \
	$(SIM) sim --threads 1 $(SIM_CELLS) -f rtl/files_sky130.f $(RELEASE_SRC)/tests/trace_tb.sv --top trace_tb \
	  +cases=$(RELEASE_SRC)/tests/cases $(release_args) 2>&1 | $(CHECK_QUIET) > $@; \
	echo "RUN SECONDS $$(( $$(date +%s) - start ))" >> $@

$(RELEASE_DIR)/rtl_new/%.log:
	@start=$$(date +%s); \
	$(SIM) sim --threads 1 $(SIM_CELLS) -f $(RELEASE_SRC)/rtl/files_sky130.f $(RELEASE_SRC)/tests/trace_tb.sv --top trace_tb \
	  +cases=$(RELEASE_SRC)/tests/cases $(release_args) 2>&1 | $(CHECK_QUIET) > $@; \
	echo "RUN SECONDS $$(( $$(date +%s) - start ))" >> $@

.PHONY: check-release-rtl
check-release-rtl: $(RELEASE_SRC)/rtl/files_sky130.f
	@rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)/rtl_1.0 $(RELEASE_DIR)/rtl_new
	@status=0; for case in $(RELEASE_CASES); do for kind in out regs; do \
	  if [ -e tests/cases/$$case.$$kind.hex ] && ! cmp -s tests/cases/$$case.$$kind.hex $(RELEASE_SRC)/tests/cases/$$case.$$kind.hex; then \
	    echo "  $$case.$$kind.hex differs from release 1.0's"; status=1; fi; done; done; \
	if [ $$status -ne 0 ]; then echo "release: FAIL, expected outputs or reports of a shared case changed"; exit 1; fi
	@date +%s > $(RELEASE_DIR)/start
	@$(CHECK_MAKE) -j $(STREAM_JOBS) $(foreach run,$(RELEASE_RUNS),$(RELEASE_DIR)/rtl_1.0/$(run).log $(RELEASE_DIR)/rtl_new/$(run).log)
	@set -o pipefail; python3 scripts/compare_streams.py $(RELEASE_DIR)/rtl_1.0 $(RELEASE_DIR)/rtl_new $(RELEASE_RUNS) \
	  --cases tests/cases --summary $(RELEASE_DIR)/summary.txt \
	  --seconds $$(( $$(date +%s) - $$(cat $(RELEASE_DIR)/start) )) | sed 's/^streams:/release:/'

# The release comparison once on a copy whose coarse floor reads 0xFFFFF, and once
# on a copy with one expected beat changed; both must fail.
RELEASE_FAULT_DIR := $(CHECK_DIR)/release_faults
.PHONY: check-release-rtl-faults
check-release-rtl-faults: $(ECO1_SRC)/stamp
	@rm -rf $(RELEASE_FAULT_DIR) && mkdir -p $(RELEASE_FAULT_DIR)
	@for fault in floor expected; do \
	  cp -r $(ECO1_SRC) $(RELEASE_FAULT_DIR)/$$fault; \
	  sed -i 's#$(ECO1_SRC)/#$(RELEASE_FAULT_DIR)/'$$fault'/#' $(RELEASE_FAULT_DIR)/$$fault/rtl/files_sky130.f; \
	done
	@sed -i 's/floor_active <= fine ? floor_fine : floor;/floor_active <= fine ? floor_fine : 20'"'"'hfffff;/' \
	  $(RELEASE_FAULT_DIR)/floor/rtl/rsp_cfar.sv
	@grep -q "fine ? floor_fine : 20'hfffff" $(RELEASE_FAULT_DIR)/floor/rtl/rsp_cfar.sv
	@sed -i '2s/^./f/' $(RELEASE_FAULT_DIR)/expected/tests/cases/frame_targets.out.hex
	@$(CHECK_MAKE) check-release-rtl RELEASE_SRC=$(RELEASE_FAULT_DIR)/floor RELEASE_CASES=frame_targets STREAM_SEEDS=7 \
	  RELEASE_DIR=$(RELEASE_FAULT_DIR)/floor_runs 2>/dev/null | tee /dev/stderr | grep -q '^release: FAIL'
	@$(CHECK_MAKE) check-release-rtl RELEASE_SRC=$(RELEASE_FAULT_DIR)/expected RELEASE_CASES=frame_targets STREAM_SEEDS=7 \
	  RELEASE_DIR=$(RELEASE_FAULT_DIR)/expected_runs 2>/dev/null | tee /dev/stderr | grep -q '^release: FAIL'
	@echo "release faults: PASS, the comparison failed on both faulty copies"
