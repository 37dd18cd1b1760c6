# Place and route tool

LAYPNR := $(shell command -v laypnr)

# Options of the tree builder beyond OpenROAD's. The skew bound keeps the
# builder from spending skew on timing, which would pull the port registers
# off the mean arrival. No clock gate is copied, so that the three pass gates
# stay as synthesized.
CTS_TOOL_ARGS = -max_skew 0.15 -no_gate_clones

# Run the flow's stages and the layout scripts in the place and route tool
LAYOUT_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) LAYOUT_HOOKS=$(abspath tools/hooks) \
  CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"
