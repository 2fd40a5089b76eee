# Layout rules (laypnr): floorplan through routing and the post-route round, GDS and hand-off views

LAYOUT := laypnr
LAYOUT_THREADS := 8
LAYOUT_VIEWER := openroad
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

LAYOUT_DIR := build/manakin_rsp/layout
# Release 1.0's layout, which ECO 1 starts from, whatever LAYOUT_DIR a
# sub-make sets for another release
RELEASE10_LAYOUT_DIR := build/manakin_rsp/layout
LAYOUT_NETLIST ?= build/manakin_rsp/synth/manakin_rsp.v
LAYOUT_SDC ?= constraints/manakin_rsp_func.sdc

# Scripts read these from the environment. LAYOUT_RELEASE_ENV holds a later
# release's own settings (the core rows, sites and pin DEF of the outline it
# keeps, and its placement density), and LAYOUT_FLOORPLAN_INPUTS the files it
# names. The test controls are left free so
# that repair sees the shift paths too. The thread count is kept out of the
# stamps, since it does not change the results.
LAYOUT_RELEASE_ENV ?=
LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) CLK_PERIOD=$(CLK_PERIOD) \
  FREE_TEST_CONTROLS=1 PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)$(if $(LAYOUT_RELEASE_ENV), $(LAYOUT_RELEASE_ENV))
LAYOUT_RUN := $(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS)
LAYOUT_COMMON := flow/setup.tcl flow/layers.tcl

# Run-time copies of the SRAM views
$(LAYOUT_DIR)/views/stamp: scripts/macro_views.py
	@mkdir -p $(@D)
	python3 scripts/macro_views.py --pdk-root $(PDK_ROOT) --out $(@D)
	@touch $@

