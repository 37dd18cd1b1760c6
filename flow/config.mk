# driftwood_demod layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = driftwood_demod
export DESIGN_NICKNAME = driftwood_demod
export PLATFORM = ihp-sg13g2

# Netlist and constraints
SYNTH_NETLIST ?= $(PROJECT_DIR)/build/synth/driftwood_demod.v
FLOW_SDC ?= $(PROJECT_DIR)/build/synth/driftwood_demod.sdc
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Corners
export CORNERS = slow fast

# Stages
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
