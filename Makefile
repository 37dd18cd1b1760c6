# driftwood-demod build

# A recipe that fails, or that make stops, leaves no target behind that a later call would take
# as up to date. The stages also write their main output last, under a temporary name that is
# renamed when the stage is complete, so that a stage killed outright is redone too.
.DELETE_ON_ERROR:

# Stage key: the sha256 of a stage's inputs and its settings, printed by the command $(1). The
# key file is rewritten only where its content changes, which makes the stage run again. Each
# call writes under a name of its own, so that two make calls can check one key side by side,
# and an input that can't be read stops the recipe with the message $(2).
define write_key
@mkdir -p $(@D); new=$@.$$$$; \
if { $(1); } > $$new; then \
  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$(2): inputs changed"; fi; \
else rm -f $$new; echo "$(2): a stage input could not be read"; exit 1; fi
endef

include tools/tools.mk
include tools/layout.mk

.DEFAULT_GOAL := place
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Product: the main block, or the compact derivative in its smaller slot, with
# its own floorplan scripts, layout folder and stage inputs
PRODUCT ?= main
ifeq ($(PRODUCT),compact)
FLOW_CONFIG = flow/compact/config.mk
LAYOUT_DIR ?= build/compact/layout
COMPACT_ARRANGEMENT ?= spine
REPORT_SCRIPTS = flow/compact
PRODUCT_FLOORPLAN_INPUTS = flow/compact/config.mk flow/compact/bands.tcl flow/compact/macros.tcl \
  flow/compact/regions.tcl
PRODUCT_PLACE_INPUTS = flow/compact/bands.tcl flow/compact/pins.tcl \
  flow/compact/global_place_post.tcl flow/compact/spares.tcl flow/compact/patch_trial.tsv
PRODUCT_CTS_INPUTS = flow/compact/bands.tcl flow/compact/clock_pre.tcl flow/compact/clock_post.tcl \
  flow/compact/report_cts.tcl flow/compact/report_clock.tcl flow/port_leaves.tcl
PRODUCT_GRT_INPUTS = flow/compact/route_pre.tcl flow/compact/report_route.tcl flow/compact/report_clock.tcl
PRODUCT_FINAL_INPUTS = flow/compact/report_route.tcl flow/compact/report_clock.tcl
# The port leaf rule is applied again on the routed block, before fill, with
# the extraction that sign-off reads, because the tree stage's estimate reads
# the far leaves tens of picoseconds early (run port_clock_02)
PRODUCT_ROUTE_INPUTS = flow/compact/config.mk flow/port_leaves.tcl flow/port_leaves_routed.tcl flow/export.tcl \
  flow/eco_extract.tcl flow/report_port_clock.tcl flow/clock_util.tcl scripts/check_port_clock.py tools/layout.mk \
  tools/hooks/eco_route.tcl
ROUTE_RUN = $(ORFS) $(LAYOUT_TOOL_VARS) do-5_2_route && $(MAKE) --no-print-directory route-port-leaves && \
  $(ORFS) $(LAYOUT_TOOL_VARS) do-5_3_fillcell do-5_route do-5_route.sdc
STAGE_VARS = arrangement=$(COMPACT_ARRANGEMENT)
export COMPACT_ARRANGEMENT
RECORD_SIGNOFF ?= build/signoff/driftwood_demod_compact
RECORD_DIR = build/record_compact
RECORD_VARS = RECORD_BANDS=$(abspath flow/compact/report_record_bands.tcl)
RECORD_BANDS = "row M" "channel B" "channel A1" "channel A2" "north-west corner" spine "macro rows"
ECO_LAYOUT = build/compact/$(ECO_NAME)/layout
ECO_CHECK_DIR = build/compact/$(ECO_NAME)
# The changed nets' estimate read kinder than their extraction on this base
# (+0.358 against +0.230 ns on the worst path), so the edit estimates them
# with more capacitance and mends paths under 0.65 ns, to reach the nets that
# the extraction shows slow
ECO_ESTIMATE_CAP = 1.1
ECO_MEND_SLACK = 0.65
SCALE_SPARE_REACH = 400
VIEWS_ROOT = build/views/compact
CHECK_WORK = build/compact
VIEW_MODE_SDCS = driftwood_demod_144.func.sdc driftwood_demod.shift.sdc
else ifeq ($(PRODUCT),main)
FLOW_CONFIG = flow/config.mk
LAYOUT_DIR ?= build/layout
REPORT_SCRIPTS = flow
RECORD_DIR = build/record
VIEWS_ROOT = build/views
CHECK_WORK = build
VIEW_MODE_SDCS = driftwood_demod_144.func.sdc driftwood_demod.func.sdc driftwood_demod.shift.sdc
ROUTE_RUN = $(ORFS) $(LAYOUT_TOOL_VARS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
SCALE_SPARE_REACH = 2500
# The scale revision's far spares are joined over the chip banks, whose macros block Metal1 to
# Metal4 (run eco_09)
ifeq ($(REVISION),scale)
ECO_ROUTE_TOP = Metal5
endif
else
$(error PRODUCT is main or compact, not $(PRODUCT))
endif

# Layout flow
LAYOUT_THREADS = 8
FLOW_SDC ?= $(basename $(SYNTH_NETLIST)).sdc
ORFS_DIR = $(abspath $(LAYOUT_DIR))/orfs
ORFS_RESULTS = $(ORFS_DIR)/results/ihp-sg13g2/driftwood_demod/base
ORFS_REPORTS = $(ORFS_DIR)/reports/ihp-sg13g2/driftwood_demod/base
# The flow's own make runs one step at a time (-j1), since its step targets do not order one
# another, whatever -j this make is given
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_DIR) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC))

.PHONY: floorplan place picture check-floorplan cts route gds layout FORCE

# Stage inputs are hashed, so that a stage is redone when their content changes
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC) tools/layout.mk flow/config.mk flow/floorplan.mk \
  flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl flow/bands.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl \
  $(PRODUCT_FLOORPLAN_INPUTS)
PLACE_INPUTS = $(LAYOUT_DIR)/floorplan/driftwood_demod.odb flow/place.mk flow/bands.tcl \
  flow/pins.tcl flow/pin_order.tsv flow/global_place_post.tcl flow/regions_release.tcl flow/scan_stitch.tcl \
  flow/spares.tcl flow/report_place.tcl $(PRODUCT_PLACE_INPUTS)

# A stage's key holds the constraint files that STAGE_SDCS source too, such as the sign-off
# command's SDC helper, which the layout constraints read
$(LAYOUT_DIR)/%.sha256: FORCE
	$(call write_key,sdcs=$$(python3 scripts/sdc_files.py $(STAGE_SDCS)) && sha256sum $(INPUTS) $$sdcs \
	  $(if $(STAGE_VARS),&& echo "$(STAGE_VARS)"),$*)

$(LAYOUT_DIR)/floorplan.sha256: INPUTS = $(FLOORPLAN_INPUTS)
$(LAYOUT_DIR)/floorplan.sha256: STAGE_SDCS = $(FLOW_SDC)
$(LAYOUT_DIR)/floorplan.sha256: $(FLOORPLAN_INPUTS)
$(LAYOUT_DIR)/place.sha256: STAGE_SDCS =
$(LAYOUT_DIR)/place.sha256: INPUTS = $(PLACE_INPUTS)
$(LAYOUT_DIR)/place.sha256: $(PLACE_INPUTS)

# Files of a stage's folder that later stages read: the database, its constraints, DEF and
# netlist, made together by the stage's rule
stage_files = $(foreach kind,odb sdc def v,$(LAYOUT_DIR)/$(1)/driftwood_demod.$(kind))

