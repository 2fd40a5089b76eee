# Synthesis rules (gatesyn)

SYNTH := gatesyn
SYNTH_THREADS := 4
PDK_ROOT ?= /opt/pdk

# Kits
SKY130_REF := $(PDK_ROOT)/sky130A/libs.ref
SKY130_LIBS := \
  $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(SKY130_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(SKY130_REF)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SKY130_LEFS := \
  $(SKY130_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(SKY130_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(SKY130_REF)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(SKY130_REF)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
# Probe cells cover every layer, lpflow cells need a second supply, delay
# cells are kept for hold repair, and scan flops for the scan swap.
SKY130_DONT_USE := \
  sky130_fd_sc_hd__probe* \
  sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__dlygate* \
  sky130_fd_sc_hd__dlymetal* \
  sky130_fd_sc_hd__clkdlybuf* \
  sky130_fd_sc_hd__sdf* \
  sky130_fd_sc_hd__sedf*

IHP_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_LIBS := \
  $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
IHP_LEFS := \
  $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(IHP_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(IHP_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
# The bus keeper has no logic function, the platform bars dfrbp_2, and delay
# cells and scan flops are kept as on sky130.
IHP_DONT_USE := \
  sg13g2_sighold \
  sg13g2_dfrbp_2 \
  sg13g2_dlygate* \
  sg13g2_sdf*

# Designs: name, file list, LANES, kit, constraints, clk period in ns (the
# IHP constraints keep their own)
SYNTH_DESIGNS := manakin_rsp manakin_rsp_ihp lanes1 eco1 eco1_ihp r12 r13
manakin_rsp_SYNTH := rtl/files_sky130.f 2 SKY130 constraints/manakin_rsp_func.sdc 12.5
manakin_rsp_ihp_SYNTH := rtl/files_ihp.f 2 IHP constraints/manakin_rsp_ihp_func.sdc 12.5
lanes1_SYNTH := rtl/files_sky130.f 1 SKY130 constraints/manakin_rsp_func.sdc 12.5
# ECO 1: the patched copy of the sources (Makefile)
eco1_SYNTH := $(ECO1_SRC)/rtl/files_sky130.f 2 SKY130 constraints/manakin_rsp_func.sdc 12.5
eco1_ihp_SYNTH := $(ECO1_SRC)/rtl/files_ihp.f 2 IHP constraints/manakin_rsp_ihp_func.sdc 12.5
# Release 1.2: release 1.1's sources with the gated memory wrappers (Makefile)
r12_SYNTH := build/r12/files_sky130.f 2 SKY130 constraints/manakin_rsp_func.sdc 12.5
# Release 1.3: release 1.2's sources at 100 MHz (Makefile)
r13_SYNTH := build/r13/files_sky130.f 2 SKY130 constraints/manakin_rsp_func.sdc 10.0

# Sources named by a file list, without comments and options
synth_sources = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' -e '/^[[:space:]]*[-+]/d' $(1) 2>/dev/null)

# One design: $(1) name, $(2) file list, $(3) LANES, $(4) kit, $(5) constraints,
# $(6) clk period.
# The netlist depends on a stamp that holds a hash of every input, and the
# stamp is rewritten only when that hash changes. sources.sha256 records the
# RTL that the netlist was built from, for the equivalence check.
define synth_design
$(1)_SYNTH_WORDS := threads $(SYNTH_THREADS) top manakin_rsp files $(2) parameter LANES=$(3) \
  $$(foreach file,$$($(4)_LIBS),lib $$(file)) $$(foreach file,$$($(4)_LEFS),lef $$(file)) \
  $$(foreach cell,$$($(4)_DONT_USE),dont_use "$$(cell)") sdc $(5) output build/$(1)/synth/manakin_rsp.v

build/$(1)/synth/inputs.sha256: synth-inputs
	@mkdir -p $$(@D)
	@{ echo 'CLK_PERIOD=$(6) $(SYNTH) $$($(1)_SYNTH_WORDS)'; $(SYNTH) --version; \
	   sha256sum tools/synth.tcl $(2) $(5) /opt/signoff/sdc.tcl $$(call synth_sources,$(2)); } \
	  | sha256sum > $$@.$$$$$$$$; \
	  if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi

build/$(1)/synth/manakin_rsp.v: build/$(1)/synth/inputs.sha256
	rm -rf build/$(1)/synth/stages
	sha256sum $(2) $$(call synth_sources,$(2)) > build/$(1)/synth/sources.sha256
	CLK_PERIOD=$(6) $(SYNTH) tools/synth.tcl $$($(1)_SYNTH_WORDS) > build/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	@sha256sum --check --quiet build/$(1)/synth/sources.sha256 \
	  || { rm $$@; echo "synthesis: the RTL changed during the run"; exit 1; }
	@grep -h -E 'FLOW-04[012]' build/$(1)/synth/synth.log | cut -c1-200
	@cat build/$(1)/synth/counts.txt
endef
$(foreach design,$(SYNTH_DESIGNS),$(eval $(call synth_design,$(design),$(word 1,$($(design)_SYNTH)),$(word 2,$($(design)_SYNTH)),$(word 3,$($(design)_SYNTH)),$(word 4,$($(design)_SYNTH)),$(word 5,$($(design)_SYNTH)))))

build/eco1/synth/inputs.sha256 build/eco1_ihp/synth/inputs.sha256: $(ECO1_SRC)/stamp
build/r12/synth/inputs.sha256: build/r12/files_sky130.f
build/r13/synth/inputs.sha256: build/r13/files_sky130.f

.PHONY: synth synth-ihp synth-lanes1 synth-all synth-inputs synth-eco1 synth-eco1-ihp synth-r12 synth-r13
synth: build/manakin_rsp/synth/manakin_rsp.v
synth-ihp: build/manakin_rsp_ihp/synth/manakin_rsp.v
synth-lanes1: build/lanes1/synth/manakin_rsp.v
synth-all: synth synth-ihp synth-lanes1
synth-eco1: build/eco1/synth/manakin_rsp.v
synth-eco1-ihp: build/eco1_ihp/synth/manakin_rsp.v
synth-r12: build/r12/synth/manakin_rsp.v
synth-r13: build/r13/synth/manakin_rsp.v
