FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
FLOW_THREADS ?= 8

# The flow's own make is called by name, not as $(MAKE), so that 'make -n' runs no flow step.
ORFS_MAKE = env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C $(FLOW_HOME)

CHANNEL_WORK ?= $(CURDIR)/build/flow/tia_channel
CHANNEL_RESULTS = $(CHANNEL_WORK)/results/ihp-sg13g2/tia_channel/base
CHANNEL_REPORTS = $(CHANNEL_WORK)/reports/ihp-sg13g2/tia_channel/base
CHANNEL_OBJECTS = $(CHANNEL_WORK)/objects/ihp-sg13g2/tia_channel/base
CHANNEL_DIGESTS = $(CHANNEL_WORK)/digests
CHANNEL_FLOORPLAN = $(CHANNEL_WORK)/floorplan
CHANNEL_CONFIG = $(CURDIR)/flow/tia_channel/config.mk

# The partition's sources are the file list of its design description.
CHANNEL_SOURCES ?= $(addprefix $(CURDIR)/,$(shell $(PYTHON_EXE) -c "import json; print(*json.load(open('designs/tia_channel.json'))['files'])"))

# CHANNEL_FLOW_ARGS sets flow variables for a trial run in its own CHANNEL_WORK.
ORFS_CHANNEL = $(ORFS_MAKE) DESIGN_CONFIG=$(CHANNEL_CONFIG) WORK_HOME=$(CHANNEL_WORK) NUM_CORES=$(FLOW_THREADS) \
	CHANNEL_SOURCES="$(CHANNEL_SOURCES)" $(CHANNEL_FLOW_ARGS)

# STEP DIGESTS
# Every step keeps its database and runs again only when the digest of its inputs changes:
# the database before it, the files it reads and the flow variables of its stage. A digest
# file is rewritten only when its content differs, so make's dates follow content.
# $(1) digest file, $(2) variables snapshot, $(3) step, $(4) input files
define step_digest
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/stage_digest.py --variables $(2) --step $(3) --output $(1) $(4)
endef

.PHONY: FORCE channel-synth channel-floorplan channel-place channel-check channel-timing channel-early \
	channel-abstract channel-picture channel-detail-place channel-cts channel-grt \
	channel-route channel-eco channel-final channel-views top-synth top-floorplan top-early top-eco

# FLOW VARIABLES
# One snapshot before the floorplan is sized, one after, since the outline enters the variables.
# Only lines that a POSIX shell can source are kept. The flow lists the DEF and GDS files that
# its results folder holds, which change as later steps write them, so those lists are left out.
define channel_variables
	@mkdir -p $(CHANNEL_DIGESTS)
	@$(ORFS_CHANNEL) vars >/dev/null
	@grep -E '^export [A-Za-z_][A-Za-z0-9_]*=("[^"]*"|[^"]*)$$' $(CHANNEL_OBJECTS)/vars.sh \
		| grep -vE '^export RESULTS_(DEF|GDS|OAS)=' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(CHANNEL_DIGESTS)/variables_synth.sh: FORCE
	$(channel_variables)

$(CHANNEL_DIGESTS)/variables.sh: $(CHANNEL_FLOORPLAN)/outline.mk FORCE
	$(channel_variables)

# SYNTHESIS
$(CHANNEL_DIGESTS)/1_synth: $(CHANNEL_DIGESTS)/variables_synth.sh FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_SOURCES) constraints/environment.sdc constraints/tia_channel/flow.sdc constraints/tia_channel/ports_meas.sdc)

$(CHANNEL_RESULTS)/1_synth.odb: $(CHANNEL_DIGESTS)/1_synth
	$(ORFS_CHANNEL) do-yosys-canonicalize do-yosys do-1_synth

channel-synth: $(CHANNEL_RESULTS)/1_synth.odb

# FLOORPLAN
$(CHANNEL_DIGESTS)/floorplan_generate: $(CHANNEL_RESULTS)/1_synth.odb FORCE
	$(call step_digest,$@,$(CHANNEL_DIGESTS)/variables_synth.sh,$(notdir $@),$(CHANNEL_RESULTS)/1_synth.odb scripts/floorplan.py)

