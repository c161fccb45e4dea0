include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../common.mk)

TOP_FLOW = $(PROJECT_ROOT)/flow/tia_top
export FLOORPLAN_OUT = $(WORK_HOME)/floorplan

export DESIGN_NAME = tia_top
export DESIGN_NICKNAME = tia_top

# SOURCES
TOP_SOURCES ?= $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && python3 -c "import json; print(*json.load(open('design.json'))['files'])"))
export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tia_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8503

# The partition enters as a black box with the abstract of its placed database. The SRAMs'
# views stay in the lists because the partition's sources name them.
export SYNTH_BLACKBOXES = tia_channel
CHANNEL_ABSTRACT ?= $(PROJECT_ROOT)/build/flow/tia_channel/tia_channel.lef
export ADDITIONAL_LEFS += $(CHANNEL_ABSTRACT)

# Keep each partition's boundary registers as their own module. Flat synthesis merges the
# four equal copies into one set of flops, which cannot sit under every partition.
export SYNTH_KEEP_MODULES = tia_boundary$$tia_top.u_boundary0 tia_boundary$$tia_top.u_boundary1 tia_boundary$$tia_top.u_boundary2 tia_boundary$$tia_top.u_boundary3

# FLOORPLAN
# scripts/top_floorplan.py places the partitions and pins from the partition's size and ports.
-include $(FLOORPLAN_OUT)/outline.mk
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/rows.tcl
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.50