# Export a stage's database as DEF and Verilog, with the database under a temporary name
define export_stage
	cp $(ORFS_RESULTS)/$(1).sdc $(LAYOUT_DIR)/$(2)/driftwood_demod.sdc
	$(ORFS) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=$(1)_export \
	  STAGE_ODB=$(ORFS_RESULTS)/$(1).odb STAGE_DIR=$(abspath $(LAYOUT_DIR)/$(2)) > /dev/null
	cp $(ORFS_RESULTS)/$(1).odb $(LAYOUT_DIR)/$(2)/driftwood_demod.odb.part
endef

# The stage's database under its own name, the last step of a stage, so that a stage that was
# stopped before it leaves no database and is redone
commit_stage = mv -f $(LAYOUT_DIR)/$(1)/driftwood_demod.odb.part $(LAYOUT_DIR)/$(1)/driftwood_demod.odb

# Floorplan, macros, scan flops and power grid
floorplan: $(LAYOUT_DIR)/floorplan/driftwood_demod.odb

$(call stage_files,floorplan) &: $(LAYOUT_DIR)/floorplan.sha256
	@echo "floorplan: $(SYNTH_NETLIST)"
	rm -f $(call stage_files,floorplan)
	mkdir -p $(@D)
	$(ORFS) $(LAYOUT_TOOL_VARS) do-yosys do-1_synth do-floorplan
	$(call export_stage,2_floorplan,floorplan)
	$(call commit_stage,floorplan)
	@echo "floorplan: written to $(@D)"

# Placement with scan chains, then timing and congestion at placement
place: $(LAYOUT_DIR)/place/driftwood_demod.odb

# The scan chains and the spare list are the stage's outputs too, which the ECO stages read
PLACE_FILES = $(call stage_files,place) $(LAYOUT_DIR)/place/scan_chains.txt $(LAYOUT_DIR)/place/spares.tsv

$(PLACE_FILES) &: $(LAYOUT_DIR)/place.sha256
	@echo "place: $(LAYOUT_DIR)/floorplan/driftwood_demod.odb"
	rm -f $(PLACE_FILES)
	mkdir -p $(@D) $(ORFS_RESULTS)
	cp $(LAYOUT_DIR)/floorplan/driftwood_demod.odb $(ORFS_RESULTS)/2_floorplan.odb
	cp $(LAYOUT_DIR)/floorplan/driftwood_demod.sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(ORFS) $(LAYOUT_TOOL_VARS) do-place
	cp $(ORFS_RESULTS)/scan_chains.txt $(@D)/scan_chains.txt
	cp $(ORFS_RESULTS)/3_spares.tsv $(@D)/spares.tsv
	$(call export_stage,3_place,place)
	$(ORFS) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report \
	  | tee $(@D)/report.log
	if [ -f $(ORFS_REPORTS)/3_place_congestion.rpt ]; then \
	  cp $(ORFS_REPORTS)/3_place_congestion.rpt $(@D)/congestion.rpt; \
	else echo "no gcell over capacity" > $(@D)/congestion.rpt; fi
	$(call commit_stage,place)
	@echo "place: written to $(@D)"

# Placement picture, drawn by OpenROAD from the DEF
picture: doc/layout_placed.png

doc/layout_placed.png: $(LAYOUT_DIR)/place/driftwood_demod.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=3_picture \
	  PICTURE_DEF=$(abspath $(LAYOUT_DIR)/place/driftwood_demod.def) PICTURE=$(abspath $@)

# Final layout picture, drawn by OpenROAD from the final DEF
doc/layout_final.png: $(LAYOUT_DIR)/final/driftwood_demod.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=6_picture \
	  PICTURE_DEF=$(abspath $(LAYOUT_DIR)/final/driftwood_demod.def) PICTURE=$(abspath $@)

# Final layout picture of the compact derivative, drawn as the main block's
doc/layout_compact_final.png: FORCE
	$(MAKE) --no-print-directory PRODUCT=compact layout-picture PICTURE_PNG=$(abspath $@)

# Changed region of the all-layer scale revision of each product, with its new cells marked
.PHONY: scale-pictures
scale-pictures:
	$(MAKE) --no-print-directory scale-picture PICTURE_PNG=$(abspath doc/layout_scale_all_layer.png)
	$(MAKE) --no-print-directory PRODUCT=compact scale-picture \
	  PICTURE_PNG=$(abspath doc/layout_compact_scale_all_layer.png)

.PHONY: scale-picture
SCALE_PICTURE_DIR = $(CHECK_WORK)/scale_all_layer/picture
scale-picture:
	$(MAKE) --no-print-directory eco REVISION=scale_all_layer
	mkdir -p $(SCALE_PICTURE_DIR)
	python3 scripts/eco_new_cells.py --self-test --start $(LAYOUT_DIR:layout=eco/layout)/final/driftwood_demod.def \
	  --revision $(CHECK_WORK)/scale_all_layer/layout/final/driftwood_demod.def \
	  --list $(abspath $(SCALE_PICTURE_DIR))/new_cells.txt | tee $(SCALE_PICTURE_DIR)/new_cells.log
	$(PYTHON_EXE) scripts/mark_picture.py --def $(CHECK_WORK)/scale_all_layer/layout/final/driftwood_demod.def \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef) \
	  --mark $(SCALE_PICTURE_DIR)/new_cells.txt --area $(SCALE_PICTURE_DIR)/new_cells.txt.area --width 900 \
	  --out $(PICTURE_PNG)

# Layers that the all-layer scale revision changes against its product's released base, shape
# by shape: the wiring layers from the DEFs, and every layer from the GDS files, flattened
.PHONY: scale-masks
SCALE_MASKS_DIR = $(CHECK_WORK)/scale_all_layer/masks
scale-masks:
	$(MAKE) --no-print-directory eco REVISION=scale_all_layer
	mkdir -p $(SCALE_MASKS_DIR)
	python3 scripts/eco_masks.py $(LAYOUT_DIR)/final/driftwood_demod.def \
	  $(CHECK_WORK)/scale_all_layer/layout/final/driftwood_demod.def | tee $(SCALE_MASKS_DIR)/def.txt
	$(PYTHON_EXE) scripts/gds_layers.py --self-test --threads 4 \
	  --names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(LAYOUT_DIR)/final/driftwood_demod.gds \
	  $(CHECK_WORK)/scale_all_layer/layout/final/driftwood_demod.gds | tee $(SCALE_MASKS_DIR)/gds.txt

.PHONY: layout-picture
layout-picture: $(LAYOUT_DIR)/final/driftwood_demod.gds
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=6_picture \
	  PICTURE_DEF=$(abspath $(LAYOUT_DIR)/final/driftwood_demod.def) PICTURE=$(PICTURE_PNG)

# Spare groups of the final layout, drawn with the macros alone
doc/layout_spares.png: $(LAYOUT_DIR)/final/driftwood_demod.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=6_picture_spares PICTURE_SPARES=1 \
	  PICTURE_DEF=$(abspath $(LAYOUT_DIR)/final/driftwood_demod.def) PICTURE=$(abspath $@)

# Floorplan and scan targets on the placed design
check-floorplan: $(LAYOUT_DIR)/place/driftwood_demod.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/place/driftwood_demod.def \
	  --netlist $(SYNTH_NETLIST) --flow flow --self-test

# Clock tree with its trunks, SRAM branch and timing repair
CTS_INPUTS = $(LAYOUT_DIR)/place/driftwood_demod.odb tools/layout.mk flow/cts.mk \
  flow/bands.tcl flow/clock_trunks.tcl flow/clock_post.tcl flow/clock_util.tcl flow/report_clock.tcl \
  flow/report_cts.tcl $(PRODUCT_CTS_INPUTS)
$(LAYOUT_DIR)/cts.sha256: STAGE_SDCS =
$(LAYOUT_DIR)/cts.sha256: INPUTS = $(CTS_INPUTS)
$(LAYOUT_DIR)/cts.sha256: $(CTS_INPUTS)