$(CHANNEL_FLOORPLAN)/outline.mk: $(CHANNEL_DIGESTS)/floorplan_generate
	openroad -python -exit scripts/floorplan.py $(CHANNEL_RESULTS)/1_synth.odb $(CHANNEL_FLOORPLAN)

$(CHANNEL_DIGESTS)/2_1_floorplan: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_FLOORPLAN)/outline.mk FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/1_synth.odb $(CHANNEL_FLOORPLAN)/pins.tcl scripts/scan_swap.tcl)

$(CHANNEL_RESULTS)/2_1_floorplan.odb: $(CHANNEL_DIGESTS)/2_1_floorplan
	$(ORFS_CHANNEL) do-2_1_floorplan

$(CHANNEL_DIGESTS)/2_2_floorplan_macro: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/2_1_floorplan.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/2_1_floorplan.odb $(CHANNEL_FLOORPLAN)/macros.tcl)

$(CHANNEL_RESULTS)/2_2_floorplan_macro.odb: $(CHANNEL_DIGESTS)/2_2_floorplan_macro
	$(ORFS_CHANNEL) do-2_2_floorplan_macro

$(CHANNEL_DIGESTS)/2_3_floorplan_tapcell: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/2_2_floorplan_macro.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/2_2_floorplan_macro.odb)

$(CHANNEL_RESULTS)/2_3_floorplan_tapcell.odb: $(CHANNEL_DIGESTS)/2_3_floorplan_tapcell
	$(ORFS_CHANNEL) do-2_3_floorplan_tapcell

$(CHANNEL_DIGESTS)/2_4_floorplan_pdn: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/2_3_floorplan_tapcell.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/2_3_floorplan_tapcell.odb)

$(CHANNEL_RESULTS)/2_floorplan.odb: $(CHANNEL_DIGESTS)/2_4_floorplan_pdn
	$(ORFS_CHANNEL) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

channel-floorplan: $(CHANNEL_RESULTS)/2_floorplan.odb

# PLACEMENT
$(CHANNEL_DIGESTS)/3_1_place_gp_skip_io: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/2_floorplan.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/2_floorplan.odb $(CHANNEL_RESULTS)/2_floorplan.sdc scripts/scan_stitch.tcl)

$(CHANNEL_RESULTS)/3_1_place_gp_skip_io.odb: $(CHANNEL_DIGESTS)/3_1_place_gp_skip_io
	$(ORFS_CHANNEL) do-3_1_place_gp_skip_io

$(CHANNEL_DIGESTS)/3_2_place_iop: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/3_1_place_gp_skip_io.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/3_1_place_gp_skip_io.odb)

$(CHANNEL_RESULTS)/3_2_place_iop.odb: $(CHANNEL_DIGESTS)/3_2_place_iop
	$(ORFS_CHANNEL) do-3_2_place_iop

$(CHANNEL_DIGESTS)/3_3_place_gp: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/3_2_place_iop.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/3_2_place_iop.odb $(CHANNEL_RESULTS)/2_floorplan.sdc)

$(CHANNEL_RESULTS)/3_3_place_gp.odb: $(CHANNEL_DIGESTS)/3_3_place_gp
	$(ORFS_CHANNEL) do-3_3_place_gp

channel-place: $(CHANNEL_RESULTS)/3_3_place_gp.odb

# The digest script knows the variables of stages 1 to 3 only. From the clock tree on, the
# configuration file and the hook scripts stand in for the stage's variables.
CHANNEL_LATE_INPUTS = $(CHANNEL_CONFIG) flow/common.mk

# RESIZE AND DETAILED PLACEMENT
$(CHANNEL_DIGESTS)/3_4_place_resized: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/3_3_place_gp.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/3_3_place_gp.odb $(CHANNEL_RESULTS)/2_floorplan.sdc)

