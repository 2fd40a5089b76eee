# Equivalence rules (eqcheck); needs tools/synth.mk for the kit settings

EQUIV := eqcheck
EQUIV_WALL_S := 3600

# Checks: name, netlist, scan (1 if the netlist holds stitched scan chains),
# synthesis folder of the RTL (its file list, hints and source hashes)
EQUIV_CHECKS := synth place final eco1_synth eco1_final r12_synth r12_final r13_synth r13_final
synth_EQUIV := build/manakin_rsp/synth/manakin_rsp.v 0 manakin_rsp rtl/files_sky130.f
place_EQUIV := build/manakin_rsp/layout/2_place.v 1 manakin_rsp rtl/files_sky130.f
final_EQUIV := build/manakin_rsp/layout/final.v 1 manakin_rsp rtl/files_sky130.f
eco1_synth_EQUIV := build/eco1/synth/manakin_rsp.v 0 eco1 $(ECO1_SRC)/rtl/files_sky130.f
eco1_final_EQUIV := build/eco1/layout/final.v 1 eco1 $(ECO1_SRC)/rtl/files_sky130.f
r12_synth_EQUIV := build/r12/synth/manakin_rsp.v 0 r12 build/r12/files_sky130.f
r12_final_EQUIV := build/r12/layout/final.v 1 r12 build/r12/files_sky130.f
r13_synth_EQUIV := build/r13/synth/manakin_rsp.v 0 r13 build/r13/files_sky130.f
r13_final_EQUIV := build/r13/layout/final.v 1 r13 build/r13/files_sky130.f

# Claims. Registers are free by default. The routed netlists keep every
# register of the RTL by name, so they are compared register by register,
# which decides them; their clock gate copies are taken to power up like
# the gate they copy.
EQUIV_CLAIM := mode: replace
final_EQUIV_CLAIM := registers: paired\ncloned_gates: allow
eco1_final_EQUIV_CLAIM := $(final_EQUIV_CLAIM)
r12_final_EQUIV_CLAIM := $(final_EQUIV_CLAIM)
r13_final_EQUIV_CLAIM := $(final_EQUIV_CLAIM)

EQUIV_LIBS := $(filter %.lib,$(SKY130_LIBS))
equiv_comma := ,
equiv_space := $(subst ,, )
EQUIV_LIB_LIST := $(subst $(equiv_space),$(equiv_comma) ,$(strip $(patsubst %,'%',$(EQUIV_LIBS))))

# One check: $(1) name, $(2) netlist, $(3) scan, $(4) synthesis folder, $(5) file list.
# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder behind build/ with its inputs copied one level down.
define equiv_check
$(1)_EQUIV_REF_WORDS := --top manakin_rsp -G LANES=2 -f $(5) \
  $$(foreach file,$(EQUIV_LIBS),--lib $$(file)) $(if $(filter 1,$(3)),--remove-port scan_out)

build/manakin_rsp/equiv/$(1)/inputs.sha256: synth-inputs $(2) build/$(4)/synth/manakin_rsp.v
	@mkdir -p $$(@D)
	@{ echo '$(SYNTH) $$($(1)_EQUIV_REF_WORDS) $(EQUIV) $(EQUIV_WALL_S)'; $(EQUIV) --version; \
	   echo '$(or $($(1)_EQUIV_CLAIM),$(EQUIV_CLAIM))'; sha256sum tools/equiv.mk tools/strip_outputs.py $(2) $(5) $$(call synth_sources,$(5)); } \
	  | sha256sum > $$@.$$$$$$$$; \
	  if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi

