# Place and route tool

LAYPNR := $(shell command -v laypnr)

# Run the flow's stages and the layout scripts in the place and route tool
LAYOUT_TOOL_VARS = OPENROAD_EXE=$(LAYPNR)
