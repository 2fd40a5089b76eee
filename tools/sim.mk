# Simulation rules (poppy)

SIM := poppy
SIM_THREADS ?= 2
PDK_ROOT ?= /opt/pdk

# Kit cell and memory models that the RTL's kit layer instantiates
SIM_CELLS := \
  -DFUNCTIONAL -DUNIT_DELAY= \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# The bench's runs, as design.json lists them
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_DIR := build/bench

# One log a run; the memory models print every access, which we drop
define bench_run
	@mkdir -p $(BENCH_DIR)/$(1)
	@for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+'); \
	  $(SIM) sim --threads $(SIM_THREADS) $(SIM_CELLS) -f $(2) tb/manakin_rsp_tb.sv --top manakin_rsp_tb \
	    $$(echo $$run | tr ',' ' ') +period_ns=12.5 2>&1 | grep -v -e ' Reading ' -e ' Writing ' > $(BENCH_DIR)/$(1)/$$name.log; \
	  printf '%-32s %s\n' "$$name" "$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/$(1)/$$name.log | tail -1 | cut -c1-120)"; \
	done
	@! grep -L 'BENCH PASS' $(BENCH_DIR)/$(1)/*.log | grep -q .
endef

# LANES = 1 takes a copy of the top with the other default, because neither
# simulator sets a parameter below the bench's top.
$(BENCH_DIR)/lanes1/rtl/manakin_rsp.sv: rtl/manakin_rsp.sv
	@mkdir -p $(@D)
	sed -E 's/(parameter +int +LANES *= *)2/\11/' $< > $@
	grep -q 'LANES *= *1' $@

$(BENCH_DIR)/lanes1/files.f: rtl/files_sky130.f $(BENCH_DIR)/lanes1/rtl/manakin_rsp.sv
	sed 's#^rtl/manakin_rsp.sv#$(BENCH_DIR)/lanes1/rtl/manakin_rsp.sv#' $< > $@

.PHONY: bench bench-lanes1
bench:
	$(call bench_run,lanes2,rtl/files_sky130.f)

bench-lanes1: $(BENCH_DIR)/lanes1/files.f
	$(call bench_run,lanes1,$(BENCH_DIR)/lanes1/files.f)

# Memory wrappers: the unit bench on both sky130 kit folders, free and gated
# macro clocks, with the ports driven directly and from flops, three seeds
# each. Every folder but the free one also has its macro clock edges counted
# against the port enables. A faulty copy of the gated folder can stand in.
SRAM_BENCH_DIR ?= build/sram_wrappers
SRAM_KITS ?= rtl/kit/sky130 rtl/kit/sky130_gated
SRAM_SEEDS ?= 1 2 3
SRAM_DRIVES ?= direct flops
.PHONY: check-sram-wrappers check-sram-wrappers-faults
check-sram-wrappers: tests/sram_wrapper_tb.sv
	@mkdir -p $(SRAM_BENCH_DIR)
	@status=0; for kit in $(SRAM_KITS); do for drive in $(SRAM_DRIVES); do for seed in $(SRAM_SEEDS); do \
	  edges=$$([ "$$kit" = rtl/kit/sky130 ] || echo +gated_clocks); \
	  log=$(SRAM_BENCH_DIR)/$$(basename $$kit)_$${drive}_seed$$seed.log; \
	  $(SIM) sim --threads 1 $(SIM_CELLS) rtl/kit/sky130/rsp_clock_gate.sv $$kit/rsp_sram_512x32.sv $$kit/rsp_sram_256x32.sv \
	    tests/sram_wrapper_tb.sv --top sram_wrapper_tb --seed $$seed +seed=$$seed +drive=$$drive $$edges 2>&1 \
	    | grep -v -e ' Reading ' -e ' Writing ' > $$log; \
	  if grep -q 'SRAM BENCH PASS' $$log; then echo "sram wrappers: $$kit $$drive seed $$seed PASS"; \
	  else echo "sram wrappers: $$kit $$drive seed $$seed FAIL"; status=1; fi; \
	done; done; done; exit $$status

# The bench once on each faulty copy of the gated wrappers, where it must
# fail: the read gate enabled by the write enable, the read gate always
# enabled (only the edge count sees it), and the read data register loaded on
# every cycle
SRAM_FAULT_DIR := $(SRAM_BENCH_DIR)/faults
SRAM_FAULTS := read_enable read_always load_always
check-sram-wrappers-faults: tests/sram_wrapper_tb.sv
	@rm -rf $(SRAM_FAULT_DIR)
	@mkdir -p $(addprefix $(SRAM_FAULT_DIR)/,$(SRAM_FAULTS))
	@for size in 512x32 256x32; do \
	  gated=rtl/kit/sky130_gated/rsp_sram_$$size.sv; \
	  sed 's/\.enable      (rd_en)/.enable      (wr_en)/' $$gated > $(SRAM_FAULT_DIR)/read_enable/rsp_sram_$$size.sv; \
	  sed 's/\.enable      (rd_en)/.enable      (1'"'"'b1)/' $$gated > $(SRAM_FAULT_DIR)/read_always/rsp_sram_$$size.sv; \
	  sed 's/if (read_pending) begin/if (1'"'"'b1) begin/' $$gated > $(SRAM_FAULT_DIR)/load_always/rsp_sram_$$size.sv; \
	done
	@status=0; for fault in $(SRAM_FAULTS); do \
	  if cmp -s $(SRAM_FAULT_DIR)/$$fault/rsp_sram_512x32.sv rtl/kit/sky130_gated/rsp_sram_512x32.sv; then \
	    echo "sram wrapper faults: $$fault copy equals the wrapper"; status=1; continue; fi; \
	  if $(MAKE) -s check-sram-wrappers SRAM_KITS=$(SRAM_FAULT_DIR)/$$fault SRAM_SEEDS=1 SRAM_DRIVES=direct \
	    SRAM_BENCH_DIR=$(SRAM_FAULT_DIR)/$$fault 2>/dev/null | tee /dev/stderr | grep -q 'FAIL'; then :; \
	  else echo "sram wrapper faults: $$fault was not caught"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "sram wrapper faults: PASS, the bench failed on each faulty copy"; else exit 1; fi
