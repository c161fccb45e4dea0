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

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too. Leaf clusters hold 8 sinks at most, and
# the trunk is buffered every 100 um, which puts the insertion delay near its 1.5 ns budget.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(CHANNEL_FLOW)/pre_cts.tcl
# Timing is repaired in the hook, after the port delays have been set against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHANNEL_FLOW)/post_cts.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/pre_global_route.tcl

# DETAILED ROUTE AND FILL
# Decap cells beside the routed cells break Metal1 spacing in the kit's deck.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