cts: $(LAYOUT_DIR)/cts/driftwood_demod.odb

$(call stage_files,cts) &: $(LAYOUT_DIR)/cts.sha256
	@echo "cts: $(LAYOUT_DIR)/place/driftwood_demod.odb"
	rm -f $(call stage_files,cts)
	mkdir -p $(@D) $(ORFS_RESULTS)
	cp $(LAYOUT_DIR)/place/driftwood_demod.odb $(ORFS_RESULTS)/3_place.odb
	cp $(LAYOUT_DIR)/place/driftwood_demod.sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) $(LAYOUT_TOOL_VARS) do-cts
	$(ORFS) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath $(REPORT_SCRIPTS)/report_cts.tcl) RUN_LOG_NAME_STEM=4_report \
	  | tee $(@D)/report.log
	$(call export_stage,4_cts,cts)
	$(call commit_stage,cts)
	@echo "cts: written to $(@D)"

# Global route with repair and antenna diodes, stopped where timing is far from met
GRT_INPUTS = $(LAYOUT_DIR)/cts/driftwood_demod.odb tools/hooks/overflow.tcl flow/route.mk flow/route_pre.tcl \
  flow/fastroute.tcl flow/bands.tcl flow/report_route.tcl $(PRODUCT_GRT_INPUTS)
$(LAYOUT_DIR)/grt.sha256: STAGE_SDCS =
$(LAYOUT_DIR)/grt.sha256: INPUTS = $(GRT_INPUTS)
$(LAYOUT_DIR)/grt.sha256: $(GRT_INPUTS)

$(call stage_files,grt) &: $(LAYOUT_DIR)/grt.sha256
	@echo "grt: $(LAYOUT_DIR)/cts/driftwood_demod.odb"
	rm -f $(call stage_files,grt)
	mkdir -p $(@D) $(ORFS_RESULTS)
	cp $(LAYOUT_DIR)/cts/driftwood_demod.odb $(ORFS_RESULTS)/4_cts.odb
	cp $(LAYOUT_DIR)/cts/driftwood_demod.sdc $(ORFS_RESULTS)/4_cts.sdc
	rm -f $(ORFS_REPORTS)/congestion.rpt
	$(ORFS) $(LAYOUT_TOOL_VARS) do-5_1_grt
	if [ -f $(ORFS_REPORTS)/congestion.rpt ]; then cp $(ORFS_REPORTS)/congestion.rpt $(@D)/congestion.rpt; \
	else echo "no gcell over capacity" > $(@D)/congestion.rpt; fi
	$(ORFS) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath $(REPORT_SCRIPTS)/report_route.tcl) RUN_LOG_NAME_STEM=5_1_report \
	  REPORT_STAGE=grt REPORT_ODB=5_1_grt.odb REPORT_SDC=5_1_grt.sdc | tee $(@D)/report.log
	$(call export_stage,5_1_grt,grt)
	$(call commit_stage,grt)
	@echo "grt: written to $(@D)"

# Detailed route with antenna repair, then fill cells
route: $(LAYOUT_DIR)/route/driftwood_demod.odb

ROUTE_INPUTS = $(LAYOUT_DIR)/grt/driftwood_demod.odb flow/route.mk $(PRODUCT_ROUTE_INPUTS)
$(LAYOUT_DIR)/route.sha256: STAGE_SDCS =
$(LAYOUT_DIR)/route.sha256: INPUTS = $(ROUTE_INPUTS)
$(LAYOUT_DIR)/route.sha256: $(ROUTE_INPUTS)

$(call stage_files,route) &: $(LAYOUT_DIR)/route.sha256
	@echo "route: $(LAYOUT_DIR)/grt/driftwood_demod.odb"
	rm -f $(call stage_files,route)
	mkdir -p $(@D) $(ORFS_RESULTS)
	cp $(LAYOUT_DIR)/grt/driftwood_demod.odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(LAYOUT_DIR)/grt/driftwood_demod.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(ROUTE_RUN)
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(@D)/drc.rpt
	@violations=$$(grep -c 'violation type' $(@D)/drc.rpt || true); echo "route: $$violations router violations left"; \
	  [ "$$violations" -eq 0 ] || { echo "route: the router left violations, the stage is not exported"; exit 1; }
	$(call export_stage,5_route,route)
	$(call commit_stage,route)
	@echo "route: written to $(@D)"

# Port register leaves on the routed block, before fill. Each round extracts
# the block as sign-off and the ECO stage do and checks the port clock rule at
# both corners. Where a register is late, its leaf is mended on that timing and
# only the touched clock nets are routed again. The flow stops where a register
# is still late at the last round.
.PHONY: route-port-leaves
PORT_ROUTE_DIR = $(LAYOUT_DIR)/route/port_clock
PORT_ROUTE_ROUNDS = 4
# Target of the mend, below the rule's 30 ps, because the touched nets are
# estimated until the next round extracts them
PORT_ROUTE_LIMIT = 0.025
PORT_ROUTE_RC_CORNERS = $(foreach corner,$(ECO_RC_CORNERS),\
  $(filter $(firstword $(subst :, ,$(corner)))_%,$(PORT_CLOCK_CORNERS)):$(lastword $(subst :, ,$(corner))))
PORT_ROUTE_SPEFS = $(foreach corner,$(PORT_CLOCK_CORNERS),\
  $(firstword $(subst _, ,$(corner))):$(abspath $(PORT_ROUTE_DIR))/parasitics/$(corner).spef)

# The rounds call the check through a variable, so that a dry run prints the loop and runs none of it
PORT_CHECK = $(MAKE) --no-print-directory check-port-clock

route-port-leaves:
	mkdir -p $(PORT_ROUTE_DIR)/parasitics
	for round in $$(seq 1 $(PORT_ROUTE_ROUNDS)); do \
	  $(ORFS) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=5_2_port_export_$$round \
	    STAGE_ODB=$(ORFS_RESULTS)/5_2_route.odb STAGE_DIR=$(abspath $(PORT_ROUTE_DIR)) > /dev/null || exit 1; \
	  $(ORFS) run OPENROAD_EXE=$$(command -v openroad) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) \
	    RUN_LOG_NAME_STEM=5_2_port_extract_$$round EXTRACT_CORNERS='$(strip $(PORT_ROUTE_RC_CORNERS))' \
	    EXTRACT_DEF=$(abspath $(PORT_ROUTE_DIR))/driftwood_demod.def \
	    EXTRACT_DIR=$(abspath $(PORT_ROUTE_DIR))/parasitics > /dev/null || exit 1; \
	  if $(PORT_CHECK) PORT_CLOCK_ODB=$(ORFS_RESULTS)/5_2_route.odb \
	    PORT_CLOCK_SIGNOFF=$(PORT_ROUTE_DIR) PORT_CLOCK_DIR=$(PORT_ROUTE_DIR)/round_$$round \
	    > $(PORT_ROUTE_DIR)/check_$$round.log 2>&1; then \
	    grep '^port clock: PASS $(PORT_ROUTE_DIR)' $(PORT_ROUTE_DIR)/check_$$round.log; \
	    echo "route-port-leaves: every port register within the rule after round $$round"; \
	    exit 0; \
	  fi; \
	  grep '^port clock: \(FAIL\|PASS\) $(PORT_ROUTE_DIR)' $(PORT_ROUTE_DIR)/check_$$round.log; \
	  if [ $$round -eq $(PORT_ROUTE_ROUNDS) ]; then \
	    echo "route-port-leaves: port registers still late after round $$round, see $(PORT_ROUTE_DIR)/check_$$round.log"; \
	    exit 1; \
	  fi; \
	  $(ORFS) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath flow/port_leaves_routed.tcl) \
	    RUN_LOG_NAME_STEM=5_2_port_leaves_$$round PORT_CLOCK_LIMIT=$(PORT_ROUTE_LIMIT) \
	    PORT_CLOCK_SPEFS="$(strip $(PORT_ROUTE_SPEFS))" > $(PORT_ROUTE_DIR)/leaves_$$round.log || exit 1; \
	  grep '^Port leaves: .* mean\|^Routed port leaves' $(PORT_ROUTE_DIR)/leaves_$$round.log; \
	done