$(CHANNEL_RESULTS)/3_4_place_resized.odb: $(CHANNEL_DIGESTS)/3_4_place_resized
	$(ORFS_CHANNEL) do-3_4_place_resized

$(CHANNEL_DIGESTS)/3_5_place_dp: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/3_4_place_resized.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/3_4_place_resized.odb)

$(CHANNEL_RESULTS)/3_place.odb: $(CHANNEL_DIGESTS)/3_5_place_dp
	$(ORFS_CHANNEL) do-3_5_place_dp do-3_place do-3_place.sdc

channel-detail-place: $(CHANNEL_RESULTS)/3_place.odb

# CLOCK TREE
# The hook reads the flow SDC and its pieces again, so they are inputs of this step.
$(CHANNEL_DIGESTS)/4_1_cts: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/3_place.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_RESULTS)/3_place.sdc \
		$(CHANNEL_LATE_INPUTS) flow/tia_channel/pre_cts.tcl flow/tia_channel/post_cts.tcl flow/clock_band.tcl constraints/tia_channel/flow.sdc \
		constraints/tia_channel/ports_meas.sdc constraints/environment.sdc)

$(CHANNEL_RESULTS)/4_cts.odb: $(CHANNEL_DIGESTS)/4_1_cts
	$(ORFS_CHANNEL) do-4_1_cts do-4_cts

channel-cts: $(CHANNEL_RESULTS)/4_cts.odb

# GLOBAL ROUTE
$(CHANNEL_DIGESTS)/5_1_grt: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/4_cts.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/4_cts.odb $(CHANNEL_RESULTS)/4_cts.sdc \
		$(CHANNEL_LATE_INPUTS) flow/tia_channel/pre_global_route.tcl)

$(CHANNEL_RESULTS)/5_1_grt.odb: $(CHANNEL_DIGESTS)/5_1_grt
	$(ORFS_CHANNEL) do-5_1_grt

channel-grt: $(CHANNEL_RESULTS)/5_1_grt.odb

# DETAILED ROUTE AND FILL
$(CHANNEL_DIGESTS)/5_2_route: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/5_1_grt.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/5_1_grt.odb $(CHANNEL_LATE_INPUTS))

$(CHANNEL_RESULTS)/5_route.odb: $(CHANNEL_DIGESTS)/5_2_route
	$(ORFS_CHANNEL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

channel-route: $(CHANNEL_RESULTS)/5_route.odb

# ECO ON THE ROUTED DATABASE
# Hold and slew misses that the extracted layout shows are repaired on the routed database,
# and only the nets of new, resized or moved cells are routed again. The result takes the
# place of the flow's fill step, whose density fill the kit does not use.
$(CHANNEL_DIGESTS)/6_1_eco: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/5_route.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/5_route.odb $(CHANNEL_RESULTS)/5_route.sdc \
		$(CHANNEL_LATE_INPUTS) flow/tia_channel/eco.tcl)

$(CHANNEL_RESULTS)/6_1_fill.odb: $(CHANNEL_DIGESTS)/6_1_eco
	@mkdir -p $(CHANNEL_WORK)/logs/ihp-sg13g2/tia_channel/base
	( . $(CHANNEL_DIGESTS)/variables.sh && cd $(FLOW_HOME) && \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/tia_channel/eco.tcl ) \
	  > $(CHANNEL_WORK)/logs/ihp-sg13g2/tia_channel/base/6_1_eco.log 2>&1 \
	  || { tail -20 $(CHANNEL_WORK)/logs/ihp-sg13g2/tia_channel/base/6_1_eco.log; rm -f $@; exit 1; }
	grep -E '^eco' $(CHANNEL_WORK)/logs/ihp-sg13g2/tia_channel/base/6_1_eco.log

channel-eco: $(CHANNEL_RESULTS)/6_1_fill.odb

