# driftwood-demod build

include tools/tools.mk
include tools/layout.mk

.DEFAULT_GOAL := place
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Layout flow
LAYOUT_DIR ?= build/layout
LAYOUT_THREADS = 8
FLOW_SDC ?= $(basename $(SYNTH_NETLIST)).sdc
ORFS_DIR = $(abspath $(LAYOUT_DIR))/orfs
ORFS_RESULTS = $(ORFS_DIR)/results/ihp-sg13g2/driftwood_demod/base
ORFS_REPORTS = $(ORFS_DIR)/reports/ihp-sg13g2/driftwood_demod/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_DIR) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC))

.PHONY: floorplan place picture check-floorplan cts route gds FORCE

# Stage inputs are hashed, so that a stage is redone when their content changes
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC) tools/layout.mk flow/config.mk flow/floorplan.mk \
  flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl flow/bands.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl
PLACE_INPUTS = $(LAYOUT_DIR)/floorplan/driftwood_demod.odb flow/place.mk flow/bands.tcl \
  flow/pins.tcl flow/global_place_post.tcl flow/regions_release.tcl flow/scan_stitch.tcl \
  flow/report_place.tcl

$(LAYOUT_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(FLOW_SDC): $(SYNTH_NETLIST)

$(LAYOUT_DIR)/floorplan.sha256: INPUTS = $(FLOORPLAN_INPUTS)
$(LAYOUT_DIR)/floorplan.sha256: $(FLOORPLAN_INPUTS)
$(LAYOUT_DIR)/place.sha256: INPUTS = $(PLACE_INPUTS)
$(LAYOUT_DIR)/place.sha256: $(PLACE_INPUTS)

# Export a stage's database as DEF and Verilog
define export_stage
	cp $(ORFS_RESULTS)/$(1).odb $(LAYOUT_DIR)/$(2)/driftwood_demod.odb
	cp $(ORFS_RESULTS)/$(1).sdc $(LAYOUT_DIR)/$(2)/driftwood_demod.sdc
	$(ORFS) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=$(1)_export \
	  STAGE_ODB=$(ORFS_RESULTS)/$(1).odb STAGE_DIR=$(abspath $(LAYOUT_DIR)/$(2)) > /dev/null
endef

# Floorplan, macros, scan flops and power grid
floorplan: $(LAYOUT_DIR)/floorplan/driftwood_demod.odb

$(LAYOUT_DIR)/floorplan/driftwood_demod.odb: $(LAYOUT_DIR)/floorplan.sha256
	@echo "floorplan: $(SYNTH_NETLIST)"
	mkdir -p $(@D)
	$(ORFS) $(LAYOUT_TOOL_VARS) do-yosys do-1_synth do-floorplan
	$(call export_stage,2_floorplan,floorplan)
	@echo "floorplan: written to $(@D)"

# Placement with scan chains, then timing and congestion at placement
place: $(LAYOUT_DIR)/place/driftwood_demod.odb

$(LAYOUT_DIR)/place/driftwood_demod.odb: $(LAYOUT_DIR)/place.sha256
	@echo "place: $(LAYOUT_DIR)/floorplan/driftwood_demod.odb"
	mkdir -p $(@D) $(ORFS_RESULTS)
	cp $(LAYOUT_DIR)/floorplan/driftwood_demod.odb $(ORFS_RESULTS)/2_floorplan.odb
	cp $(LAYOUT_DIR)/floorplan/driftwood_demod.sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(ORFS) $(LAYOUT_TOOL_VARS) do-place
	cp $(ORFS_RESULTS)/scan_chains.txt $(@D)/scan_chains.txt
	$(call export_stage,3_place,place)
	$(ORFS) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report \
	  | tee $(@D)/report.log
	if [ -f $(ORFS_REPORTS)/3_place_congestion.rpt ]; then \
	  cp $(ORFS_REPORTS)/3_place_congestion.rpt $(@D)/congestion.rpt; \
	else echo "no gcell over capacity" > $(@D)/congestion.rpt; fi
	@echo "place: written to $(@D)"

# Placement picture, drawn by OpenROAD from the DEF
picture: doc/layout_placed.png

doc/layout_placed.png: $(LAYOUT_DIR)/place/driftwood_demod.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=3_picture \
	  PICTURE_DEF=$(abspath $(LAYOUT_DIR)/place/driftwood_demod.def) PICTURE=$(abspath $@)

# Floorplan and scan targets on the placed design
check-floorplan: $(LAYOUT_DIR)/place/driftwood_demod.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/place/driftwood_demod.def \
	  --netlist $(SYNTH_NETLIST) --flow flow --self-test

# Later stages
cts route gds:
	@echo "$@: not built yet"
	@exit 1

FORCE:
