# Synthesis and equivalence

SYNTH_DIR := build/synth
SYNTH_FILES ?= rtl/rtl.f
SYNTH_NETLIST := $(SYNTH_DIR)/driftwood_demod.v
# The layouts are built at the 144 MHz grade, and signed off at both grades
SYNTH_SDC ?= constraints/driftwood_demod_144.func.sdc
PLACED_NETLIST ?=

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

# Synthesize at the slow corner, with the layout constraints, stages and reports beside the netlist
$(SYNTH_NETLIST): SHELL := /bin/bash
$(SYNTH_NETLIST): .SHELLFLAGS := -o pipefail -c
# Redo synthesis when the content of its inputs changes, not their dates: the RTL, the
# constraint files that SYNTH_SDC reads (itself and those that it sources, which
# scripts/sdc_files.py lists) and the script
SYNTH_INPUTS = $(SYNTH_FILES) $(shell cat $(SYNTH_FILES) 2>/dev/null) tools/synth.tcl

# Synthesis of a file list into a folder, with its run record and log
synthesize = SYNTH_SDC=$(SYNTH_SDC) gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) 2>&1 | tee $(1)/synth.log

$(SYNTH_DIR).sha256: FORCE
	$(call write_key,sdcs=$$(python3 scripts/sdc_files.py $(SYNTH_SDC)) && sha256sum $(SYNTH_INPUTS) $$sdcs && \
	  echo "$(SYNTH_SDC)",synth)

# The netlist, which the script writes last and which the synthesis tool writes whole or not at
# all, and the layout constraints beside it
SYNTH_OUTPUTS = $(SYNTH_NETLIST) $(SYNTH_DIR)/driftwood_demod.sdc
$(SYNTH_OUTPUTS) &: $(SYNTH_DIR).sha256
	rm -rf $(SYNTH_OUTPUTS) $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_FILES))
	cat $(SYNTH_DIR)/cells.tsv

# Prove the synthesized netlist, and a placed one if PLACED_NETLIST names it
equiv: $(SYNTH_NETLIST)
	tools/equiv.sh synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_FILES)
ifneq ($(PLACED_NETLIST),)
	tools/equiv.sh placed $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_FILES)
endif

# Simulator for the project's own scan shift and four-state checks
SIMULATE = poppy sim --threads 4
SIMULATE_NETLIST = poppy sim -nospecify --threads 4
