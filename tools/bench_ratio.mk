# Faults of release 1.3's bench change (poppy). Release 1.3's bench is the
# ECO 1 bench with tests/bench_ratio.patch (R13_BENCH, built in the Makefile),
# and sign-off runs it. These runs show what the patch changes: the ECO 1
# bench must fail the two runs at 10 ns, and the patched bench must fail them
# on two register files that move the APB handshake's edges.

BENCH_RATIO_DIR := build/bench_ratio
BENCH_RATIO_SOURCE := build/eco1/src/tb/manakin_rsp_tb.sv
BENCH_RATIO_BENCH := $(R13_BENCH)
BENCH_RATIO_FILES := build/r13/files_sky130.f

# The two runs of release 1.3's bench whose edges the patch places
BENCH_RATIO_RUNS = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in \
  json.load(open('build/r13/design.json'))['bench']['plusargs'] if r.split()[0] in ('+test=reset_clk', '+test=registers')))")

# One log a run and period, named after its tests, and one line each with the
# run time and the BENCH line. Arguments: bench, file list, log folder,
# periods, runs.
define bench_ratio_runs
	@mkdir -p $(3)
	@for period in $(4); do for run in $(5); do \
	  name=$$(echo $$run | tr ',' '\n' | sed -n 's/^+t[a-z]*=//p' | paste -sd_ -)_$${period}ns; \
	  start=$$(date +%s); \
	  $(SIM) sim --threads $(SIM_THREADS) $(SIM_CELLS) -f $(2) $(1) --top manakin_rsp_tb \
	    $$(echo $$run | tr ',' ' ') +period_ns=$$period 2>&1 | grep -v -e ' Reading ' -e ' Writing ' > $(3)/$$name.log; \
	  printf '%-40s %4d s  %s\n' "$(notdir $(3))/$$name" $$(( $$(date +%s) - start )) \
	    "$$(grep -E 'BENCH (PASS|FAIL)' $(3)/$$name.log | tail -1 | cut -c1-110)"; \
	done; done
endef

.PHONY: check-bench-ratio-faults
# Faults at 10 ns: the unpatched bench, and the patched bench on two copies of
# the register file. refusal_at_access registers the pslverr of a CONTROL
# write at the access edge, so a refused commit completes without it.
# commit_at_access takes the commit on the request state at the access edge,
# while pslverr still tells that of the setup edge.
BENCH_RATIO_FAULT_DIR := $(BENCH_RATIO_DIR)/faults
BENCH_RATIO_FAULT_PERIOD := 10
BENCH_RATIO_REGS := build/eco1/src/rtl/rsp_regs.sv
BENCH_RATIO_FAULTS := refusal_at_access commit_at_access

# commit_at_access differs only where the request closes between the setup and
# the access edge, and only the commit probes of the registers run place a
# commit there, so the reset_clk run is not asked to fail on it.
BENCH_RATIO_FAULT_RUNS_refusal_at_access = $(BENCH_RATIO_RUNS)
BENCH_RATIO_FAULT_RUNS_commit_at_access = $(filter +test=registers%,$(BENCH_RATIO_RUNS))

check-bench-ratio-faults: $(BENCH_RATIO_BENCH) $(BENCH_RATIO_FILES) build/r13/design.json
	@[ $(words $(BENCH_RATIO_RUNS)) -eq 2 ] || { echo "bench ratio: design.json lacks the reset_clk or registers run"; exit 1; }
	@rm -rf $(BENCH_RATIO_FAULT_DIR)
	@mkdir -p $(addprefix $(BENCH_RATIO_FAULT_DIR)/,unpatched $(BENCH_RATIO_FAULTS))

# Faulty copies and their file lists
	sed -e 's/apb_pslverr <= address_error | commit_refused;/apb_pslverr <= address_error;/' \
	  -e "s/^\( *\)apb_pready <= 1'b1;/&\n\1if (apb_psel \& apb_penable) apb_pslverr <= address_error | commit_refused;/" \
	  $(BENCH_RATIO_REGS) > $(BENCH_RATIO_FAULT_DIR)/refusal_at_access/rsp_regs.sv
	sed 's/apb_pwdata\[0\] & ~apb_pslverr;/apb_pwdata[0] \& ~commit_pending;/' \
	  $(BENCH_RATIO_REGS) > $(BENCH_RATIO_FAULT_DIR)/commit_at_access/rsp_regs.sv
	@for fault in $(BENCH_RATIO_FAULTS); do \
	  copy=$(BENCH_RATIO_FAULT_DIR)/$$fault/rsp_regs.sv; \
	  if cmp -s $$copy $(BENCH_RATIO_REGS); then echo "bench ratio faults: $$fault copy equals the register file"; exit 1; fi; \
	  sed "s#^$(BENCH_RATIO_REGS)\$$#$$copy#" $(BENCH_RATIO_FILES) > $(BENCH_RATIO_FAULT_DIR)/$$fault/files.f; \
	  grep -qx "$$copy" $(BENCH_RATIO_FAULT_DIR)/$$fault/files.f || { echo "bench ratio faults: $$fault list misses its copy"; exit 1; }; \
	done

	$(call bench_ratio_runs,$(BENCH_RATIO_SOURCE),$(BENCH_RATIO_FILES),$(BENCH_RATIO_FAULT_DIR)/unpatched,$(BENCH_RATIO_FAULT_PERIOD),$(BENCH_RATIO_RUNS))
	$(call bench_ratio_runs,$(BENCH_RATIO_BENCH),$(BENCH_RATIO_FAULT_DIR)/refusal_at_access/files.f,$(BENCH_RATIO_FAULT_DIR)/refusal_at_access,$(BENCH_RATIO_FAULT_PERIOD),$(BENCH_RATIO_FAULT_RUNS_refusal_at_access))
	$(call bench_ratio_runs,$(BENCH_RATIO_BENCH),$(BENCH_RATIO_FAULT_DIR)/commit_at_access/files.f,$(BENCH_RATIO_FAULT_DIR)/commit_at_access,$(BENCH_RATIO_FAULT_PERIOD),$(BENCH_RATIO_FAULT_RUNS_commit_at_access))

# Every run must end in BENCH FAIL. One that stopped before its BENCH line
# counts as missed.
	@expected=$$(( $(words $(BENCH_RATIO_RUNS)) $(foreach fault,$(BENCH_RATIO_FAULTS),+ $(words $(BENCH_RATIO_FAULT_RUNS_$(fault)))) )); \
	caught=$$(grep -l 'BENCH FAIL' $(BENCH_RATIO_FAULT_DIR)/*/*.log | wc -l); \
	if [ $$caught -eq $$expected ]; then echo "bench ratio faults: PASS, each of the $$expected runs failed"; \
	else echo "bench ratio faults: FAIL, $$caught of $$expected runs failed"; exit 1; fi
