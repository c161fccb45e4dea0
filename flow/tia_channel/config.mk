include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../common.mk)

CHANNEL_FLOW = $(PROJECT_ROOT)/flow/tia_channel
export FLOORPLAN_OUT = $(WORK_HOME)/floorplan

export DESIGN_NAME = tia_channel
export DESIGN_NICKNAME = tia_channel

# SOURCES
CHANNEL_SOURCES ?= $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && python3 -c "import json; print(*json.load(open('designs/tia_channel.json'))['files'])"))
export VERILOG_FILES = $(CHANNEL_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tia_channel/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8503

# FLOORPLAN
# scripts/floorplan.py sizes the outline from the synthesized netlist and writes the files below.
-include $(FLOORPLAN_OUT)/outline.mk
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/rows.tcl
export PDN_TCL = $(CHANNEL_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHANNEL_FLOW)/post_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/post_global_place.tcl

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
