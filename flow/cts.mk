# Clock tree settings

# Leaves of at most seven sinks, so that each keeps one of the eight loads
# that the kit allows for a later flop
export CLOCK_LEAF_SINKS = 7
export CTS_ARGS = -sink_clustering_size $(CLOCK_LEAF_SINKS) -repair_clock_nets $(CTS_TOOL_ARGS)

# Trunks to channel A through the west corridor, built before the tree, and
# the group clock gates, which have at most this many sinks each
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunks.tcl
export CLOCK_GROUP_SINKS = 400

# SRAM branch, the ports' reference pins and timing repair after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_post.tcl

# Least lead of the SRAM branch over the registers at the fast corner, where
# the macros' input hold binds, and the hold margin of every repair
export SRAM_CLOCK_OFFSET = 0.55
export HOLD_SLACK_MARGIN = 0.1