# FINAL DATABASE AND GDS
$(CHANNEL_DIGESTS)/6_report: $(CHANNEL_DIGESTS)/variables.sh $(CHANNEL_RESULTS)/6_1_fill.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_RESULTS)/6_1_fill.odb $(CHANNEL_RESULTS)/5_route.sdc $(CHANNEL_LATE_INPUTS))

$(CHANNEL_RESULTS)/6_final.odb: $(CHANNEL_DIGESTS)/6_report
	$(ORFS_CHANNEL) do-6_1_fill.sdc do-6_final.sdc do-6_report

$(CHANNEL_RESULTS)/6_final.gds: $(CHANNEL_RESULTS)/6_final.odb
	$(ORFS_CHANNEL) do-gds

channel-final: $(CHANNEL_RESULTS)/6_final.gds

# TIMING VIEWS FOR THE TOP
# An abstract and one Liberty view a corner, each view from a session of its own.
CHANNEL_VIEWS = $(CHANNEL_WORK)/views
CHANNEL_LEF = $(CHANNEL_VIEWS)/tia_channel.lef
CHANNEL_LIB_SLOW = $(CHANNEL_VIEWS)/tia_channel_slow.lib
CHANNEL_LIB_TYP = $(CHANNEL_VIEWS)/tia_channel_typ.lib
CHANNEL_LIB_FAST = $(CHANNEL_VIEWS)/tia_channel_fast.lib
CHANNEL_GDS = $(CHANNEL_RESULTS)/6_final.gds

$(CHANNEL_LEF): $(CHANNEL_RESULTS)/6_final.odb
	@mkdir -p $(CHANNEL_VIEWS)
	printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' $< $@ > $(CHANNEL_VIEWS)/abstract.tcl
	openroad -no_init -no_splash -exit $(CHANNEL_VIEWS)/abstract.tcl > $(CHANNEL_VIEWS)/abstract.log 2>&1 || { tail $(CHANNEL_VIEWS)/abstract.log; exit 1; }

# Their setup and hold values carry the partition's own derates, and the delay arcs stay
# nominal for the top's derates.
$(CHANNEL_VIEWS)/tia_channel_%.lib: $(CHANNEL_RESULTS)/6_final.odb flow/tia_channel/write_view.tcl constraints/tia_channel/views.sdc \
		scripts/port_requirements.tcl
	@mkdir -p $(CHANNEL_VIEWS)
	( . $(CHANNEL_DIGESTS)/variables.sh && cd $(FLOW_HOME) && \
	  CORNER=$* DATABASE=$< SPEF=$(CHANNEL_RESULTS)/6_final.spef VIEW=$@ \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/tia_channel/write_view.tcl ) > $(CHANNEL_VIEWS)/$*.log 2>&1 \
	  || { rm -f $@; tail $(CHANNEL_VIEWS)/$*.log; exit 1; }
	@grep -E '^correct_view' $(CHANNEL_VIEWS)/$*.log

channel-views: $(CHANNEL_LEF) $(CHANNEL_LIB_SLOW) $(CHANNEL_LIB_TYP) $(CHANNEL_LIB_FAST) $(CHANNEL_GDS)
	@printf '%s\n' $^

# CHECKS ON THE PLACED PARTITION
CHANNEL_PLACED = $(CHANNEL_RESULTS)/3_3_place_gp.odb

channel-check: $(CHANNEL_PLACED)
	openroad -python -exit scripts/check_floorplan.py $(CHANNEL_PLACED) $(CHANNEL_DIGESTS)/variables.sh \
		> $(CHANNEL_REPORTS)/check_floorplan.rpt 2>&1 || { cat $(CHANNEL_REPORTS)/check_floorplan.rpt; exit 1; }
	grep -E '^(PASS|FAIL|check_floorplan)' $(CHANNEL_REPORTS)/check_floorplan.rpt

# Timing of one stage's database in each mode: make channel-timing CHANNEL_TIMING_STEP=4_cts
CHANNEL_TIMING_STEP ?= 3_3_place_gp
channel_timing_stage = $(if $(filter 3_%,$(1)),place,$(if $(filter 4_%,$(1)),cts,$(if $(filter 6_%,$(1)),routed,grt)))

