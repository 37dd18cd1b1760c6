# Placement settings

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Global placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Keep the first pass from buffering, because its regions would push every
# new buffer out of channel A. The second pass buffers and sizes.
export GPL_KEEP_OVERFLOW = 0

# Scan chains, then placement again without the regions
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export SCAN_CHAINS = 8

# Spare cells, listed beside the stage's results
export SPARE_LIST = $(RESULTS_DIR)/3_spares.tsv
