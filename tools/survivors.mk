# Surviving mutants against the RTL (gatesyn, eqcheck); needs tools/synth.mk and tools/equiv.mk

SURVIVOR_DIR := build/survivors
SURVIVOR_WALL_S := 900
SURVIVOR_REF_WORDS := --top manakin_rsp -G LANES=2 $(foreach file,$(EQUIV_LIBS),--lib $(file))

# Claims
# test_mode and scan_en are held at 0 in every check, as in operation. A
# reset-only difference is compared from both resets held for two edges, the
# release time of the reset synchronizers. The checker refuses to hold a reset
# input released after that, so a later reset stays a free input.
SURVIVOR_STRICT := mode: strict
SURVIVOR_RESET := mode: reset\nreset: {rst_n: 0, presetn: 0}\nreset_cycles: 2\nunset_registers: coupled
SURVIVOR_SYNTHESIS := mode: replace

SURVIVORS := 13
SURVIVORS_OPEN := 17 24 29
SURVIVORS_VISIBLE := visible_id

13_SURVIVOR := $(SURVIVOR_STRICT)
17_SURVIVOR := $(SURVIVOR_RESET)
24_SURVIVOR := $(SURVIVOR_RESET)
29_SURVIVOR := $(SURVIVOR_RESET)
visible_id_SURVIVOR := $(SURVIVOR_RESET)

# Original reference
$(SURVIVOR_DIR)/golden/ref.v: rtl/files_sky130.f $(call synth_sources,rtl/files_sky130.f)
	@mkdir -p $(@D)
	$(SYNTH) ref $(SURVIVOR_REF_WORDS) -f rtl/files_sky130.f -o $@ --findings $(@D)/ref.findings > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

# One job: $(1) folder, $(2) golden in in/, $(3) name, $(4) claim lines.
# The checker refuses paths through a link, so it runs in the real folder.
define survivor_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(2).v', 'in/$(2).v.boxes']"; \
	  echo "  - ['in/net.v', 'in/$(2).v.boxes']"; \
	  echo "verilog_design1_top: 'manakin_rsp'"; \
	  echo "verilog_design2_top: 'manakin_rsp'"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {test_mode: 0, scan_en: 0}"; \
	  printf '%b\n' '$(4)'; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(SURVIVOR_WALL_S)"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "report_json: $(3).json"; \
	  echo "log_file: $(3).log"; } > $(1)/$(3).yaml
	cd "$$$$(realpath $(1))" && { start=$$$$(date +%s); $(EQUIV) --config $(3).yaml > $(3).txt 2>&1; echo $$$$? > $(3).status; \
	  echo $$$$(( $$$$(date +%s) - start )) > $(3).seconds; }
endef

# One mutant: $(1) name.
# The checker takes only a netlist as the candidate, so the mutated RTL is
# synthesized. The synthesis check ties that netlist to the mutated RTL and
# the claim ties it to the original RTL.
define survivor
$(SURVIVOR_DIR)/$(1)/files.f: tests/mutants/$(1).patch $(call synth_sources,rtl/files_sky130.f)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r rtl $$(@D)/rtl
	patch -s -p1 -d $$(@D) < $$<
	sed 's#^rtl/#$$(@D)/rtl/#' rtl/files_sky130.f > $$@

$(SURVIVOR_DIR)/$(1)/verdict.txt: $(SURVIVOR_DIR)/$(1)/files.f $(SURVIVOR_DIR)/golden/ref.v tools/survivors.mk tools/synth.tcl
	rm -rf $$(@D)/in $$(@D)/synth $$(@D)/synthesis.* $$(@D)/claim.*
	mkdir -p $$(@D)/in $$(@D)/synth
	$(SYNTH) ref $(SURVIVOR_REF_WORDS) -f $$< -o $$(@D)/in/mutant.v --findings $$(@D)/in/mutant.findings > $$(@D)/ref.log 2>&1 \
	  || { tail -20 $$(@D)/ref.log; exit 1; }
	cp $(SURVIVOR_DIR)/golden/ref.v $$(@D)/in/golden.v
	cp $(SURVIVOR_DIR)/golden/ref.v.boxes $$(@D)/in/golden.v.boxes
	$(SYNTH) tools/synth.tcl $$(subst files rtl/files_sky130.f,files $$<,$$(subst output build/manakin_rsp/synth/,output $$(@D)/synth/,$$(manakin_rsp_SYNTH_WORDS))) > $$(@D)/synth/synth.log 2>&1 || { tail -20 $$(@D)/synth/synth.log; exit 1; }
	cp $$(@D)/synth/manakin_rsp.v $$(@D)/in/net.v
	cp -r $$(@D)/synth/stages $$(@D)/in/stages
	$(call survivor_job,$$(@D),mutant,synthesis,$(SURVIVOR_SYNTHESIS))
	$(call survivor_job,$$(@D),golden,claim,$$($(1)_SURVIVOR))
	@cd $$(@D) && synthesis=$$$$(cat synthesis.status); claim=$$$$(cat claim.status); \
	  if [ $$$$synthesis -ne 0 ]; then verdict="synthesis check exit $$$$synthesis"; \
	  elif [ $$$$claim -eq 0 ]; then verdict="proved equal"; \
	  elif [ $$$$claim -eq 1 ]; then verdict="differs"; \
	  else verdict="not proved, exit $$$$claim"; fi; \
	  printf 'mutant %-13s %-22s %5s s  %s\n' '$(1)' "$$$$verdict" "$$$$(cat claim.seconds)" \
	    "$$$$(grep -h -o 'Verdict: .*' claim.txt | head -1)" > verdict.txt
endef
$(foreach mutant,$(SURVIVORS) $(SURVIVORS_OPEN) $(SURVIVORS_VISIBLE),$(eval $(call survivor,$(mutant))))

# Every survivor must be proved and every visible mutant must differ. The
# open ones are listed, and fail only where a check could not run.
.PHONY: prove-survivors survivors-open survivors-visible
prove-survivors: $(foreach mutant,$(SURVIVORS),$(SURVIVOR_DIR)/$(mutant)/verdict.txt)
	@cat $^
	@! grep -L 'proved equal' $^ | grep -q .

survivors-open: $(foreach mutant,$(SURVIVORS_OPEN),$(SURVIVOR_DIR)/$(mutant)/verdict.txt)
	@cat $^
	@! grep -q -E 'synthesis check|exit [345]' $^

survivors-visible: $(foreach mutant,$(SURVIVORS_VISIBLE),$(SURVIVOR_DIR)/$(mutant)/verdict.txt)
	@cat $^
	@! grep -L ' differs ' $^ | grep -q .