channel-timing: $(CHANNEL_RESULTS)/$(CHANNEL_TIMING_STEP).odb
	for mode in func shift capture; do \
		( . $(CHANNEL_DIGESTS)/variables.sh && cd $(FLOW_HOME) && \
		  MODE=$$mode STAGE=$(call channel_timing_stage,$(CHANNEL_TIMING_STEP)) DATABASE=$< RESULTS_DIR=$(CHANNEL_RESULTS) \
		  REPORT=$(CHANNEL_REPORTS)/$(CHANNEL_TIMING_STEP)_timing_$$mode.rpt \
		  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/tia_channel/report_timing.tcl \
		  > $(CHANNEL_WORK)/logs/ihp-sg13g2/tia_channel/base/$(CHANNEL_TIMING_STEP)_timing_$$mode.log 2>&1 ) || exit 1; \
		grep -E "^($$mode|clock|hold)" $(CHANNEL_REPORTS)/$(CHANNEL_TIMING_STEP)_timing_$$mode.rpt; \
	done

channel-early: $(CHANNEL_PLACED)
	signoff run signoff/tia_channel.toml -j $(FLOW_THREADS) --early $(CHANNEL_PLACED) --out build/signoff/tia_channel.early

# Picture of one stage's database: make channel-picture CHANNEL_PICTURE_STEP=4_cts
CHANNEL_PICTURE_STEP ?= 3_3_place_gp

channel-picture: $(CHANNEL_RESULTS)/$(CHANNEL_PICTURE_STEP).odb
	@mkdir -p $(CHANNEL_WORK)/pictures
	printf 'read_db %s\nwrite_def %s\n' $< $(CHANNEL_WORK)/pictures/$(CHANNEL_PICTURE_STEP).def > $(CHANNEL_WORK)/write_def.tcl
	openroad -no_init -no_splash -exit $(CHANNEL_WORK)/write_def.tcl > $(CHANNEL_WORK)/write_def.log 2>&1
	. $(CHANNEL_DIGESTS)/variables.sh && cd $(FLOW_HOME) && klayout -zz -r $(CURDIR)/scripts/layout_picture.py \
		-rd layout=$(CHANNEL_WORK)/pictures/$(CHANNEL_PICTURE_STEP).def -rd lefs="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
		-rd out=$(CHANNEL_REPORTS)/$(CHANNEL_PICTURE_STEP).png > $(CHANNEL_WORK)/picture.log 2>&1
	@echo "picture: $(CHANNEL_REPORTS)/$(CHANNEL_PICTURE_STEP).png"

# PARTITION ABSTRACT
# The top's floorplan is made from the abstract of the placed partition until it is routed.
CHANNEL_ABSTRACT = $(CHANNEL_WORK)/tia_channel.lef

$(CHANNEL_ABSTRACT): $(CHANNEL_PLACED)
	printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' $(CHANNEL_PLACED) $@ > $(CHANNEL_WORK)/abstract.tcl
	openroad -no_init -no_splash -exit $(CHANNEL_WORK)/abstract.tcl > $(CHANNEL_WORK)/abstract.log 2>&1 || { tail $(CHANNEL_WORK)/abstract.log; exit 1; }

channel-abstract: $(CHANNEL_ABSTRACT)

# TOP LEVEL
TOP_WORK ?= $(CURDIR)/build/flow/tia_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/tia_top/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/tia_top/base
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/tia_top/base
TOP_OBJECTS = $(TOP_WORK)/objects/ihp-sg13g2/tia_top/base
TOP_DIGESTS = $(TOP_WORK)/digests
TOP_FLOORPLAN = $(TOP_WORK)/floorplan
TOP_FLOW = flow/tia_top

.PHONY: top-place top-cts top-route top-gds top-picture