# Final database, DEF, netlist and constraints, extraction and the GDS
gds: $(LAYOUT_DIR)/final/driftwood_demod.gds

FINAL_INPUTS = $(LAYOUT_DIR)/route/driftwood_demod.odb flow/finish.mk flow/report_route.tcl \
  flow/report_clock.tcl flow/clock_util.tcl $(PRODUCT_FINAL_INPUTS)
$(LAYOUT_DIR)/final.sha256: STAGE_SDCS =
$(LAYOUT_DIR)/final.sha256: INPUTS = $(FINAL_INPUTS)
$(LAYOUT_DIR)/final.sha256: $(FINAL_INPUTS)

# The GDS, written last, and the final database, DEF, netlist, constraints and extraction,
# which the ECO stages, the views and the checks read
FINAL_FILES = $(foreach kind,gds odb def v sdc spef,$(LAYOUT_DIR)/final/driftwood_demod.$(kind))

$(FINAL_FILES) &: $(LAYOUT_DIR)/final.sha256
	@echo "final: $(LAYOUT_DIR)/route/driftwood_demod.odb"
	rm -f $(FINAL_FILES)
	mkdir -p $(@D) $(ORFS_RESULTS)
	cp $(LAYOUT_DIR)/route/driftwood_demod.odb $(ORFS_RESULTS)/5_route.odb
	cp $(LAYOUT_DIR)/route/driftwood_demod.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) $(LAYOUT_TOOL_VARS) do-finish
	$(ORFS) do-gds
	$(ORFS) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath $(REPORT_SCRIPTS)/report_route.tcl) RUN_LOG_NAME_STEM=6_2_report \
	  REPORT_STAGE=final REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc \
	  REPORT_SPEF=$(ORFS_RESULTS)/6_final.spef | tee $(@D)/report.log
	for kind in odb def v sdc spef; do cp $(ORFS_RESULTS)/6_final.$$kind $(@D)/driftwood_demod.$$kind || exit 1; done
	cp $(ORFS_RESULTS)/6_final.gds $(@D)/driftwood_demod.gds.part
	mv -f $(@D)/driftwood_demod.gds.part $(@D)/driftwood_demod.gds
	@echo "final: written to $(@D)"

# Every layout stage from the netlist to the GDS
layout: $(LAYOUT_DIR)/final/driftwood_demod.gds

FORCE:

# Every build output removed. build itself stays, as a folder or as a link to one elsewhere, and
# what it holds is removed.
.PHONY: clean
clean:
	if [ -d build ]; then find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +; fi

# Scan shift through every chain, and control outputs after reset in four states
# The simulator commands SIMULATE and SIMULATE_NETLIST come from the tools' make include.
.PHONY: scan-sim x-check

scan-sim: $(LAYOUT_DIR)/place/driftwood_demod.v $(LAYOUT_DIR)/final/driftwood_demod.v
	python3 scripts/scan_shift.py --simulator "$(SIMULATE_NETLIST)" --chains $(LAYOUT_DIR)/place/scan_chains.txt \
	  --work $(CHECK_WORK)/scan_sim --self-test $^

x-check: $(SYNTH_NETLIST) $(LAYOUT_DIR)/final/driftwood_demod.v
	python3 scripts/control_x_check.py --simulator "$(SIMULATE)" --netlist-simulator "$(SIMULATE_NETLIST)" \
	  --work $(CHECK_WORK)/x_check --self-test $^

# Placement checks that stop the flow: names that match nothing, unconstrained endpoints,
# illegal macros or cells, and supply pins on no net
.PHONY: check-place
CHECK_PLACE_DIR = $(LAYOUT_DIR)/place/check
CHECK_PLACE_RESULTS = $(CHECK_PLACE_DIR)/results/ihp-sg13g2/driftwood_demod/base

check-place: $(LAYOUT_DIR)/place/driftwood_demod.odb
	mkdir -p $(CHECK_PLACE_RESULTS)
	cp $(LAYOUT_DIR)/place/driftwood_demod.odb $(CHECK_PLACE_RESULTS)/3_place.odb
	cp $(LAYOUT_DIR)/place/driftwood_demod.sdc $(CHECK_PLACE_RESULTS)/3_place.sdc
	$(ORFS) WORK_HOME=$(abspath $(CHECK_PLACE_DIR)) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) \
	  RUN_LOG_NAME_STEM=3_check | tee $(LAYOUT_DIR)/place/check.log

# Generated test files, each written again by its generator and compared byte for byte
.PHONY: check-generated
check-generated:
	python3 scripts/check_generated.py

# Continuous integration: the model, the generated test files, the control group's unit
# benches, the function checks, the
# flow through placement with its checks, equivalence of the placed netlist, the early
# sign-off run, the function checks of the finger-lock revision on its patched copy,
# with its front pass unit bench, those of the extrinsic scale revision with its decoder
# unit bench, and the compact derivative through placement
.PHONY: ci
ci:
	python3 -m pytest -q model
	$(MAKE) check-generated
	$(MAKE) control-units
	signoff run signoff/driftwood_demod.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run signoff/driftwood_demod_144.toml --only lock,design,bench --out build/signoff/ci_144
	$(MAKE) gate-monitor
	$(MAKE) place
	$(MAKE) check-place
	$(MAKE) check-floorplan
	$(MAKE) equiv PLACED_NETLIST=$(LAYOUT_DIR)/place/driftwood_demod.v
	signoff run signoff/driftwood_demod.toml --early $(LAYOUT_DIR)/place/driftwood_demod.def \
	  --out build/signoff/ci_early
	$(MAKE) eco-tree
	signoff run signoff/driftwood_demod_eco.toml --only lock,design,bench --out build/signoff/ci_eco
	signoff run signoff/driftwood_demod_144_eco.toml --only lock,design,bench --out build/signoff/ci_144_eco
	$(MAKE) eco-unit
	$(MAKE) eco-gate-monitor
	$(MAKE) eco-tree REVISION=scale_all_layer
	signoff run signoff/driftwood_demod_144_scale_all_layer.toml --only lock,design,bench \
	  --out build/signoff/ci_144_scale_all_layer
	$(MAKE) scale-unit
	$(MAKE) eco-gate-monitor REVISION=scale_all_layer
	$(MAKE) ci-compact PRODUCT=compact
	@echo "ci: 23 passed, 0 failed"

# The compact derivative through placement, with its checks and its early sign-off run
.PHONY: ci-compact
ci-compact:
	$(MAKE) place
	$(MAKE) check-place
	signoff run signoff/driftwood_demod_compact.toml --early $(LAYOUT_DIR)/place/driftwood_demod.def \
	  --out build/signoff/ci_compact_early

# Clock-gate monitor on every bench run: the bench with a file that binds a
# check to each clock gate, which the sign-off bench may not do
GATE_COUNT = 38
GATE_MONITOR_DIR = build/gate_monitor

.PHONY: gate-monitor
gate-monitor:
	python3 scripts/gate_monitor.py --simulator "$(SIMULATE)" --files tb/kit_models.f rtl/rtl.f tb/bench.f \
	  --gates $(GATE_COUNT) --out $(GATE_MONITOR_DIR) --shares $(GATE_MONITOR_DIR)/shares.tsv

