# Floorplan settings

# Outline, frozen with the RTL
# The first full synthesis sized it at 50% utilization and 1.6:1, on the row
# and site grid, so that a later netlist keeps the same die.
export DIE_AREA = 0 0 2685.425 1685.890
export CORE_AREA = 10.08 11.34 2675.04 1674.54

# Routing layers and tracks
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Scan flops
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros and keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO = 20
export MACRO_SIDE_HALO = 10
export BANK_GAP = 60

# Leave one row between bank rows F2 and F1. Their facing edges carry Metal2 and
# n-well shapes 0.025 um inside the outline, which broke M2.b and NW.b1 where
# the rows abutted.
export BANK_ROW_GAP = 3.78
export CORRIDOR_MIN = 150
export CHANNEL_A_SHARE = 0.34

# Leave the keep-outs to the macro script alone. The macro placer, which the
# flow runs after it, would else add soft halos of 40 um around every macro.
export MACRO_PLACE_HALO = 0 0

# Unit regions
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