# PARTITION VIEWS
# The top takes the routed partition's views (CHANNEL_LEF, CHANNEL_GDS and CHANNEL_LIB_SLOW,
# _TYP and _FAST) once the partition flow has made them, and the abstract of the placed
# partition until then. The LEF is copied, so that a partition run in progress never changes
# it under a top step, and the copy changes only with its content.
TOP_CHANNEL_ROUTED = $(and $(wildcard $(CHANNEL_LEF)),$(wildcard $(CHANNEL_GDS)),$(wildcard $(CHANNEL_LIB_SLOW)),$(wildcard $(CHANNEL_LIB_TYP)),$(wildcard $(CHANNEL_LIB_FAST)))
TOP_CHANNEL_LEF = $(TOP_WORK)/channel/tia_channel.lef
TOP_CHANNEL_SOURCE = $(if $(TOP_CHANNEL_ROUTED),$(CHANNEL_LEF),$(CHANNEL_ABSTRACT))

# A partly written set of views stops every top step. The top would otherwise be laid out
# again on the placed partition's abstract.
TOP_CHANNEL_VIEW_FILES = $(CHANNEL_LEF) $(CHANNEL_GDS) $(CHANNEL_LIB_SLOW) $(CHANNEL_LIB_TYP) $(CHANNEL_LIB_FAST)
top_channel_missing = $(filter-out $(wildcard $(TOP_CHANNEL_VIEW_FILES)),$(TOP_CHANNEL_VIEW_FILES))
top_channel_message = FAIL top flow: partition views incomplete, no $(top_channel_missing), run make channel-views
top_channel_complete = $(if $(TOP_CHANNEL_ROUTED),,$(if $(wildcard $(TOP_CHANNEL_VIEW_FILES)),echo "$(top_channel_message)"; exit 1))

$(TOP_CHANNEL_LEF): $(TOP_CHANNEL_SOURCE)
	@$(top_channel_complete)
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

TOP_CHANNEL_VIEWS = PARTITION_LEF=$(TOP_CHANNEL_LEF) $(if $(TOP_CHANNEL_ROUTED),PARTITION_GDS=$(CHANNEL_GDS) \
	PARTITION_LIB_SLOW=$(CHANNEL_LIB_SLOW) PARTITION_LIB_TYP=$(CHANNEL_LIB_TYP) PARTITION_LIB_FAST=$(CHANNEL_LIB_FAST))

ORFS_TOP = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/tia_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(FLOW_THREADS) \
	$(TOP_CHANNEL_VIEWS)

# The results folder's DEF and GDS lists are left out as for the partition. Kept in, they changed
# once the top's final GDS was written, so that any later make through top-final ran the top's
# flow again from synthesis.
define top_variables
	@$(top_channel_complete)
	@mkdir -p $(TOP_DIGESTS)
	@$(ORFS_TOP) vars >/dev/null
	@grep -E '^export [A-Za-z_][A-Za-z0-9_]*=("[^"]*"|[^"]*)$$' $(TOP_OBJECTS)/vars.sh \
		| grep -vE '^export RESULTS_(DEF|GDS|OAS)=' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(TOP_DIGESTS)/variables_synth.sh: FORCE
	$(top_variables)

$(TOP_DIGESTS)/variables.sh: $(TOP_FLOORPLAN)/outline.mk FORCE
	$(top_variables)

