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
	channel-abstract channel-picture top-synth top-floorplan top-early

# FLOW VARIABLES
# One snapshot before the floorplan is sized, one after, since the outline enters the variables.
# Only lines that a POSIX shell can source are kept.
define channel_variables
	@mkdir -p $(CHANNEL_DIGESTS)
	@$(ORFS_CHANNEL) vars >/dev/null
	@grep -E '^export [A-Za-z_][A-Za-z0-9_]*=("[^"]*"|[^"]*)$$' $(CHANNEL_OBJECTS)/vars.sh > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(CHANNEL_DIGESTS)/variables_synth.sh: FORCE
	$(channel_variables)

$(CHANNEL_DIGESTS)/variables.sh: $(CHANNEL_FLOORPLAN)/outline.mk FORCE
	$(channel_variables)

# SYNTHESIS
$(CHANNEL_DIGESTS)/1_synth: $(CHANNEL_DIGESTS)/variables_synth.sh FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(CHANNEL_SOURCES) constraints/environment.sdc constraints/tia_channel/ports_meas.sdc)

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

# CHECKS ON THE PLACED PARTITION
CHANNEL_PLACED = $(CHANNEL_RESULTS)/3_3_place_gp.odb

channel-check: $(CHANNEL_PLACED)
	openroad -python -exit scripts/check_floorplan.py $(CHANNEL_PLACED) $(CHANNEL_DIGESTS)/variables.sh \
		> $(CHANNEL_REPORTS)/check_floorplan.rpt 2>&1 || { cat $(CHANNEL_REPORTS)/check_floorplan.rpt; exit 1; }
	grep -E '^(PASS|FAIL|check_floorplan)' $(CHANNEL_REPORTS)/check_floorplan.rpt

channel-timing: $(CHANNEL_PLACED)
	for mode in func shift capture; do \
		( . $(CHANNEL_DIGESTS)/variables.sh && cd $(FLOW_HOME) && \
		  MODE=$$mode DATABASE=$(CHANNEL_PLACED) REPORT=$(CHANNEL_REPORTS)/3_3_timing_$$mode.rpt \
		  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/tia_channel/report_timing.tcl \
		  > $(CHANNEL_WORK)/logs/ihp-sg13g2/tia_channel/base/3_3_timing_$$mode.log 2>&1 ) || exit 1; \
		head -2 $(CHANNEL_REPORTS)/3_3_timing_$$mode.rpt; \
	done

channel-early: $(CHANNEL_PLACED)
	signoff run signoff/tia_channel.toml -j $(FLOW_THREADS) --early $(CHANNEL_PLACED) --out build/signoff/tia_channel.early

channel-picture: $(CHANNEL_PLACED)
	printf 'read_db %s\nwrite_def %s\n' $(CHANNEL_PLACED) $(CHANNEL_RESULTS)/3_3_place_gp.def > $(CHANNEL_WORK)/write_def.tcl
	openroad -no_init -no_splash -exit $(CHANNEL_WORK)/write_def.tcl > $(CHANNEL_WORK)/write_def.log 2>&1
	. $(CHANNEL_DIGESTS)/variables.sh && cd $(FLOW_HOME) && klayout -zz -r $(CURDIR)/scripts/layout_picture.py \
		-rd layout=$(CHANNEL_RESULTS)/3_3_place_gp.def -rd lefs="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
		-rd out=$(CHANNEL_REPORTS)/3_3_place_gp.png > $(CHANNEL_WORK)/picture.log 2>&1
	@echo "picture: $(CHANNEL_REPORTS)/3_3_place_gp.png"

# PARTITION ABSTRACT
# The top's floorplan is made from the abstract of the placed partition until it is routed.
CHANNEL_ABSTRACT = $(CHANNEL_WORK)/tia_channel.lef

$(CHANNEL_ABSTRACT): $(CHANNEL_PLACED)
	printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' $(CHANNEL_PLACED) $@ > $(CHANNEL_WORK)/abstract.tcl
	openroad -no_init -no_splash -exit $(CHANNEL_WORK)/abstract.tcl > $(CHANNEL_WORK)/abstract.log 2>&1 || { tail $(CHANNEL_WORK)/abstract.log; exit 1; }

channel-abstract: $(CHANNEL_ABSTRACT)

# TOP FLOORPLAN
TOP_WORK ?= $(CURDIR)/build/flow/tia_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/tia_top/base
TOP_OBJECTS = $(TOP_WORK)/objects/ihp-sg13g2/tia_top/base
TOP_DIGESTS = $(TOP_WORK)/digests
TOP_FLOORPLAN = $(TOP_WORK)/floorplan

ORFS_TOP = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/tia_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(FLOW_THREADS) \
	CHANNEL_ABSTRACT=$(CHANNEL_ABSTRACT)

define top_variables
	@mkdir -p $(TOP_DIGESTS)
	@$(ORFS_TOP) vars >/dev/null
	@grep -E '^export [A-Za-z_][A-Za-z0-9_]*=("[^"]*"|[^"]*)$$' $(TOP_OBJECTS)/vars.sh > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(TOP_DIGESTS)/variables_synth.sh: FORCE
	$(top_variables)

$(TOP_DIGESTS)/variables.sh: $(TOP_FLOORPLAN)/outline.mk FORCE
	$(top_variables)

$(TOP_DIGESTS)/1_synth: $(TOP_DIGESTS)/variables_synth.sh $(CHANNEL_ABSTRACT) FORCE
	$(call step_digest,$@,$<,$(notdir $@),constraints/environment.sdc $(wildcard constraints/tia_top/*.sdc))

$(TOP_RESULTS)/1_synth.odb: $(TOP_DIGESTS)/1_synth
	$(ORFS_TOP) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_DIGESTS)/floorplan_generate: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call step_digest,$@,$(TOP_DIGESTS)/variables_synth.sh,$(notdir $@),$(TOP_RESULTS)/1_synth.odb scripts/top_floorplan.py)

$(TOP_FLOORPLAN)/outline.mk: $(TOP_DIGESTS)/floorplan_generate
	openroad -python -exit scripts/top_floorplan.py $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN)

$(TOP_DIGESTS)/2_1_floorplan: $(TOP_DIGESTS)/variables.sh $(TOP_FLOORPLAN)/outline.mk FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN)/pins.tcl)

$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_DIGESTS)/2_1_floorplan
	$(ORFS_TOP) do-2_1_floorplan

$(TOP_DIGESTS)/2_2_floorplan_macro: $(TOP_DIGESTS)/variables.sh $(TOP_RESULTS)/2_1_floorplan.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(TOP_RESULTS)/2_1_floorplan.odb $(TOP_FLOORPLAN)/macros.tcl)

$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_DIGESTS)/2_2_floorplan_macro
	$(ORFS_TOP) do-2_2_floorplan_macro

$(TOP_DIGESTS)/2_3_floorplan_tapcell: $(TOP_DIGESTS)/variables.sh $(TOP_RESULTS)/2_2_floorplan_macro.odb FORCE
	$(call step_digest,$@,$<,$(notdir $@),$(TOP_RESULTS)/2_2_floorplan_macro.odb)

$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TOP_DIGESTS)/2_3_floorplan_tapcell
	$(ORFS_TOP) do-2_3_floorplan_tapcell

top-synth: $(TOP_RESULTS)/1_synth.odb

top-floorplan: $(TOP_RESULTS)/2_3_floorplan_tapcell.odb

top-early: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/tia_top.toml -j $(FLOW_THREADS) --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/tia_top.early
