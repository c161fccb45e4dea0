include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../common.mk)

TOP_FLOW = $(PROJECT_ROOT)/flow/tia_top
export FLOORPLAN_OUT = $(WORK_HOME)/floorplan

export DESIGN_NAME = tia_top
export DESIGN_NICKNAME = tia_top

# SOURCES
TOP_SOURCES ?= $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && python3 -c "import json; print(*json.load(open('design.json'))['files'])"))
export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tia_top/flow.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8503

# CELLS
# The repairs drive wires across the south strip, where sg13g2_buf_1 ended over its 300 fF
# limit once extracted. The kit's own list is added after this one.
export DONT_USE_CELLS = sg13g2_buf_1

# PARTITION
# The partition enters as a black box with the views that mk/flow.mk hands over: the abstract
# of its placed database until it is routed, then its routed LEF, Liberty and GDS. The SRAMs'
# views stay in the lists because the partition's sources name them.
export SYNTH_BLACKBOXES = tia_channel
PARTITION_LEF ?= $(WORK_HOME)/channel/tia_channel.lef
export ADDITIONAL_LEFS += $(PARTITION_LEF)
ifneq ($(PARTITION_GDS),)
export ADDITIONAL_GDS += $(PARTITION_GDS)
else
export GDS_ALLOW_EMPTY = tia_channel
endif
ifneq ($(PARTITION_LIB_SLOW),)
export SLOW_LIB_FILES += $(PARTITION_LIB_SLOW)
export FAST_LIB_FILES += $(PARTITION_LIB_FAST)
export TYP_LIB_FILES += $(PARTITION_LIB_TYP)
export LIB_FILES += $(PARTITION_LIB_SLOW)
endif

# Keep each partition's boundary registers as their own module. Flat synthesis merges the
# four equal copies into one set of flops, which cannot sit under every partition.
export SYNTH_KEEP_MODULES = tia_boundary$$tia_top.u_boundary0 tia_boundary$$tia_top.u_boundary1 tia_boundary$$tia_top.u_boundary2 tia_boundary$$tia_top.u_boundary3

# FLOORPLAN
# scripts/top_floorplan.py places the partitions and pins from the partition's size and ports.
-include $(FLOORPLAN_OUT)/outline.mk
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/rows.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/post_tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
# The cells fill 7% of the rows, so the placer's routability loop only inflates cells around
# the partitions' pin rows and stalls near 60% overflow. Placement is timing-driven only.
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
# The last timing-driven pass (at 19% overflow) keeps its resizer changes, and the first (at 63%)
# only estimates them. With both kept, OpenROAD aborted in that last pass, in OpenSTA's required
# times during rebuffering (RequiredCmp::requiredsSave), on the netlist of the segmented time base
# as on an earlier one; with the same netlist and input database this setting ran through, with
# +0.086 ns of slow setup on placement estimates (run record release_124).
export GPL_KEEP_OVERFLOW = 0.5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/post_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl

# CLOCK TREE
# pre_cts.tcl builds the clk_meas trunk, its branches to the clock muxes and the lines of the
# shift clocks. The tree builder works only on the nets named here, below the muxes and on the
# test clock. Liberty's fanout limit of 8 binds the tree too.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 -sink_clustering_size 8 \
	-clk_nets {meas_clock fab_clock clk_test}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# TIMING REPAIR
# Long nets across the south strip ended over the slew and capacitance limits once extracted
# (3.16 ns against 2.51 ns, 401 fF against 300 fF), so the repairs keep 30% from the slew
# limits and 45% from the capacitance limits. With 30%, u_boundary1's reg_req net still read
# 306 fF in the first clean build, with the slow corner's capacitance scaled by 1.12.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export SLEW_MARGIN = 30
export CAP_MARGIN = 45

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl

# FINISHING
# Decap cells are left out of the fill, as the kit's closing notes advise.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