build/manakin_rsp/equiv/$(1)/pass: build/manakin_rsp/equiv/$(1)/inputs.sha256
	rm -rf $$(@D)/in $$(@D)/pass
	mkdir -p $$(@D)/in
	$(SYNTH) ref $$($(1)_EQUIV_REF_WORDS) -o $$(@D)/in/ref.v --findings $$(@D)/in/ref.findings > $$(@D)/ref.log 2>&1 \
	  || { tail -20 $$(@D)/ref.log; exit 1; }
	@sha256sum --check --quiet build/$(4)/synth/sources.sha256 \
	  || { echo "equivalence: the RTL differs from the synthesized one; make again"; exit 1; }
	@grep -v -E '^(wire|module|box|file|memory) ' $$(@D)/in/ref.findings || true
	$(if $(filter 1,$(3)),python3 tools/strip_outputs.py --top manakin_rsp --port scan_out $(2) $$(@D)/in/net.v,cp $(2) $$(@D)/in/net.v)
	cp -r build/$(4)/synth/stages $$(@D)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'manakin_rsp'"; \
	  echo "verilog_design2_top: 'manakin_rsp'"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  printf '%b\n' '$(or $($(1)_EQUIV_CLAIM),$(EQUIV_CLAIM))'; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  $(if $(filter 1,$(3)),echo "constants: {scan_en: 0}";) \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$(@D)/job.yaml
	cd $$(realpath $$(@D)) && $(EQUIV) --config job.yaml > verdict.txt 2>&1; \
	  status=$$$$?; grep -h 'Verdict' verdict.txt; \
	  if [ $$$$status -ne 0 ]; then tail -20 verdict.txt; echo "equivalence: exit $$$$status"; exit 1; fi
	touch $$@
endef
$(foreach check,$(EQUIV_CHECKS),$(eval $(call equiv_check,$(check),$(word 1,$($(check)_EQUIV)),$(word 2,$($(check)_EQUIV)),$(word 3,$($(check)_EQUIV)),$(word 4,$($(check)_EQUIV)))))

.PHONY: equiv equiv-place equiv-final equiv-eco1 equiv-eco1-final equiv-r12 equiv-r12-final equiv-r13 equiv-r13-final equiv-final-faults
equiv: build/manakin_rsp/equiv/synth/pass
equiv-place: build/manakin_rsp/equiv/place/pass
equiv-final: build/manakin_rsp/equiv/final/pass
equiv-eco1: build/manakin_rsp/equiv/eco1_synth/pass
equiv-eco1-final: build/manakin_rsp/equiv/eco1_final/pass
equiv-r12: build/manakin_rsp/equiv/r12_synth/pass
equiv-r12-final: build/manakin_rsp/equiv/r12_final/pass
equiv-r13: build/manakin_rsp/equiv/r13_synth/pass
equiv-r13-final: build/manakin_rsp/equiv/r13_final/pass

# The routed claim must not pass a netlist with one gate changed (the first
# two-input AND of the ECO layout becomes an OR), and the checker must name
# that gate. It answers with no verdict (exit 2) rather than a difference,
# because the changed cones leave clock gate copies without a partner, but
# its diagnosis lists the points that differ and the changed gate.
EQUIV_FAULT_DIR := build/manakin_rsp/equiv/faults
equiv-final-faults: build/manakin_rsp/equiv/eco1_final/pass
	rm -rf $(EQUIV_FAULT_DIR)
	mkdir -p $(EQUIV_FAULT_DIR)
	cp -r build/manakin_rsp/equiv/eco1_final/in build/manakin_rsp/equiv/eco1_final/job.yaml $(EQUIV_FAULT_DIR)/
	sed -i '0,/sky130_fd_sc_hd__and2_1 /s//sky130_fd_sc_hd__or2_1 /' $(EQUIV_FAULT_DIR)/in/net.v
	! cmp -s $(EQUIV_FAULT_DIR)/in/net.v build/manakin_rsp/equiv/eco1_final/in/net.v
	cd $$(realpath $(EQUIV_FAULT_DIR)) && $(EQUIV) --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep -h 'Verdict' verdict.txt; \
	  grep -h "diagnosis: suspect" eqcheck.log; \
	  if [ $$status -ne 0 ] && grep -q 'diagnosis: suspect: .*(sky130_fd_sc_hd__or2_1)' eqcheck.log; \
	  then echo "equivalence faults: PASS, exit $$status with the changed gate named"; \
	  else echo "equivalence faults: FAIL, exit $$status"; exit 1; fi
