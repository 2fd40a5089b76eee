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
