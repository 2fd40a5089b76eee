# Layout rules (laypnr): floorplan, scan swap, clock trunk and placement

LAYOUT := laypnr
LAYOUT_THREADS := 8
LAYOUT_VIEWER := openroad
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

LAYOUT_DIR := build/manakin_rsp/layout
LAYOUT_NETLIST ?= build/manakin_rsp/synth/manakin_rsp.v
LAYOUT_SDC ?= constraints/manakin_rsp_func.sdc

# Scripts read these from the environment. The test controls are left free so
# that repair sees the shift paths too. The thread count is kept out of the
# stamps, since it does not change the results.
LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
  FREE_TEST_CONTROLS=1 PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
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
	   sha256sum $(2) $(LAYOUT_COMMON) $(3) $(LAYOUT_DIR)/views/*.l*; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/stamps/$(1).sha256
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(LAYOUT_RUN) $(LAYOUT) -exit $(firstword $(2)) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl flow/pdn.tcl,$(LAYOUT_NETLIST) $(LAYOUT_DIR)/views/stamp))
$(eval $(call layout_stage,1_scan,flow/scan.tcl,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,1_trunk,flow/clock_trunk.tcl,$(LAYOUT_DIR)/1_scan.odb $(LAYOUT_SDC) /opt/signoff/sdc.tcl))
$(eval $(call layout_stage,2_place,flow/place.tcl flow/fanout_trees.tcl flow/scan_chains.tcl flow/path_report.tcl,$(LAYOUT_DIR)/1_trunk.odb $(LAYOUT_SDC) /opt/signoff/sdc.tcl))

# Floorplan and scan check, and the picture
$(LAYOUT_DIR)/reports/check.txt: scripts/check_floorplan.tcl $(LAYOUT_DIR)/2_place.odb
	$(LAYOUT_RUN) $(LAYOUT_VIEWER) -exit scripts/check_floorplan.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $@.log > $@; cat $@

$(LAYOUT_DIR)/manakin_rsp.png: scripts/layout_image.tcl $(LAYOUT_DIR)/2_place.odb
	$(LAYOUT_RUN) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit scripts/layout_image.tcl \
	  > $(LAYOUT_DIR)/logs/image.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/image.log; exit 1; }

.PHONY: layout-floorplan layout-scan layout-trunk layout-place layout-check layout-image layout-inputs
layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-scan: $(LAYOUT_DIR)/1_scan.odb
layout-trunk: $(LAYOUT_DIR)/1_trunk.odb
layout-place: $(LAYOUT_DIR)/2_place.odb
layout-check: $(LAYOUT_DIR)/reports/check.txt
layout-image: $(LAYOUT_DIR)/manakin_rsp.png