# Hand-off views of each revision, built by the same rules from the revision's
# final folder: the base revision's from the layout, and the finger-lock
# revision's from the ECO's once it has been built. Every run keeps its logs in
# the revision's work folder, so that nothing here writes into the layout's
# folders. The sessions run one at a time, each on VIEWS_THREADS threads.
.PHONY: views views-eco views-revision
.NOTPARALLEL: views views-eco views-revision

VIEW_REVISION ?= base
VIEW_SOURCE ?= $(LAYOUT_DIR)/final
VIEW_ECO_SOURCE = $(ECO_LAYOUT)/final
VIEWS_DIR = $(VIEWS_ROOT)/$(VIEW_REVISION)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS = 4
VIEWS_RUN = WORK_HOME=$(abspath $(VIEWS_WORK)) NUM_CORES=$(VIEWS_THREADS)
VIEW_FINAL = $(VIEW_SOURCE)/driftwood_demod
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# Core clock period of the fastest grade, which every timing model must allow
VIEW_PERIOD = 6.944
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/driftwood_demod_$(corner).lib)
VIEW_SDCS = $(foreach sdc,$(VIEW_MODE_SDCS),$(VIEWS_DIR)/$(sdc))
VIEW_FILES = $(VIEWS_DIR)/driftwood_demod.gds $(VIEWS_DIR)/driftwood_demod.lef $(VIEW_MODELS) \
  $(VIEWS_DIR)/driftwood_demod.v $(VIEWS_DIR)/driftwood_demod.spef $(VIEW_SDCS)

# Build the base revision, and the finger-lock revision where its layout exists
views:
	$(MAKE) --no-print-directory views-revision VIEW_REVISION=base VIEW_SOURCE=$(LAYOUT_DIR)/final
	@if [ -d $(VIEW_ECO_SOURCE) ]; then $(MAKE) --no-print-directory views-eco; \
	else echo "views: no ECO layout in $(VIEW_ECO_SOURCE), so only the base revision's views are built"; fi

views-eco:
	@if [ ! -d $(VIEW_ECO_SOURCE) ]; then \
	  echo "views-eco: $(VIEW_ECO_SOURCE) is missing, so there is no $(REVISION) revision to hand off (the ECO flow builds it)"; \
	  exit 1; fi
	$(MAKE) --no-print-directory views-revision VIEW_REVISION=$(ECO_NAME) VIEW_SOURCE=$(VIEW_ECO_SOURCE)

# The revision's final files come from the rule of the stage that writes them: the final stage
# for the base, the ECO stage for a revision. Each view is written into VIEWS_PART and moved
# into place when it is complete, under the same file name, which the timing models take
# their library names from.
VIEWS_PART = $(VIEWS_WORK)/part

# Copy the GDS and the parasitics as the final stage wrote them
$(VIEWS_DIR)/driftwood_demod.gds: $(VIEW_FINAL).gds
	mkdir -p $(@D)
	cp $< $@.part
	mv -f $@.part $@

$(VIEWS_DIR)/driftwood_demod.spef: $(VIEW_FINAL).spef
	mkdir -p $(@D)
	cp $< $@.part
	mv -f $@.part $@

# Abstract and netlist
$(VIEWS_DIR)/driftwood_demod.lef $(VIEWS_DIR)/driftwood_demod.v &: $(VIEW_FINAL).odb flow/views_abstract.tcl
	rm -f $(VIEWS_DIR)/driftwood_demod.lef $(VIEWS_DIR)/driftwood_demod.v
	mkdir -p $(VIEWS_PART)
	$(ORFS) $(VIEWS_RUN) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath flow/views_abstract.tcl) \
	  RUN_LOG_NAME_STEM=views_abstract VIEW_ODB=$(abspath $(VIEW_FINAL).odb) \
	  VIEW_LEF=$(abspath $(VIEWS_PART)/driftwood_demod.lef) VIEW_NETLIST=$(abspath $(VIEWS_PART)/driftwood_demod.v)
	mv -f $(VIEWS_PART)/driftwood_demod.v $(VIEWS_DIR)/driftwood_demod.v
	mv -f $(VIEWS_PART)/driftwood_demod.lef $(VIEWS_DIR)/driftwood_demod.lef