# Steps after placement lie outside the stages that the digest script sorts variables into,
# so their digests take the configuration and hooks as files.
TOP_LATE_INPUTS = $(TOP_FLOW)/config.mk $(filter-out $(TOP_FLOW)/eco.tcl,$(wildcard $(TOP_FLOW)/*.tcl)) flow/clock_band.tcl $(TOP_CHANNEL_LEF) \
	$(if $(TOP_CHANNEL_ROUTED),$(CHANNEL_LIB_SLOW) $(CHANNEL_LIB_TYP) $(CHANNEL_LIB_FAST))

# SYNTHESIS
$(TOP_DIGESTS)/1_synth: $(TOP_DIGESTS)/variables_synth.sh $(TOP_CHANNEL_LEF) FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(TOP_CHANNEL_LEF) constraints/environment.sdc $(wildcard constraints/tia_top/*.sdc))

$(TOP_RESULTS)/1_synth.odb: $(TOP_DIGESTS)/1_synth
	$(ORFS_TOP) do-yosys-canonicalize do-yosys do-1_synth

top-synth: $(TOP_RESULTS)/1_synth.odb

# FLOORPLAN
$(TOP_DIGESTS)/floorplan_generate: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call step_digest,$@,$(TOP_DIGESTS)/variables_synth.sh,$(notdir $@),$(TOP_RESULTS)/1_synth.odb scripts/top_floorplan.py)

$(TOP_FLOORPLAN)/outline.mk: $(TOP_DIGESTS)/floorplan_generate
	openroad -python -exit scripts/top_floorplan.py $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN)

$(TOP_DIGESTS)/2_1_floorplan: $(TOP_DIGESTS)/variables.sh $(TOP_FLOORPLAN)/outline.mk FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_FLOORPLAN)/pins.tcl scripts/top_scan_swap.tcl)

$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_DIGESTS)/2_1_floorplan
	$(ORFS_TOP) do-2_1_floorplan

$(TOP_DIGESTS)/2_2_floorplan_macro: $(TOP_DIGESTS)/variables.sh $(TOP_RESULTS)/2_1_floorplan.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(TOP_RESULTS)/2_1_floorplan.odb $(TOP_FLOORPLAN)/macros.tcl)

$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_DIGESTS)/2_2_floorplan_macro
	$(ORFS_TOP) do-2_2_floorplan_macro

$(TOP_DIGESTS)/2_3_floorplan_tapcell: $(TOP_DIGESTS)/variables.sh $(TOP_RESULTS)/2_2_floorplan_macro.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(TOP_RESULTS)/2_2_floorplan_macro.odb $(TOP_FLOW)/post_tapcell.tcl)

$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TOP_DIGESTS)/2_3_floorplan_tapcell
	$(ORFS_TOP) do-2_3_floorplan_tapcell

$(TOP_DIGESTS)/2_4_floorplan_pdn: $(TOP_DIGESTS)/variables.sh $(TOP_RESULTS)/2_3_floorplan_tapcell.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(TOP_RESULTS)/2_3_floorplan_tapcell.odb $(TOP_FLOW)/pdn.tcl)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_DIGESTS)/2_4_floorplan_pdn
	$(ORFS_TOP) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# PLACEMENT AND SCAN CHAINS
$(TOP_DIGESTS)/3_1_place_gp_skip_io: $(TOP_DIGESTS)/variables.sh $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc scripts/top_scan_stitch.tcl)

$(TOP_RESULTS)/3_1_place_gp_skip_io.odb: $(TOP_DIGESTS)/3_1_place_gp_skip_io
	$(ORFS_TOP) do-3_1_place_gp_skip_io

$(TOP_DIGESTS)/3_place: $(TOP_DIGESTS)/variables.sh $(TOP_RESULTS)/3_1_place_gp_skip_io.odb FORCE
	$(call step_digest,$@,$<,3_3_place_gp,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb $(TOP_RESULTS)/2_floorplan.sdc)

$(TOP_RESULTS)/3_place.odb: $(TOP_DIGESTS)/3_place
	$(ORFS_TOP) do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top-place: $(TOP_RESULTS)/3_place.odb

# CLOCK TREE
$(TOP_DIGESTS)/4_cts: $(TOP_DIGESTS)/variables.sh $(TOP_RESULTS)/3_place.odb FORCE
	$(call step_digest,$@,$<,4_1_cts,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_LATE_INPUTS) $(wildcard constraints/tia_top/*.sdc))

$(TOP_RESULTS)/4_cts.odb: $(TOP_DIGESTS)/4_cts
	$(ORFS_TOP) do-4_1_cts do-4_cts

top-cts: $(TOP_RESULTS)/4_cts.odb

# ROUTING
$(TOP_DIGESTS)/5_route: $(TOP_DIGESTS)/variables.sh $(TOP_RESULTS)/4_cts.odb FORCE
	$(call step_digest,$@,$<,5_1_grt,$(TOP_RESULTS)/4_cts.odb $(TOP_LATE_INPUTS) flow/fastroute.tcl)

$(TOP_RESULTS)/5_route.odb: $(TOP_DIGESTS)/5_route
	$(ORFS_TOP) do-5_1_grt do-5_2_route do-5_3_fillcell
	( . $(TOP_DIGESTS)/variables.sh && cd $(FLOW_HOME) && \
	  openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/flow/tia_top/trim_fill.tcl ) \
	  > $(TOP_LOGS)/5_3_trim_fill.log 2>&1 || { tail -20 $(TOP_LOGS)/5_3_trim_fill.log; exit 1; }
	grep -E '^trim_fill' $(TOP_LOGS)/5_3_trim_fill.log
	$(ORFS_TOP) do-5_route do-5_route.sdc

top-route: $(TOP_RESULTS)/5_route.odb

# HOLD ECO ON THE ROUTED TOP
# Hold that the extracted layout shows short is repaired on the routed database, the top is
# routed again, and its fill placed and trimmed again. The result takes the place of the
# flow's fill step, as in the partition's flow.
$(TOP_DIGESTS)/6_1_eco: $(TOP_DIGESTS)/variables.sh $(TOP_RESULTS)/5_route.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
		$(TOP_LATE_INPUTS) flow/tia_top/eco.tcl)

$(TOP_RESULTS)/6_1_fill.odb: $(TOP_DIGESTS)/6_1_eco
	( . $(TOP_DIGESTS)/variables.sh && cd $(FLOW_HOME) && \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/tia_top/eco.tcl ) \
	  > $(TOP_LOGS)/6_1_eco.log 2>&1 || { tail -20 $(TOP_LOGS)/6_1_eco.log; rm -f $@; exit 1; }
	grep -E '^eco' $(TOP_LOGS)/6_1_eco.log
	( . $(TOP_DIGESTS)/variables.sh && cd $(FLOW_HOME) && TRIM_DATABASE=$@ \
	  openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/flow/tia_top/trim_fill.tcl ) \
	  > $(TOP_LOGS)/6_1_trim_fill.log 2>&1 || { tail -20 $(TOP_LOGS)/6_1_trim_fill.log; rm -f $@; exit 1; }
	grep -E '^trim_fill' $(TOP_LOGS)/6_1_trim_fill.log

top-eco: $(TOP_RESULTS)/6_1_fill.odb

# FINAL DATABASE AND GDS
# The GDS holds the partition's own layout once the routed views exist.
$(TOP_DIGESTS)/6_final: $(TOP_DIGESTS)/variables.sh $(TOP_RESULTS)/6_1_fill.odb FORCE
	$(call step_digest,$@,$<,6_report,$(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/5_route.sdc $(TOP_LATE_INPUTS) $(if $(TOP_CHANNEL_ROUTED),$(CHANNEL_GDS)))

$(TOP_RESULTS)/6_final.gds: $(TOP_DIGESTS)/6_final
	$(ORFS_TOP) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

top-gds: $(TOP_RESULTS)/6_final.gds

# The views are looked for when make starts. A build from nothing makes them first, and then
# the top in a make of its own, so that the top is laid out on the routed partition.
.PHONY: top-final
top-final: channel-views
	$(MAKE) top-gds

# The picture is drawn from the GDS, so that the partitions show their own layout.
top-picture: $(TOP_RESULTS)/6_final.gds
	klayout -zz -r scripts/gds_picture.py -rd gds=$< -rd out=$(TOP_REPORTS)/6_final.png -rd width=1600 \
		> $(TOP_WORK)/picture.log 2>&1 || { tail $(TOP_WORK)/picture.log; exit 1; }
	@echo "picture: $(TOP_REPORTS)/6_final.png"

# EARLY SIGN-OFF
top-early: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/tia_top.toml -j $(FLOW_THREADS) --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/tia_top.early
