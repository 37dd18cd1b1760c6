# Routing settings

# Global route, with the floorplan's layers and adjustments
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose

# Antenna repair after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Worst functional setup and hold slack at global route, below which
# detailed routing is not started
export ROUTE_SLACK_FLOOR = -0.05

# Fill the rows with plain fill cells, because decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
