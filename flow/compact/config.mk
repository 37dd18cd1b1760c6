# driftwood_demod compact derivative layout settings

COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_DIR)/../config.mk

# Outline of the compact slot: 1.6:1, long side west to east, within
# 3,800,000 um2 of die, on the row and site grid
export DIE_AREA = 0 0 2461.265 1538.47
export CORE_AREA = 10.08 11.34 2450.88 1527.12

# Arrangement of the macros: spine (bank columns at the west and east edges,
# logic between them) or west (both bank columns against the east edge)
export COMPACT_ARRANGEMENT ?= spine
export COLUMN_GAP = 20
export EDGE_CHANNEL = 20
export COLUMN_GCELL ?= 7.2
export CHANNEL_B_HEIGHT = 175
export CHANNEL_A1_HEIGHT = 130
# Memories of row M from west to east. The estimates memory stands under
# the spine, so that the estimator sits above its read data with room for
# spare groups all round it.
export ROW_M_ORDER ?= llrs extrinsics estimates metrics

# Macros, regions and pins of the compact floorplan
export MACRO_PLACEMENT_TCL = $(COMPACT_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(COMPACT_DIR)/regions.tcl
export PRE_IO_PLACEMENT_TCL = $(COMPACT_DIR)/pins.tcl

# Scan chains, spares and placement again without the regions
export POST_GLOBAL_PLACE_TCL = $(COMPACT_DIR)/global_place_post.tcl

# Clock tree
export PRE_CTS_TCL = $(COMPACT_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(COMPACT_DIR)/clock_post.tcl

# Reach of the port registers' leaf mend. The east stream's registers stand
# 2.4 mm from the clock port, where only the tree's upper nets arrive early.
export PORT_LEAF_REACH = 300
# Target of the tree stage's port leaf mend, below the rule's 30 ps by the
# estimate's error on the far leaves (run port_clock_02)
export PORT_TREE_LIMIT ?= 0.0

# Spare pool: the dense groups' pitch, their margin from a macro's sides, and
# counts of the group's kinds that differ from the main block's
export SPARE_DENSE_PITCH ?= 70.0
export SPARE_SIDE_MARGIN ?= 40.0
export SPARE_DENSE_COUNTS ?=
# Trial map of the finger-lock patch, which puts planned groups of its kinds
# where its cells land on the placed base, binned on this pitch in um
export SPARE_PLAN ?= $(COMPACT_DIR)/patch_trial.tsv
export SPARE_PLAN_PITCH ?= 50.0

# Global route, with less of Metal2 and Metal3 held back for pin access than
# in the main block
export PRE_GLOBAL_ROUTE_TCL = $(COMPACT_DIR)/route_pre.tcl
export METAL2_RESERVE ?= 0.5
export METAL3_RESERVE ?= 0.3
# Tracks of global route overflow that go on to detailed routing, whose
# violations then judge the layout
export ROUTE_OVERFLOW_LIMIT ?= 5
