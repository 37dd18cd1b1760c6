# Finger-lock ECO and the extrinsic scale ECO that follows it

# Revision: the finger-lock revision (lock), made on the routed base, or the extrinsic scale
# revision (scale), made on the routed finger-lock revision with both changes' patches. Each
# stage edits the routed database ECO_START, whose synthesized netlist is ECO_START_NETLIST.
REVISION ?= lock
ifeq ($(REVISION),lock)
ECO_NAME = eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_START = $(LAYOUT_DIR)/final
ECO_START_NETLIST = $(SYNTH_NETLIST)
ECO_START_CHAINS = $(LAYOUT_DIR)/place/scan_chains.txt
ECO_PREFIX = eco_
else ifeq ($(REVISION),scale)
ECO_NAME = scale
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/scale/*.patch))
LOCK_LAYOUT = $(subst /scale/,/eco/,$(ECO_LAYOUT))
ECO_START = $(LOCK_LAYOUT)/final
ECO_START_NETLIST = build/eco/synth/driftwood_demod.v
ECO_START_CHAINS = $(ECO_START)/scan_chains.txt
# The finger-lock stage's cells, whose new flops the layout names after their spares
ECO_START_CELLS = $(LOCK_LAYOUT)/orfs/results/ihp-sg13g2/driftwood_demod/eco/6_eco_cells.txt
ECO_PREFIX = scale_
# Reach of the spares, set for each product from its trial map (run eco_09), because the
# decoder lies where the finger-lock patch planned few spares
ECO_SPARE_REACH = $(SCALE_SPARE_REACH)
# Map every cell of the scaled extrinsic path worst path first, since synthesis built that
# path for 4 ns and the edit sees it above the default 3 ns of slack at the cells' targets
ECO_CRITICAL_SLACK = 6.0
# Kinds that no free spare offers within reach of the decoder on one product or the other,
# by the trial map of the patch onto each finger-lock revision (run eco_09)
ECO_SYNTH_SDC = constraints/driftwood_demod_scale.synth.sdc
ECO_DONT_USE = sg13g2_a21o_* sg13g2_a221oi_* sg13g2_and3_* sg13g2_and4_* sg13g2_mux2_* sg13g2_mux4_* \
  sg13g2_nand2b_* sg13g2_nand3_* sg13g2_nand3b_* sg13g2_nor2b_* sg13g2_nor3_* sg13g2_nor4_* sg13g2_or2_* \
  sg13g2_or3_* sg13g2_or4_* sg13g2_xor2_*
else ifeq ($(REVISION),scale_all_layer)
ECO_NAME = scale_all_layer
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/scale/*.patch))
LOCK_LAYOUT = $(subst /scale_all_layer/,/eco/,$(ECO_LAYOUT))
ECO_START = $(LOCK_LAYOUT)/final
ECO_START_NETLIST = build/eco/synth/driftwood_demod.v
ECO_START_CHAINS = $(ECO_START)/scan_chains.txt
ECO_START_CELLS = $(LOCK_LAYOUT)/orfs/results/ihp-sg13g2/driftwood_demod/eco/6_eco_cells.txt
ECO_PREFIX = scale_
# New cells stand at the middle of their pins. A dead cell or a free spare of the same
# function serves in place of one only where it lies as near as a legalized cell would.
ECO_SPARE_REACH = 20
ECO_DEAD_REACH = 20
# Tie cells and scan-enable nets are reached as far as the metal-only revision reached them
ECO_NET_REACH = $(SCALE_SPARE_REACH)
ECO_ROUTE_TOP = Metal5
# The scaled extrinsic path is built short, since the area-built path missed 144 MHz by
# 1.3 ns on the main block with its cells at their own places (run eco_11)
ECO_SYNTH_SDC = constraints/driftwood_demod_scale.synth.sdc
# Setup slack that the repair of the new logic aims for by its estimate
ECO_REPAIR_MARGIN = 0.3
else
$(error REVISION is lock, scale or scale_all_layer, not $(REVISION))
endif

# The scale revisions' stages read the base's files only after the finger-lock revision's make
# call has brought them up to date (see ECO_START_FILES)
ECO_WAIT = $(if $(filter scale scale_all_layer,$(REVISION)),.WAIT)

ECO_DIR = build/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_FILES = $(ECO_SRC)/rtl/rtl.f
ECO_NETLIST = $(ECO_SYNTH_DIR)/driftwood_demod.v

.PHONY: eco-tree eco-synth eco-equiv eco eco-scan-sim eco-timing eco-x-check eco-unit eco-gate-monitor eco-wiring

# Patched copy of the committed RTL, bench and design description, keyed by the committed
# content's blob names. The base is built from the work tree, so a change there that is not
# committed would be left out of the revision and undone by its patch. The build stops on one.
eco-tree: $(ECO_SRC)/design.json

ECO_TREE_PATHS = rtl tb design.json design_144.json

$(ECO_DIR)/src.sha256: FORCE
	@changed=$$(git status --porcelain -- $(ECO_TREE_PATHS)); [ -z "$$changed" ] || { echo "$$changed"; \
	  echo "eco-tree: the files above differ from the commit that the revision is copied from; commit them first"; \
	  exit 1; }
	$(call write_key,git ls-tree -r HEAD -- $(ECO_TREE_PATHS) && \
	  sha256sum $(ECO_PATCHES) scripts/eco_tree.py,eco-tree)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha256
	python3 scripts/eco_tree.py --tree $(ECO_SRC) $(ECO_PATCHES)

# Logic kinds that the revision's synthesis bars. Where the ECO stage finds no dead cell or
# spare of a patch cell's function within reach, name the kinds that the pool lacks here, such
# as sg13g2_a21o_* sg13g2_nand2b_* sg13g2_nor2b_* sg13g2_or3_*, so that every copied cell has
# spares of its function (plan section Spare cells). Release 1.2 needs none.
ECO_DONT_USE ?=

# Synthesis of the patched RTL with the base's script. The file list is read
# when the recipe runs, because the copy may not exist when make starts.
eco-synth: $(ECO_NETLIST)

# The scale revision's synthesis builds the scaled extrinsic path short, for the spread of the
# spares that carry it
ifneq ($(ECO_SYNTH_SDC),)
$(ECO_NETLIST): SYNTH_SDC = $(ECO_SYNTH_SDC)
endif

# The synthesis key holds the patched RTL, the constraint files that the revision's synthesis
# reads (its SDC and those that it sources) and the script
ECO_SYNTH_SDC_READ = $(if $(ECO_SYNTH_SDC),$(ECO_SYNTH_SDC),$(SYNTH_SDC))

$(ECO_SYNTH_DIR).sha256: $(ECO_SRC)/design.json FORCE
	$(call write_key,sdcs=$$(python3 scripts/sdc_files.py $(ECO_SYNTH_SDC_READ)) && \
	  sha256sum $(ECO_SYNTH_FILES) $$(cat $(ECO_SYNTH_FILES)) $$sdcs tools/synth.tcl && \
	  echo "$(ECO_DONT_USE) $(ECO_SYNTH_SDC)",eco-synth)

$(ECO_NETLIST): $(ECO_SYNTH_DIR).sha256
	rm -rf $@ $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DONT_USE="$(ECO_DONT_USE)" $(call synthesize,$(ECO_SYNTH_DIR),$(ECO_SYNTH_FILES))
	cat $(ECO_SYNTH_DIR)/cells.tsv

# Layout of the ECO and its checks' work folders, which another routed base (LAYOUT_DIR) can
# have in folders of its own, with the same patched RTL and synthesis
ECO_LAYOUT ?= $(ECO_DIR)/layout
ECO_CHECK_DIR ?= $(ECO_DIR)
ECO_HASH_DIR = $(dir $(ECO_LAYOUT))

# Stage input hashes, with the constraint files that a stage reads (HASH_SDCS and those that
# they source)
$(ECO_HASH_DIR)%.sha256: FORCE
	$(call write_key,sdcs=$$(python3 scripts/sdc_files.py $(HASH_SDCS)) && sha256sum $(INPUTS) $$sdcs && \
	  echo "$(HASH_VARS)",eco $*)

# Layout flow of the ECO, in a folder and variant of its own
ECO_THREADS = 8
ECO_ORFS_DIR = $(abspath $(ECO_LAYOUT))/orfs
ECO_RESULTS = $(ECO_ORFS_DIR)/results/ihp-sg13g2/driftwood_demod/eco
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ECO_ORFS_DIR) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST=$(abspath $(ECO_NETLIST)) FLOW_SDC=$(abspath $(LAYOUT_DIR)/final/driftwood_demod.sdc)

# Patch of the routed database: the registers whose next state changes, the new ones, and the
# logic to copy from the ECO netlist. The final stage that the ECO starts from is brought up to
# date first.
ECO_BASE = $(ECO_START)/driftwood_demod.gds
ECO_PATCH_DIR = $(ECO_LAYOUT)/patch
ECO_PATCH_INPUTS = $(ECO_START_NETLIST) $(ECO_NETLIST) $(ECO_START)/driftwood_demod.v scripts/eco_diff.py \
  $(ECO_START_CELLS)
$(ECO_HASH_DIR)patch.sha256: INPUTS = $(ECO_PATCH_INPUTS)
$(ECO_HASH_DIR)patch.sha256: HASH_VARS = $(ECO_PREFIX)
$(ECO_HASH_DIR)patch.sha256: HASH_SDCS =
$(ECO_HASH_DIR)patch.sha256: $(ECO_BASE) $(ECO_WAIT) $(ECO_PATCH_INPUTS)

# The patch and its summary, which the ECO stage copies into its report; the script writes the
# patch last
ECO_PATCH_FILES = $(ECO_PATCH_DIR)/patch.tsv $(ECO_PATCH_DIR)/summary.json

$(ECO_PATCH_FILES) &: $(ECO_HASH_DIR)patch.sha256
	rm -f $(ECO_PATCH_FILES)
	python3 scripts/eco_diff.py --self-test --base $(ECO_START_NETLIST) --eco $(ECO_NETLIST) \
	  --layout $(ECO_START)/driftwood_demod.v --out $(ECO_PATCH_DIR) \
	  $(if $(ECO_START_CELLS),--renamed $(ECO_START_CELLS) --prefix $(ECO_PREFIX))

# The scale revisions start from the finger-lock revision, which its own stage brings up to
# date in a make call of its own. Every file of that revision and its netlist that a scale stage
# reads is an output of that call. The base's files that the stages read too come after it
# (.WAIT), so that this call never builds a base stage beside it.
ifneq ($(filter scale scale_all_layer,$(REVISION)),)
ECO_START_FILES = $(foreach kind,gds odb def v sdc spef,$(ECO_START)/driftwood_demod.$(kind)) \
  $(ECO_START_CHAINS) $(ECO_START_CELLS) $(ECO_START_NETLIST)

$(ECO_START_FILES) &: FORCE
	$(MAKE) --no-print-directory eco REVISION=lock
endif

# Trial patch for the compact base's spare pool, written against the synthesized netlist,
# since the pool is planned before the base has a layout netlist. The file is committed.
.PHONY: compact-patch-trial
compact-patch-trial: $(ECO_NETLIST)
	python3 scripts/eco_diff.py --base $(SYNTH_NETLIST) --eco $(ECO_NETLIST) --layout $(SYNTH_NETLIST) \
	  --out $(ECO_DIR)/patch_trial
	{ echo "# Finger-lock patch against the synthesized netlist, for the compact spare pool's trial map;"; \
	  echo "# generated by make compact-patch-trial (scripts/eco_diff.py), netlists of sha256"; \
	  sha256sum $(SYNTH_NETLIST) $(ECO_NETLIST) | sed 's/^/#   /'; \
	  cat $(ECO_DIR)/patch_trial/patch.tsv; } > flow/compact/patch_trial.tsv

# Metal-only ECO stage on the routed base database: the patch is mapped onto dead cells of
# the replaced logic and the base's spare cells, new flops take spare flops on free clock
# leaves and join the scan chains, and only the changed nets are routed
ECO_FINAL = $(ECO_LAYOUT)/final
ECO_REPORT_DIR = $(abspath $(ECO_LAYOUT)/report)
ECO_STAGE_INPUTS = $(ECO_START)/driftwood_demod.odb $(ECO_START)/driftwood_demod.sdc \
  $(ECO_START_CHAINS) $(LAYOUT_DIR)/place/spares.tsv $(ECO_PATCH_DIR)/patch.tsv flow/eco.mk \
  flow/eco_edit.tcl flow/eco_place.tcl flow/eco_route.tcl flow/eco_report.tcl flow/eco_extract.tcl flow/cts.mk tools/layout.mk \
  tools/hooks/eco_route.tcl
$(ECO_HASH_DIR)layout.sha256: INPUTS = $(ECO_STAGE_INPUTS)
$(ECO_HASH_DIR)layout.sha256: HASH_VARS = $(ECO_VARS)
$(ECO_HASH_DIR)layout.sha256: HASH_SDCS = $(ECO_TIMING_SDCS)
$(ECO_HASH_DIR)layout.sha256: $(ECO_BASE) $(ECO_WAIT) $(ECO_STAGE_INPUTS)
ECO_SPARE_REACH ?= 250
ECO_DEAD_REACH ?= 200
# Patch cells on paths with less slack than this are mapped first, the worst first and
# ECO_CRITICAL_STEP at a time between timing updates, onto the nearest cell of their
# function, and one that drives more than ECO_STRONG_LOADS loads counts a stronger cell
# ECO_STRONG_CREDIT um nearer
ECO_CRITICAL_SLACK ?= 3.0
ECO_CRITICAL_STEP ?= 16
# Setup mend by spare buffers: paths under ECO_MEND_SLACK, changed nets of ECO_MEND_LENGTH um
# or more, buffers within ECO_MEND_REACH um of detour on the way from the driver to the loads,
# at most ECO_MEND_LIMIT of them
ECO_MEND_SLACK ?= 0.45
# Highest layer of the changed nets' new wires
ECO_ROUTE_TOP ?= Metal4
ECO_MEND_LENGTH ?= 40
ECO_MEND_REACH ?= 40
ECO_MEND_LIMIT ?= 60
ECO_STRONG_LOADS ?= 3
ECO_STRONG_CREDIT ?= 20

# Parasitics as sign-off reads them. The kit's extraction rules hold the nominal model only,
# and sign-off takes max RC at the slow corner and min RC at the fast corner as the nominal
# capacitance times these factors. The base and the revision are extracted so by the open
# extractor that sign-off runs, because the router's own extraction reads the changed paths
# up to 0.07 ns off sign-off at the same factor (run eco_06). The edit times untouched nets
# on the base's extraction, and estimates the others with the platform's wire capacitance
# times the corner's factor and ECO_ESTIMATE_CAP, fitted to the routed changed nets in run
# eco_06.
ECO_RC_CORNERS ?= slow:1.12 fast:0.88
ECO_ESTIMATE_CAP ?= 0.9
ECO_PARASITICS = $(abspath $(ECO_LAYOUT))/parasitics
ECO_EXTRACT = $(ECO_ORFS) run OPENROAD_EXE=$$(command -v openroad) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) \
  EXTRACT_CORNERS='$(ECO_RC_CORNERS)'
ECO_CORNER_NAMES = $(foreach corner,$(ECO_RC_CORNERS),$(firstword $(subst :, ,$(corner))))
corner_spefs = $(foreach corner,$(ECO_CORNER_NAMES),$(corner):$(ECO_PARASITICS)/$(1)/$(corner).spef)

ECO_VARS = ECO_PATCH=$(abspath $(ECO_PATCH_DIR)/patch.tsv) ECO_REPORT_DIR=$(ECO_REPORT_DIR) \
  ECO_SPARES=$(abspath $(LAYOUT_DIR)/place/spares.tsv) ECO_SPARE_REACH=$(ECO_SPARE_REACH) \
  ECO_DEAD_REACH=$(ECO_DEAD_REACH) ECO_CRITICAL_SLACK=$(ECO_CRITICAL_SLACK) ECO_CRITICAL_STEP=$(ECO_CRITICAL_STEP) \
  ECO_STRONG_LOADS=$(ECO_STRONG_LOADS) ECO_STRONG_CREDIT=$(ECO_STRONG_CREDIT) \
  ECO_MEND_SLACK=$(ECO_MEND_SLACK) ECO_MEND_LENGTH=$(ECO_MEND_LENGTH) ECO_MEND_REACH=$(ECO_MEND_REACH) \
  ECO_MEND_LIMIT=$(ECO_MEND_LIMIT) $(if $(filter-out Metal4,$(ECO_ROUTE_TOP)),ECO_ROUTE_TOP=$(ECO_ROUTE_TOP)) ECO_RC_CORNERS='$(ECO_RC_CORNERS)' ECO_ESTIMATE_CAP=$(ECO_ESTIMATE_CAP) \
  ECO_BASE_SPEF='$(call corner_spefs,base)' \
  ECO_CHAINS_IN=$(abspath $(ECO_START_CHAINS)) ECO_CHAINS_OUT=$(abspath $(ECO_FINAL)/scan_chains.txt) \
  $(if $(filter scale scale_all_layer,$(REVISION)),ECO_PREFIX=$(ECO_PREFIX) ECO_EARLIER=1 ECO_NEAREST_COPY=1) \
  $(if $(filter scale_all_layer,$(REVISION)),ECO_ALL_LAYER=1 ECO_NET_REACH=$(ECO_NET_REACH) \
    ECO_REPAIR_MARGIN=$(ECO_REPAIR_MARGIN))

eco: $(ECO_FINAL)/driftwood_demod.gds

# The stage's outputs that later stages and checks read, the GDS written last: the final
# database, DEF, netlist, constraints and extraction, the scan chains, and the list of the cells
# that the edit took, which the scale revisions read from the finger-lock revision
ECO_FINAL_FILES = $(foreach kind,gds odb def v sdc spef,$(ECO_FINAL)/driftwood_demod.$(kind)) \
  $(ECO_FINAL)/scan_chains.txt $(ECO_RESULTS)/6_eco_cells.txt

# Trial map of the patch onto the free spares and dead cells, before any routing: the spares
# that each kind would take and their distances, and the patch cells that find none within
# ECO_SPARE_REACH
ECO_TRIAL_DIR = $(ECO_LAYOUT)/trial_$(ECO_SPARE_REACH)
.PHONY: eco-trial
eco-trial: ECO_ORFS_DIR = $(abspath $(ECO_TRIAL_DIR))/orfs
eco-trial: ECO_REPORT_DIR = $(abspath $(ECO_TRIAL_DIR))
eco-trial: ECO_PARASITICS = $(abspath $(ECO_TRIAL_DIR))/parasitics
eco-trial: $(ECO_BASE) $(ECO_PATCH_DIR)/patch.tsv
	rm -rf $(ECO_TRIAL_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_PARASITICS)/base
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=6_eco_extract_base EXTRACT_DEF=$(abspath $(ECO_START)/driftwood_demod.def) \
	  EXTRACT_DIR=$(ECO_PARASITICS)/base
	cp $(ECO_START)/driftwood_demod.odb $(ECO_RESULTS)/6_eco_base.odb
	cp $(ECO_START)/driftwood_demod.sdc $(ECO_RESULTS)/6_eco_base.sdc
	$(ECO_ORFS) $(LAYOUT_TOOL_VARS) $(ECO_VARS) ECO_TRIAL=1 run RUN_SCRIPT=$(abspath flow/eco_edit.tcl) \
	  RUN_LOG_NAME_STEM=6_eco_trial > $(ECO_TRIAL_DIR)/trial.log
	python3 scripts/trial_distances.py --used $(ECO_TRIAL_DIR)/spares_used.tsv --edit $(ECO_TRIAL_DIR)/edit.txt \
	  | tee $(ECO_TRIAL_DIR)/distances.txt

$(ECO_FINAL_FILES) &: $(ECO_HASH_DIR)layout.sha256
	@echo "eco: $(ECO_START)/driftwood_demod.odb"
	rm -rf $(ECO_RESULTS) $(ECO_REPORT_DIR) $(ECO_FINAL) $(ECO_PARASITICS)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL) $(ECO_REPORT_DIR) $(ECO_PARASITICS)/base $(ECO_PARASITICS)/eco
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=6_eco_extract_base EXTRACT_DEF=$(abspath $(ECO_START)/driftwood_demod.def) \
	  EXTRACT_DIR=$(ECO_PARASITICS)/base
	cp $(ECO_START)/driftwood_demod.odb $(ECO_RESULTS)/6_eco_base.odb
	cp $(ECO_START)/driftwood_demod.sdc $(ECO_RESULTS)/6_eco_base.sdc
	$(ECO_ORFS) $(LAYOUT_TOOL_VARS) $(ECO_VARS) run RUN_SCRIPT=$(abspath flow/eco_edit.tcl) RUN_LOG_NAME_STEM=6_eco_edit
	$(ECO_ORFS) $(LAYOUT_TOOL_VARS) $(ECO_VARS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=6_eco_route
	$(ECO_ORFS) $(LAYOUT_TOOL_VARS) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds
	for kind in odb def v sdc spef; do \
	  cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/driftwood_demod.$$kind || exit 1; \
	done
	cp $(ECO_PATCH_DIR)/summary.json $(ECO_REPORT_DIR)/patch.json
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=6_eco_extract EXTRACT_DEF=$(abspath $(ECO_FINAL)/driftwood_demod.def) \
	  EXTRACT_DIR=$(ECO_PARASITICS)/eco
	$(MAKE) --no-print-directory eco-timing
	cp $(ECO_ORFS_DIR)/logs/ihp-sg13g2/driftwood_demod/eco/*.log $(ECO_REPORT_DIR)/
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/driftwood_demod.gds.part
	mv -f $(ECO_FINAL)/driftwood_demod.gds.part $(ECO_FINAL)/driftwood_demod.gds
	@echo "eco: written to $(ECO_FINAL)"

# Timing of the base and the ECO at each grade and in both modes, on their extraction at each
# corner, with the ECO's worst paths through the nets that it changed
ECO_TIMING_SDCS = constraints/driftwood_demod_144.func.sdc constraints/driftwood_demod.func.sdc \
  constraints/driftwood_demod.shift.sdc

eco-timing:
	rm -f $(ECO_REPORT_DIR)/timing.txt
	for label in base eco; do \
	  final=$$([ $$label = base ] && echo $(ECO_START) || echo $(ECO_FINAL)); \
	  for sdc in $(ECO_TIMING_SDCS); do \
	    mode=$$(basename $$sdc .sdc); \
	    nets=$$([ $$label = eco ] && echo REPORT_NETS=$(ECO_RESULTS)/6_eco_nets.txt); \
	    $(ECO_ORFS) $(LAYOUT_TOOL_VARS) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) $$nets \
	      RUN_LOG_NAME_STEM=6_eco_timing_$${label}_$$mode REPORT_LABEL=$$label \
	      REPORT_ODB=$(abspath $$final/driftwood_demod.odb) REPORT_SPEFS="$(call corner_spefs,$$label)" \
	      REPORT_MODE_SDC=$(abspath $$sdc) REPORT_PATHS=$(ECO_REPORT_DIR)/paths_$${label}_$$mode.tsv \
	      REPORT_SUMMARY=$(ECO_REPORT_DIR)/timing.txt > /dev/null || exit 1; \
	  done; \
	done
	cat $(ECO_REPORT_DIR)/timing.txt

# Supply wiring of the revision equal to the base's, and the clock nets that the router moved
eco-wiring: $(ECO_FINAL)/driftwood_demod.gds
	python3 scripts/eco_wiring.py --self-test --base $(ECO_START)/driftwood_demod.def \
	  --eco $(ECO_FINAL)/driftwood_demod.def --leaves $(ECO_RESULTS)/6_eco_nets.txt

# Equivalence of the ECO's netlists with the patched RTL
eco-equiv: $(ECO_NETLIST) $(ECO_FINAL)/driftwood_demod.gds
	EQUIV_DIR=$(ECO_CHECK_DIR)/equiv tools/equiv.sh synth $(ECO_NETLIST) $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_FILES)
	EQUIV_DIR=$(ECO_CHECK_DIR)/equiv tools/equiv.sh final $(ECO_FINAL)/driftwood_demod.v $(ECO_SYNTH_DIR)/stages \
	  $(ECO_SYNTH_FILES)

# Scan shift through every chain of the ECO's netlist, in the chain order that the ECO wrote
eco-scan-sim: $(ECO_FINAL)/driftwood_demod.gds
	python3 scripts/scan_shift.py --simulator "$(SIMULATE_NETLIST)" --chains $(ECO_FINAL)/scan_chains.txt \
	  --work $(ECO_CHECK_DIR)/scan_sim --self-test $(ECO_FINAL)/driftwood_demod.v

# Control outputs after reset in four states, on the patched RTL and the ECO's netlists
eco-x-check: $(ECO_NETLIST) $(ECO_FINAL)/driftwood_demod.gds
	python3 scripts/control_x_check.py --rtl $(ECO_SYNTH_FILES) --simulator "$(SIMULATE)" \
	  --netlist-simulator "$(SIMULATE_NETLIST)" --work $(ECO_CHECK_DIR)/x_check --self-test \
	  $(ECO_NETLIST) $(ECO_FINAL)/driftwood_demod.v

# Front pass unit bench of the revision, with its weights two slots later, on the traces of
# the lock-bit cases: iteration 1 and iteration 2 of each case's first frame
ECO_UNIT_CASES = lock_dr15 lock_edges lock_finger lock_symbol
ECO_UNIT_DIR = $(ECO_DIR)/unit

eco-unit: $(ECO_SRC)/design.json
	mkdir -p $(ECO_UNIT_DIR)
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' -e 's|^tb/|$(ECO_SRC)/tb/|' tb/unit/front_pass_tb.f > $(ECO_UNIT_DIR)/front_pass_tb.f
	for name in $(ECO_UNIT_CASES); do \
	  trace=tests/cases/$$name/trace/frame0; \
	  echo "eco-unit: front pass of $$name, iterations 1 and 2"; \
	  $(SIMULATE) -f tb/kit_models.f -f $(ECO_UNIT_DIR)/front_pass_tb.f --top front_pass_tb \
	    +beats=tests/cases/$$name/beats.hex +frame=0 +first=$$trace/iteration1 +later=$$trace/iteration2 \
	    +decisions=$$trace/iteration1/decisions.hex +lane_vectors=0 > $(ECO_UNIT_DIR)/$$name.log 2>&1 \
	    || { tail -5 $(ECO_UNIT_DIR)/$$name.log; echo "eco-unit: $$name FAIL"; exit 1; }; \
	  grep "passed, 0 failed" $(ECO_UNIT_DIR)/$$name.log || { echo "eco-unit: $$name FAIL"; exit 1; }; \
	done
	@echo "eco-unit: PASS"

# Clock-gate monitor of the revision on every run of its bench, with the weight slot that
# the revision moves
ECO_MONITOR_DIR = $(ECO_DIR)/gate_monitor

eco-gate-monitor: $(ECO_SRC)/design.json
	mkdir -p $(ECO_MONITOR_DIR)
	sed -e 's|^tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/tb/bench.f > $(ECO_MONITOR_DIR)/bench.f
	python3 scripts/gate_monitor.py --simulator "$(SIMULATE)" --design $(ECO_SRC)/design.json \
	  --files tb/kit_models.f $(ECO_SRC)/rtl/rtl.f $(ECO_MONITOR_DIR)/bench.f \
	  --gates $(GATE_COUNT) --out $(ECO_MONITOR_DIR) --shares $(ECO_MONITOR_DIR)/shares.tsv
