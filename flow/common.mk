export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM = ihp-sg13g2

# KIT VIEWS
export PDK_ROOT ?= /opt/pdk
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# CORNERS
# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAMS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(SRAMS),$(KIT_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(SRAMS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, where timing is judged.
export LIB_FILES = $(SLOW_LIB_FILES)

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT_SRAM)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(KIT_SRAM)/gds/$(m).gds)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# ROUTING GRID
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2

# REPORTS
export SKIP_REPORT_METRICS = 1