# One stage: $(1) name, $(2) scripts, $(3) other inputs. The database depends
# on a stamp that holds a hash of every input, and the stamp is rewritten only
# when that hash changes.
define layout_stage
$(LAYOUT_DIR)/stamps/$(1).sha256: layout-inputs $(3)
	@mkdir -p $$(@D)
	@{ echo '$(LAYOUT_ENV)'; $(LAYOUT) -version; \
	   sha256sum $(2) $(LAYOUT_COMMON) $(3) $(LAYOUT_DIR)/views/*.l*; } | sha256sum > $$@.$$$$$$$$; \
	  if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/stamps/$(1).sha256
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(LAYOUT_RUN) $(LAYOUT) -exit $(firstword $(2)) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

LAYOUT_FLOORPLAN_INPUTS ?=
$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl flow/pdn.tcl,$(LAYOUT_NETLIST) $(LAYOUT_DIR)/views/stamp $(LAYOUT_FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,1_scan,flow/scan.tcl,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,1_trunk,flow/clock_trunk.tcl,$(LAYOUT_DIR)/1_scan.odb $(LAYOUT_SDC) /opt/signoff/sdc.tcl))
$(eval $(call layout_stage,2_place,flow/place.tcl flow/fanout_trees.tcl flow/scan_chains.tcl flow/path_report.tcl,$(LAYOUT_DIR)/1_trunk.odb $(LAYOUT_SDC) /opt/signoff/sdc.tcl))
$(eval $(call layout_stage,3_cts,flow/cts.tcl,$(LAYOUT_DIR)/2_place.odb $(LAYOUT_SDC) /opt/signoff/sdc.tcl))
$(eval $(call layout_stage,4_route,flow/route.tcl,$(LAYOUT_DIR)/3_cts.odb $(LAYOUT_SDC) /opt/signoff/sdc.tcl))
$(eval $(call layout_stage,5_eco,flow/eco.tcl,$(LAYOUT_DIR)/4_route.odb $(LAYOUT_SDC) /opt/signoff/sdc.tcl))
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/5_eco.odb
	@test -f $@
$(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/2_place.v $(LAYOUT_DIR)/reports/2_place_chains.rpt: $(LAYOUT_DIR)/2_place.odb
	@test -f $@

# ECO 1: a stage of its own on the final release 1.0 database, with the
# netlist patch
ECO1_LAYOUT_DIR := build/eco1/layout
ECO1_LAYOUT_ENV := LAYOUT_DIR=$(ECO1_LAYOUT_DIR) START_DB=$(RELEASE10_LAYOUT_DIR)/final.odb ECO_PATCH=$(ECO1_PATCH) \
  SDC_FILE=$(LAYOUT_SDC) CLK_PERIOD=$(CLK_PERIOD) FREE_TEST_CONTROLS=1 PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
$(ECO1_LAYOUT_DIR)/views/stamp: scripts/macro_views.py
	@mkdir -p $(@D)
	python3 scripts/macro_views.py --pdk-root $(PDK_ROOT) --out $(@D)
	@touch $@

$(ECO1_LAYOUT_DIR)/stamps/final.sha256: layout-inputs $(ECO1_PATCH) $(RELEASE10_LAYOUT_DIR)/final.odb $(LAYOUT_SDC) $(ECO1_LAYOUT_DIR)/views/stamp
	@mkdir -p $(@D)
	@{ echo '$(ECO1_LAYOUT_ENV)'; $(LAYOUT) -version; \
	   sha256sum flow/eco1.tcl $(LAYOUT_COMMON) $(ECO1_PATCH) $(RELEASE10_LAYOUT_DIR)/final.odb $(LAYOUT_SDC) \
	     $(ECO1_LAYOUT_DIR)/views/*.l*; } | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO1_LAYOUT_DIR)/final.odb: $(ECO1_LAYOUT_DIR)/stamps/final.sha256
	@mkdir -p $(ECO1_LAYOUT_DIR)/logs $(ECO1_LAYOUT_DIR)/reports
	$(ECO1_LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) $(LAYOUT) -exit flow/eco1.tcl > $(ECO1_LAYOUT_DIR)/logs/eco1.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT_DIR)/logs/eco1.log; exit 1; }
$(ECO1_LAYOUT_DIR)/final.def $(ECO1_LAYOUT_DIR)/final.v: $(ECO1_LAYOUT_DIR)/final.odb
	@test -f $@

# GDS: the routed DEF with the cells' and SRAMs' own layouts
LAYOUT_GDS_INPUTS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

$(LAYOUT_DIR)/final.gds: flow/gds.py $(LAYOUT_DIR)/final.def
	python3 flow/gds.py --def $(LAYOUT_DIR)/final.def --top manakin_rsp \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach lef,$(wildcard $(LAYOUT_DIR)/views/*.lef),--lef $(lef)) \
	  $(foreach gds,$(LAYOUT_GDS_INPUTS),--gds $(gds)) \
	  --out $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# Hand-off views: netlists and abstract in one session, SPEF and Liberty in
# one a corner, then each mode's SDC from the three SPEFs. They are made
# from the layout of the current release (1.3, at its 10 ns clk), or of
# another one given by HANDOFF_LAYOUT_DIR and HANDOFF_PERIOD.
HANDOFF_LAYOUT_DIR ?= build/r13/layout
HANDOFF_DIR ?= build/handoff
HANDOFF_PERIOD ?= 10.0
HANDOFF_VIEWS := netlist slow typical fast func shift
HANDOFF_RUN := $(LAYOUT_RUN) LAYOUT_DIR=$(HANDOFF_LAYOUT_DIR) FREE_TEST_CONTROLS=0 HANDOFF_DIR=$(HANDOFF_DIR) \
  MODEL_SDC=$(HANDOFF_DIR)/model.sdc CLK_PERIOD=$(HANDOFF_PERIOD)

$(HANDOFF_DIR)/model.sdc: $(LAYOUT_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF_DIR)/stamp: flow/handoff.tcl $(LAYOUT_COMMON) $(HANDOFF_LAYOUT_DIR)/final.odb $(HANDOFF_LAYOUT_DIR)/final.gds \
  $(HANDOFF_DIR)/model.sdc constraints/manakin_rsp_func.sdc constraints/manakin_rsp_shift.sdc /opt/signoff/sdc.tcl
	@mkdir -p $(@D)
	@for view in $(HANDOFF_VIEWS); do \
	  echo "handoff: $$view"; \
	  $(HANDOFF_RUN) HANDOFF_VIEW=$$view MODE_SDC=constraints/manakin_rsp_$$view.sdc $(LAYOUT) -exit flow/handoff.tcl \
	    > $(HANDOFF_DIR)/$$view.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$$view.log; exit 1; }; \
	done
	cp $(HANDOFF_LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/manakin_rsp.gds
	@touch $@

# Clock and utilization reports
$(LAYOUT_DIR)/reports/clocks_%.txt: scripts/clock_report.tcl $(LAYOUT_DIR)/%.odb
	$(LAYOUT_RUN) CLOCK_DB=$(LAYOUT_DIR)/$*.odb $(LAYOUT) -exit scripts/clock_report.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(parasitics|Found|clock|clk|pclk| |PASS|FAIL)' $@.log > $@.new; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# The clock report once on faulty inputs: a limit below the measured
# insertion, a copy of the layout with one leaf net unrouted, which it cannot
# extract, and a copy of its extraction without that net, whose missing
# parasitics it must name
CLOCK_FAULT_DIR := $(LAYOUT_DIR)/faults
.PHONY: clocks-faults
clocks-faults: scripts/clock_report.tcl scripts/clock_fault.tcl $(LAYOUT_DIR)/reports/clocks_final.txt
	@mkdir -p $(CLOCK_FAULT_DIR)
	@$(LAYOUT_RUN) MAX_INSERTION=2.0 CLOCK_DB=$(LAYOUT_DIR)/final.odb $(LAYOUT) -exit scripts/clock_report.tcl \
	  > $(CLOCK_FAULT_DIR)/limit.log 2>&1; test $$? -ne 0 && grep -E '^(clk|FAIL)' $(CLOCK_FAULT_DIR)/limit.log \
	  | tee /dev/stderr | grep -q 'insertion over 2.0 ns'
	@CLOCK_DB=$(LAYOUT_DIR)/final.odb FAULT_DB=$(CLOCK_FAULT_DIR)/unrouted.odb $(LAYOUT) -exit scripts/clock_fault.tcl \
	  > $(CLOCK_FAULT_DIR)/unrouted_db.log 2>&1 || { tail -5 $(CLOCK_FAULT_DIR)/unrouted_db.log; exit 1; }
	@$(LAYOUT_RUN) CLOCK_DB=$(CLOCK_FAULT_DIR)/unrouted.odb $(LAYOUT) -exit scripts/clock_report.tcl \
	  > $(CLOCK_FAULT_DIR)/unrouted.log 2>&1; test $$? -ne 0 && grep -E 'is open|^FAIL' $(CLOCK_FAULT_DIR)/unrouted.log \
	  | tee /dev/stderr | grep -q 'is open'
	@net=$$(grep -m1 -o 'clk_leaf_[A-Za-z0-9_]*_net' $(LAYOUT_DIR)/reports/clocks_final.spef); \
	  python3 scripts/spef_drop_net.py $(LAYOUT_DIR)/reports/clocks_final.spef $$net $(CLOCK_FAULT_DIR)/dropped.spef
	@$(LAYOUT_RUN) CLOCK_DB=$(LAYOUT_DIR)/final.odb CLOCK_SPEF=$(CLOCK_FAULT_DIR)/dropped.spef $(LAYOUT) -exit \
	  scripts/clock_report.tcl > $(CLOCK_FAULT_DIR)/dropped.log 2>&1; test $$? -ne 0 && grep '^FAIL' $(CLOCK_FAULT_DIR)/dropped.log \
	  | tee /dev/stderr | grep -q 'without parasitics'
	@echo "clock faults: PASS, the clock report failed on each faulty input"

$(LAYOUT_DIR)/reports/utilization.txt: scripts/utilization.tcl $(LAYOUT_DIR)/final.def
	$(LAYOUT_RUN) $(LAYOUT_VIEWER) -exit scripts/utilization.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(kind|cells|taps|macros|fill|core|PASS|FAIL)' $@.log > $@.new; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# Floorplan and scan check, and the picture
$(LAYOUT_DIR)/reports/check.txt: scripts/check_floorplan.tcl $(LAYOUT_DIR)/2_place.odb
	$(LAYOUT_RUN) $(LAYOUT_VIEWER) -exit scripts/check_floorplan.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $@.log > $@; cat $@

$(LAYOUT_DIR)/%.png: scripts/layout_image.tcl $(LAYOUT_DIR)/%.odb
	$(LAYOUT_RUN) IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit scripts/layout_image.tcl \
	  > $(LAYOUT_DIR)/logs/image_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/image_$*.log; exit 1; }

$(ECO1_LAYOUT_DIR)/final.gds: flow/gds.py $(ECO1_LAYOUT_DIR)/final.def
	python3 flow/gds.py --def $(ECO1_LAYOUT_DIR)/final.def --top manakin_rsp \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach lef,$(wildcard $(ECO1_LAYOUT_DIR)/views/*.lef),--lef $(lef)) \
	  $(foreach gds,$(LAYOUT_GDS_INPUTS),--gds $(gds)) \
	  --out $@ > $(ECO1_LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO1_LAYOUT_DIR)/logs/gds.log; exit 1; }

# Clock and utilization reports of the ECO layout
ECO1_LAYOUT_RUN = $(ECO1_LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS)
$(ECO1_LAYOUT_DIR)/reports/clocks_final.txt: scripts/clock_report.tcl $(ECO1_LAYOUT_DIR)/final.odb
	$(ECO1_LAYOUT_RUN) CLOCK_DB=$(ECO1_LAYOUT_DIR)/final.odb $(LAYOUT) -exit scripts/clock_report.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(parasitics|Found|clock|clk|pclk| |PASS|FAIL)' $@.log > $@.new; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status
$(ECO1_LAYOUT_DIR)/reports/utilization.txt: scripts/utilization.tcl $(ECO1_LAYOUT_DIR)/final.def
	$(ECO1_LAYOUT_RUN) $(LAYOUT_VIEWER) -exit scripts/utilization.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(kind|cells|taps|macros|fill|core|PASS|FAIL)' $@.log > $@.new; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status
$(ECO1_LAYOUT_DIR)/final.png: scripts/layout_image.tcl $(ECO1_LAYOUT_DIR)/final.odb
	$(ECO1_LAYOUT_RUN) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit scripts/layout_image.tcl \
	  > $(ECO1_LAYOUT_DIR)/logs/image_final.log 2>&1 || { tail -20 $(ECO1_LAYOUT_DIR)/logs/image_final.log; exit 1; }

.PHONY: layout-eco1 layout-eco1-gds layout-eco1-clocks layout-eco1-utilization layout-eco1-image
layout-eco1: $(ECO1_LAYOUT_DIR)/final.odb
layout-eco1-gds: $(ECO1_LAYOUT_DIR)/final.gds
layout-eco1-clocks: $(ECO1_LAYOUT_DIR)/reports/clocks_final.txt
layout-eco1-utilization: $(ECO1_LAYOUT_DIR)/reports/utilization.txt
layout-eco1-image: $(ECO1_LAYOUT_DIR)/final.png

.PHONY: layout-floorplan layout-scan layout-trunk layout-place layout-cts layout-route layout-eco layout-gds handoff handoff-1.0 handoff-1.1 handoff-1.2 \
  layout-clocks layout-clocks-cts layout-utilization layout-check layout-image layout-inputs
layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-scan: $(LAYOUT_DIR)/1_scan.odb
layout-trunk: $(LAYOUT_DIR)/1_trunk.odb
layout-place: $(LAYOUT_DIR)/2_place.odb
layout-cts: $(LAYOUT_DIR)/3_cts.odb
layout-route: $(LAYOUT_DIR)/4_route.odb
layout-eco: $(LAYOUT_DIR)/final.odb
layout-gds: $(LAYOUT_DIR)/final.gds
handoff: $(HANDOFF_DIR)/stamp $(HANDOFF_DIR)/ihp/stamp check-handoff
handoff-1.0:
	$(MAKE) handoff HANDOFF_LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=build/manakin_rsp/handoff HANDOFF_PERIOD=12.5 \
	  HANDOFF_IHP_NETLIST=build/manakin_rsp_ihp/synth/manakin_rsp.v
handoff-1.1:
	$(MAKE) handoff HANDOFF_LAYOUT_DIR=$(ECO1_LAYOUT_DIR) HANDOFF_DIR=build/eco1/handoff HANDOFF_PERIOD=12.5
handoff-1.2:
	$(MAKE) handoff HANDOFF_LAYOUT_DIR=build/r12/layout HANDOFF_DIR=build/r12/handoff HANDOFF_PERIOD=12.5 \
	  HANDOFF_EARLIER_DIR=build/eco1/handoff HANDOFF_EARLIER_LAYOUT_DIR=$(ECO1_LAYOUT_DIR)
# The final layout is held to the limits. The tree stage's report serves to
# compare trees and usually fails the skew limit, because that stage's pads
# stop 0.5 ns short of the latest leaf and the post-route round pads the rest.
layout-clocks: $(LAYOUT_DIR)/reports/clocks_final.txt
layout-clocks-cts: $(LAYOUT_DIR)/reports/clocks_3_cts.txt
layout-utilization: $(LAYOUT_DIR)/reports/utilization.txt
layout-check: $(LAYOUT_DIR)/reports/check.txt
layout-image: $(LAYOUT_DIR)/2_place.png $(LAYOUT_DIR)/final.png