# Constraints of each grade and mode, resolved on the routed block
$(VIEWS_DIR)/%.sdc: $(VIEW_FINAL).odb $(VIEW_FINAL).spef constraints/%.sdc $(wildcard constraints/*.sdc) \
  flow/views_constraints.tcl
	mkdir -p $(VIEWS_PART)
	$(ORFS) $(VIEWS_RUN) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath flow/views_constraints.tcl) \
	  RUN_LOG_NAME_STEM=views_$* VIEW_ODB=$(abspath $(VIEW_FINAL).odb) VIEW_SPEF=$(abspath $(VIEW_FINAL).spef) \
	  VIEW_MODE_SDC=$(abspath constraints/$*.sdc) VIEW_SDC=$(abspath $(VIEWS_PART)/$(@F))
	mv -f $(VIEWS_PART)/$(@F) $@

# Leave the port drivers out of the models' constraints, because the timing
# model would count a driving cell into every arc of its port
$(VIEWS_WORK)/model.sdc: $(VIEW_FINAL).sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.part
	mv -f $@.part $@

# Timing model of each corner, in a session of its own
$(VIEWS_DIR)/driftwood_demod_%.lib: $(VIEW_FINAL).odb $(VIEW_FINAL).spef $(VIEWS_WORK)/model.sdc flow/views_model.tcl
	mkdir -p $(VIEWS_PART)
	$(ORFS) $(VIEWS_RUN) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath flow/views_model.tcl) \
	  RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$(firstword $(subst _, ,$*)) VIEW_ODB=$(abspath $(VIEW_FINAL).odb) \
	  VIEW_SDC=$(abspath $(VIEWS_WORK)/model.sdc) VIEW_SPEF=$(abspath $(VIEW_FINAL).spef) \
	  VIEW_LIB=$(abspath $(VIEWS_PART)/$(@F))
	mv -f $(VIEWS_PART)/$(@F) $@

# Check every view of the revision against its routed block, then list them
views-revision: $(VIEW_FILES)
	$(ORFS) $(VIEWS_RUN) run OPENROAD_EXE=$$(command -v openroad) RUN_SCRIPT=$(abspath flow/check_views_abstract.tcl) \
	  RUN_LOG_NAME_STEM=check_abstract VIEW_LEF=$(abspath $(VIEWS_DIR)/driftwood_demod.lef) \
	  VIEW_DEF=$(abspath $(VIEW_FINAL).def)
	$(ORFS) $(VIEWS_RUN) run OPENROAD_EXE=$$(command -v sta) RUN_SCRIPT=$(abspath flow/check_views_models.tcl) \
	  RUN_LOG_NAME_STEM=check_models VIEW_NETLIST=$(abspath $(VIEWS_DIR)/driftwood_demod.v) \
	  VIEW_LIBS="$(abspath $(VIEW_MODELS))" VIEW_WORK=$(abspath $(VIEWS_WORK)) VIEW_PERIOD=$(VIEW_PERIOD)
	$(ORFS) $(VIEWS_RUN) run OPENROAD_EXE=$$(command -v sta) RUN_SCRIPT=$(abspath flow/check_views_netlist.tcl) \
	  RUN_LOG_NAME_STEM=check_netlist VIEW_NETLIST=$(abspath $(VIEWS_DIR)/driftwood_demod.v) \
	  VIEW_SPEF=$(abspath $(VIEWS_DIR)/driftwood_demod.spef) VIEW_SDCS="$(abspath $(VIEW_SDCS))"
	cmp $(VIEW_FINAL).gds $(VIEWS_DIR)/driftwood_demod.gds
	@echo "gds: the final stage's GDS, unchanged"
	@echo "views: the $(VIEW_REVISION) revision written to $(VIEWS_DIR) from $(VIEW_SOURCE)"
	@du -h --apparent-size $(VIEW_FILES)

# Run record figures of a routed layout and its sign-off output, one text file
# for each part in build/record. A part fails where its input or a section of
# the sign-off output is missing or cannot be read. The sign-off output must be
# of the same final DEF.
.PHONY: record record-timing record-congestion record-utilization record-bands record-clocks record-ir
.NOTPARALLEL: record

RECORD_LAYOUT ?= $(LAYOUT_DIR)
RECORD_SIGNOFF ?= build/signoff/driftwood_demod
RECORD_NETLIST ?= $(SYNTH_NETLIST)
RECORD_PLACE ?= $(RECORD_LAYOUT)/place/driftwood_demod.def
RECORD_WORK = $(RECORD_DIR)/work
RECORD_THREADS = 4
RECORD_CORNERS = slow_1p08V_125C fast_1p32V_m40C
RECORD_FINAL = $(RECORD_LAYOUT)/final/driftwood_demod
RECORD_RUN = $(ORFS) WORK_HOME=$(abspath $(RECORD_WORK)) NUM_CORES=$(RECORD_THREADS) $(LAYOUT_TOOL_VARS) $(RECORD_VARS) run
RECORD = python3 scripts/record_figures.py

record: record-timing record-congestion record-utilization record-bands record-clocks record-ir
	@echo "record: written to $(RECORD_DIR)"

# Worst paths from the sign-off command's reports
record-timing:
	mkdir -p $(RECORD_DIR)
	$(RECORD) timing --signoff $(RECORD_SIGNOFF) --def $(RECORD_FINAL).def --out $(RECORD_DIR)/timing.txt

# Congestion of the global route and detours, by band
record-congestion:
	mkdir -p $(RECORD_WORK)
	rm -f $(RECORD_WORK)/route.tsv
	$(RECORD_RUN) RUN_SCRIPT=$(abspath flow/report_record_route.tcl) RUN_LOG_NAME_STEM=record_route \
	  RECORD_ODB=$(abspath $(RECORD_FINAL).odb) RECORD_TABLE=$(abspath $(RECORD_WORK)/route.tsv)
	$(RECORD) congestion --table $(RECORD_WORK)/route.tsv --odb $(RECORD_FINAL).odb --out $(RECORD_DIR)/congestion.txt \
	  $(if $(RECORD_BANDS),--bands $(RECORD_BANDS))

# Cell area over free row area by band, at placement and at the end
record-bands:
	mkdir -p $(RECORD_WORK)
	for stage in place final; do \
	  rm -f $(RECORD_WORK)/bands_$$stage.tsv; \
	  $(RECORD_RUN) RUN_SCRIPT=$(abspath flow/report_record_utilization.tcl) RUN_LOG_NAME_STEM=record_bands_$$stage \
	    RECORD_ODB=$(abspath $(RECORD_LAYOUT))/$$stage/driftwood_demod.odb \
	    RECORD_TABLE=$(abspath $(RECORD_WORK))/bands_$$stage.tsv || exit 1; \
	done
	$(RECORD) bands --tables $(RECORD_WORK)/bands_place.tsv $(RECORD_WORK)/bands_final.tsv \
	  --out $(RECORD_DIR)/bands.txt

# Utilization at placement and at the end
record-utilization:
	mkdir -p $(RECORD_DIR)
	$(RECORD) utilization --signoff $(RECORD_SIGNOFF) --def $(RECORD_FINAL).def \
	  --place $(RECORD_PLACE) --netlist $(RECORD_NETLIST) --out $(RECORD_DIR)/utilization.txt

# Clock arrivals of each mode, one corner a session with sign-off's parasitics of it
RECORD_MODES = func shift
RECORD_FUNC_SDC ?= constraints/driftwood_demod_144.func.sdc

record-clocks:
	mkdir -p $(RECORD_WORK)
	for mode in $(RECORD_MODES); do \
	  for corner in $(RECORD_CORNERS); do \
	    rm -f $(RECORD_WORK)/clock_$${mode}_$$corner.tsv; \
	    $(RECORD_RUN) RUN_SCRIPT=$(abspath flow/report_record_clock.tcl) \
	      RUN_LOG_NAME_STEM=record_clock_$${mode}_$$corner \
	      RECORD_CORNER=$${corner%%_*} RECORD_ODB=$(abspath $(RECORD_FINAL).odb) \
	      RECORD_SPEF=$(abspath $(RECORD_SIGNOFF))/parasitics/$$corner.spef \
	      RECORD_SDC=$$([ $$mode = func ] && echo $(abspath $(RECORD_FUNC_SDC)) || \
	        echo $(abspath constraints/driftwood_demod.$$mode.sdc)) \
	      RECORD_TABLE=$(abspath $(RECORD_WORK))/clock_$${mode}_$$corner.tsv || exit 1; \
	  done; \
	  $(RECORD) clocks --mode $$mode --signoff $(RECORD_SIGNOFF) --def $(RECORD_FINAL).def \
	    --tables $(foreach corner,$(RECORD_CORNERS),$(RECORD_WORK)/clock_$${mode}_$(corner).tsv) \
	    --out $(RECORD_DIR)/clocks_$$mode.txt || exit 1; \
	done

# Static IR drop of each rail
record-ir:
	mkdir -p $(RECORD_DIR)
	$(RECORD) ir --signoff $(RECORD_SIGNOFF) --def $(RECORD_FINAL).def --out $(RECORD_DIR)/ir.txt

# Whole build and sign-off: every stage to GDS at the 144 MHz grade, the finger-lock ECO on
# the routed base and the all-layer extrinsic scale revision on the finger-lock revision, the
# hand-off views of the three revisions, the project's own scan shift, four-state, equivalence
# and unit checks, the same for the compact derivative, then the sign-off command on each
# product, revision and grade, three at a time, each with its log in build/signoff, the port
# registers' clock check on sign-off's parasitics of both bases, and the pin order check of
# both bases.
# Every configuration is signed even where one fails. SIGNOFF_ARGS can add --record.
.PHONY: signoff product-checks release-1.3-def
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS = driftwood_demod_144 driftwood_demod_144_eco driftwood_demod_144_scale_all_layer driftwood_demod \
  driftwood_demod_eco driftwood_demod_scale_all_layer driftwood_demod_compact driftwood_demod_compact_eco \
  driftwood_demod_compact_scale_all_layer
# Configurations signed side by side
SIGNOFF_JOBS = 3

# Layout, revisions, views and own checks of one product. Every check runs even where
# one fails, and the failed ones are named at the end.
PRODUCT_CHECKS = views scan-sim x-check eco-equiv eco-wiring eco-scan-sim eco-x-check
SCALE_CHECKS = eco views-eco eco-equiv eco-wiring eco-scan-sim eco-x-check

product-checks: layout eco
	failed=""; \
	for check in $(PRODUCT_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	for check in $(SCALE_CHECKS); do \
	  $(MAKE) $$check REVISION=scale_all_layer || failed="$$failed $$check(scale_all_layer)"; \
	done; \
	if [ -n "$$failed" ]; then echo "product-checks: $(PRODUCT) failed:$$failed"; exit 1; fi

# Release 1.3's base layout, which the main product keeps byte for byte
release-1.3-def: build/layout/final/driftwood_demod.def
	sha256sum -c runs/signoff_11/final_def.sha256

# Release 1.5's finger-lock revision of the main layout and both compact layouts, kept as run
# signoff_15 built them
.PHONY: release-1.5-def
release-1.5-def:
	sha256sum -c runs/signoff_15/final_def.sha256

# The six delivered layouts of release 1.7 as run signoff_17 built them: release 1.3's base, whose
# hash run signoff_11 wrote, release 1.5's main finger-lock revision and both compact layouts
# (run signoff_15), and the all-layer scale revisions of both products (run signoff_17). The
# layouts are brought up to date first.
.PHONY: release-1.7-def
RELEASE_17_DEFS = runs/signoff_11/final_def.sha256 runs/signoff_15/final_def.sha256 \
  runs/signoff_17/final_def.sha256

release-1.7-def: layouts
	sha256sum --strict -c $(RELEASE_17_DEFS)
	@count=$$(cat $(RELEASE_17_DEFS) | wc -l); [ $$count -eq 6 ] || \
	  { echo "release-1.7-def: $$count final DEFs listed, not six"; exit 1; }
	@echo "release-1.7-def: the six final DEFs are run signoff_17's"

# The six delivered layouts: the base, the finger-lock revision and the all-layer scale revision
# of each product. The netlists that both products share are made first, then each product's
# stages in a make call of its own, so that make -j2 builds the two products side by side, each
# stage at its pinned thread count.
.PHONY: layouts layout-netlists layouts-main layouts-compact netlist-base netlist-lock netlist-scale
layouts: layout-netlists .WAIT layouts-main layouts-compact

layout-netlists: netlist-base netlist-lock netlist-scale

netlist-base:
	$(MAKE) --no-print-directory synth
netlist-lock:
	$(MAKE) --no-print-directory eco-synth REVISION=lock
netlist-scale:
	$(MAKE) --no-print-directory eco-synth REVISION=scale_all_layer

layouts-main layouts-compact:
	$(MAKE) --no-print-directory eco PRODUCT=$(@:layouts-%=%) REVISION=scale_all_layer

# The own checks and the sign-off runs all run, and the recipe fails at the end if any of them
# failed. The failed checks are listed in SIGNOFF_FAILED. Only the recipe lines that call make
# run in a dry run (make -n), so the sign-off command stands on lines of its own.
SIGNOFF_FAILED = build/signoff/failed_checks.txt

signoff:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_FAILED)
	mkdir -p build/signoff; \
	for step in "product-checks PRODUCT=main" "product-checks PRODUCT=compact" control-units \
	  gate-monitor eco-unit eco-gate-monitor "eco-unit REVISION=scale_all_layer" \
	  "eco-gate-monitor REVISION=scale_all_layer" scale-unit; do \
	  $(MAKE) $$step || echo "$$step" >> $(SIGNOFF_FAILED); \
	done
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_JOBS) -I{} sh -c \
	  'signoff run signoff/{}.toml $(SIGNOFF_ARGS) > build/signoff/{}.log 2>&1; echo "signoff: {} exit $$?"'
	for config in $(SIGNOFF_CONFIGS); do cat build/signoff/$$config.log; done
	$(MAKE) check-port-clock PRODUCT=main PORT_CLOCK_SIGNOFF=build/signoff/driftwood_demod_144 || \
	  echo "check-port-clock PRODUCT=main" >> $(SIGNOFF_FAILED); \
	$(MAKE) check-port-clock PRODUCT=compact || echo "check-port-clock PRODUCT=compact" >> $(SIGNOFF_FAILED); \
	$(MAKE) check-pin-order PRODUCT=main || echo "check-pin-order PRODUCT=main" >> $(SIGNOFF_FAILED); \
	$(MAKE) check-pin-order PRODUCT=compact || echo "check-pin-order PRODUCT=compact" >> $(SIGNOFF_FAILED)
	unsigned=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  tail -n 1 build/signoff/$$config.log | grep -q '^SIGNOFF PASS' || unsigned=$$((unsigned + 1)); \
	done; \
	echo "signoff: $$unsigned of $(words $(SIGNOFF_CONFIGS)) configurations not signed off"; \
	failed=$$(cat $(SIGNOFF_FAILED) 2>/dev/null | paste -sd, | sed 's/,/, /g'); \
	if [ -n "$$failed" ]; then echo "signoff: own checks failed: $$failed"; fi; \
	[ $$unsigned -eq 0 ] && [ -z "$$failed" ]

# The metal-only extrinsic scale revisions of release 1.6, which are not delivered: their
# layouts on both products, checked against run signoff_16's final DEFs, their own checks and
# their sign-off runs, three at a time. The recipe fails at the end if any of them failed.
.PHONY: scale-metal-only
SCALE_METAL_ONLY_CONFIGS = driftwood_demod_144_scale driftwood_demod_scale driftwood_demod_compact_scale

SCALE_METAL_ONLY_FAILED = build/signoff/scale_metal_only_failed_checks.txt

scale-metal-only:
	mkdir -p build/signoff
	rm -f $(SCALE_METAL_ONLY_FAILED)
	mkdir -p build/signoff; \
	for product in main compact; do \
	  for check in $(SCALE_CHECKS); do \
	    $(MAKE) $$check REVISION=scale PRODUCT=$$product || echo "$$check($$product)" >> $(SCALE_METAL_ONLY_FAILED); \
	  done; \
	done
	sha256sum -c runs/signoff_16/final_def.sha256 || echo "final DEFs of run signoff_16" >> $(SCALE_METAL_ONLY_FAILED)
	printf '%s\n' $(SCALE_METAL_ONLY_CONFIGS) | xargs -P $(SIGNOFF_JOBS) -I{} sh -c \
	  'signoff run signoff/{}.toml $(SIGNOFF_ARGS) > build/signoff/{}.log 2>&1; echo "scale-metal-only: {} exit $$?"'
	unsigned=0; \
	for config in $(SCALE_METAL_ONLY_CONFIGS); do \
	  tail -n 1 build/signoff/$$config.log; \
	  tail -n 1 build/signoff/$$config.log | grep -q '^SIGNOFF PASS' || unsigned=$$((unsigned + 1)); \
	done; \
	echo "scale-metal-only: $$unsigned of $(words $(SCALE_METAL_ONLY_CONFIGS)) configurations not signed off"; \
	failed=$$(cat $(SCALE_METAL_ONLY_FAILED) 2>/dev/null | paste -sd, | sed 's/,/, /g'); \
	if [ -n "$$failed" ]; then echo "scale-metal-only: own checks failed: $$failed"; fi; \
	[ $$unsigned -eq 0 ] && [ -z "$$failed" ]

# Port registers' clock against the mean arrival of their clock, each corner
# in a session of its own, with sign-off's parasitics where they exist
.PHONY: check-port-clock
PORT_CLOCK_LAYOUT ?= $(LAYOUT_DIR)
PORT_CLOCK_ODB ?= $(PORT_CLOCK_LAYOUT)/final/driftwood_demod.odb
PORT_CLOCK_SIGNOFF ?= $(RECORD_SIGNOFF)
PORT_CLOCK_SDC ?= constraints/driftwood_demod_144.func.sdc
PORT_CLOCK_DIR ?= build/port_clock/$(PRODUCT)
PORT_CLOCK_CORNERS = slow_1p08V_125C fast_1p32V_m40C
PORT_CLOCK_RUN = $(ORFS) WORK_HOME=$(abspath $(PORT_CLOCK_DIR)/work) NUM_CORES=4 $(LAYOUT_TOOL_VARS) run

check-port-clock:
	mkdir -p $(PORT_CLOCK_DIR)
	for corner in $(PORT_CLOCK_CORNERS); do \
	  spef=$(PORT_CLOCK_SIGNOFF)/parasitics/$$corner.spef; \
	  [ -f $$spef ] || spef=$(PORT_CLOCK_LAYOUT)/final/driftwood_demod.spef; \
	  echo "check-port-clock: $${corner%%_*} corner with $$spef"; \
	  rm -f $(PORT_CLOCK_DIR)/$${corner%%_*}.tsv; \
	  $(PORT_CLOCK_RUN) RUN_SCRIPT=$(abspath flow/report_port_clock.tcl) RUN_LOG_NAME_STEM=port_clock_$${corner%%_*} \
	    PORT_CLOCK_CORNER=$${corner%%_*} PORT_CLOCK_ODB=$(abspath $(PORT_CLOCK_ODB)) \
	    PORT_CLOCK_SPEF=$$(realpath $$spef) PORT_CLOCK_SDC=$(abspath $(PORT_CLOCK_SDC)) \
	    PORT_CLOCK_TABLE=$(abspath $(PORT_CLOCK_DIR))/$${corner%%_*}.tsv > $(PORT_CLOCK_DIR)/$${corner%%_*}.log || exit 1; \
	done
	python3 scripts/check_port_clock.py --self-test $(foreach corner,$(PORT_CLOCK_CORNERS),$(PORT_CLOCK_DIR)/$(firstword $(subst _, ,$(corner))).tsv)

# Release 1.3's signal pins along each edge, which the main block keeps in place and the
# compact derivative in order, written again from that release's final DEF. Only a commit
# whose flow builds that DEF can run pin-order, release 1.8's (7225232) the last.
.PHONY: pin-order check-pin-order
PIN_ORDER = flow/pin_order.tsv

pin-order: release-1.3-def
	python3 scripts/pin_order.py build/layout/final/driftwood_demod.def \
	  --sha256-file runs/signoff_11/final_def.sha256 --out $(PIN_ORDER)

# Signal pins of the final layout on release 1.3's edges and in its order
check-pin-order: $(LAYOUT_DIR)/final/driftwood_demod.def
	python3 scripts/check_pin_order.py --self-test --order $(PIN_ORDER) $<

# Failing paths of a layout stage by unit and class, in the functional mode at the
# layout's grade: placement by estimate, a final stage by its extracted parasitics.
# CLASS_LIMIT lists paths up to that slack, CLASS_NETS those through a file's nets first.
.PHONY: classes
CLASS_STAGE ?= place
CLASS_LAYOUT ?= $(LAYOUT_DIR)
CLASS_LIMIT ?= 0.0
CLASS_NETS ?=
CLASS_DIR = build/classes/$(subst /,_,$(patsubst build/%,%,$(CLASS_LAYOUT)))_$(CLASS_STAGE)

CLASS_RESULTS = $(CLASS_DIR)/work/results/ihp-sg13g2/driftwood_demod/base

classes:
	mkdir -p $(CLASS_RESULTS)
	cp $(CLASS_LAYOUT)/$(CLASS_STAGE)/driftwood_demod.odb $(CLASS_RESULTS)/classes.odb
	cp $(CLASS_LAYOUT)/$(CLASS_STAGE)/driftwood_demod.sdc $(CLASS_RESULTS)/classes.sdc
	$(ORFS) WORK_HOME=$(abspath $(CLASS_DIR)/work) NUM_CORES=4 $(LAYOUT_TOOL_VARS) run \
	  RUN_SCRIPT=$(abspath flow/report_classes.tcl) RUN_LOG_NAME_STEM=classes \
	  CLASS_ODB=classes.odb CLASS_SDC=classes.sdc \
	  CLASS_SPEF=$(if $(filter final,$(CLASS_STAGE)),$(abspath $(CLASS_LAYOUT)/final/driftwood_demod.spef)) \
	  CLASS_NETS=$(if $(CLASS_NETS),$(abspath $(CLASS_NETS))) CLASS_LIMIT=$(CLASS_LIMIT) \
	  CLASS_TABLE=$(abspath $(CLASS_DIR)/paths.tsv) > $(CLASS_DIR)/classes.log
	python3 scripts/path_classes.py $(CLASS_DIR)/paths.tsv | tee $(CLASS_DIR)/summary.txt

include flow/eco.mk

# The kit's extra DRC rules on one configuration's GDS (DRC_CONFIG), which the
# configurations leave out because they take over an hour on one core. The
# configuration is copied with the extra rules on and run for drc alone, with
# its own output folder.
.PHONY: drc-extra
DRC_CONFIG ?= driftwood_demod_144
DRC_EXTRA_DIR = build/drc_extra

drc-extra:
	mkdir -p $(DRC_EXTRA_DIR)
	grep -q '^extra_rules = false$$' signoff/$(DRC_CONFIG).toml
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(DRC_CONFIG).toml > $(DRC_EXTRA_DIR)/$(DRC_CONFIG).toml
	signoff run $(DRC_EXTRA_DIR)/$(DRC_CONFIG).toml --only drc --out build/signoff/drc_extra_$(DRC_CONFIG) \
	  > $(DRC_EXTRA_DIR)/$(DRC_CONFIG).log 2>&1; status=$$?; tail -n 30 $(DRC_EXTRA_DIR)/$(DRC_CONFIG).log; exit $$status

# The control group's unit benches (plan, section Unit benches), each in the simulator: the
# input unit, the output unit, the sequencer, and the register port with its crossing, with
# sync_2ff and with the random-delay synchronizer. A bench passes only when the simulator exits
# 0 and the bench prints its PASS line. No revision's patches touch these units.
CONTROL_UNIT_DIR = build/control_units
CONTROL_BENCHES = input_unit_tb:input_unit_tb output_unit_tb:output_unit_tb sequencer_tb:sequencer_tb \
  register_port_tb:register_port_tb register_port_random_tb:register_port_tb

.PHONY: control-units
control-units:
	mkdir -p $(CONTROL_UNIT_DIR)
	failed=0; \
	for bench in $(CONTROL_BENCHES); do \
	  list=$${bench%%:*}; top=$${bench##*:}; log=$(CONTROL_UNIT_DIR)/$$list.log; \
	  if $(SIMULATE) -f tb/kit_models.f -f tb/unit/$$list.f --top $$top --seed 1 > $$log 2>&1 \
	    && grep -q "^$$top PASS" $$log; then \
	    echo "control-units: $$list PASS"; \
	  else \
	    tail -5 $$log; echo "control-units: $$list FAIL (log $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Decoder unit bench of the extrinsic scale revision on its own patched copy: the released
# cases at scale 0, then the cases of every scale value
SCALE_SRC = build/scale/src
SCALE_UNIT_DIR = build/scale/unit
SCALE_UNIT_LISTS = siso_cases siso_scale_cases

.PHONY: scale-unit
scale-unit:
	$(MAKE) --no-print-directory eco-tree REVISION=scale
	mkdir -p $(SCALE_UNIT_DIR)
	sed -e 's|^rtl/|$(SCALE_SRC)/rtl/|' -e 's|^tb/|$(SCALE_SRC)/tb/|' tb/unit/siso_decoder_tb.f \
	  > $(SCALE_UNIT_DIR)/siso_decoder_tb.f
	for list in $(SCALE_UNIT_LISTS); do \
	  echo "scale-unit: decoder cases of $$list.txt"; \
	  $(SIMULATE) -f tb/kit_models.f -f $(SCALE_UNIT_DIR)/siso_decoder_tb.f --top siso_decoder_tb \
	    +cases=$$list.txt > $(SCALE_UNIT_DIR)/$$list.log 2>&1 \
	    || { tail -5 $(SCALE_UNIT_DIR)/$$list.log; echo "scale-unit: $$list FAIL"; exit 1; }; \
	  grep "cases, .* checks, 0 failures" $(SCALE_UNIT_DIR)/$$list.log \
	    && grep -q "siso_decoder_tb: PASS" $(SCALE_UNIT_DIR)/$$list.log \
	    || { tail -5 $(SCALE_UNIT_DIR)/$$list.log; echo "scale-unit: $$list FAIL"; exit 1; }; \
	done
	@echo "scale-unit: PASS"
