# HAND-OFF VIEWS
# Built into build/handoff from the final databases of the last full build. The databases and
# the partition's views are named by relative path, so make takes them as they are and never
# starts a flow step for them. A missing one stops make with "No rule to make target".
# The sessions are independent, and 'make -j 4 handoff' runs four at a time.
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_TOLERANCE_NS = 0.010

HANDOFF_CHANNEL_RESULTS = build/flow/tia_channel/results/ihp-sg13g2/tia_channel/base
HANDOFF_CHANNEL_VIEWS = build/flow/tia_channel/views
HANDOFF_TOP_RESULTS = build/flow/tia_top/results/ihp-sg13g2/tia_top/base
HANDOFF_DATABASE_tia_channel = $(HANDOFF_CHANNEL_RESULTS)/6_final.odb
HANDOFF_DATABASE_tia_top = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_IR_RUNS = build/signoff/tia_top build/signoff/tia_top-shift build/signoff/tia_channel build/signoff/tia_channel-shift

HANDOFF_LEVELS = tia_channel tia_top
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow fast
HANDOFF_VIEW_CORNERS = slow typ fast

# The slow corner is timed with maximum and the fast one with minimum RC.
handoff_extraction = $(if $(filter slow,$(1)),max,min)

# A session of $(1) at corner $(2) on the hand-off netlist and SPEF. The top places the
# partition by its hand-off LEF and the Liberty view of the same corner.
handoff_block_files = $(if $(filter tia_top,$(1)),$(HANDOFF)/lef/tia_channel.lef $(HANDOFF)/lib/tia_channel_$(2).lib)
handoff_design_files = $(HANDOFF)/netlist/$(1)_physical.v $(HANDOFF)/spef/$(1)_$(call handoff_extraction,$(2)).spef \
	$(call handoff_block_files,$(1),$(2)) scripts/handoff/load_design.tcl
handoff_session = env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) DESIGN=$(1) CORNER=$(2) \
	NETLIST=$(HANDOFF)/netlist/$(1)_physical.v SPEF=$(HANDOFF)/spef/$(1)_$(call handoff_extraction,$(2)).spef \
	$(if $(filter tia_top,$(1)),BLOCK_LEF=$(HANDOFF)/lef/tia_channel.lef BLOCK_LIB=$(HANDOFF)/lib/tia_channel_$(2).lib)

HANDOFF_VIEWS = $(HANDOFF)/gds/tia_top.gds \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/lef/$(level).lef \
		$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib) \
		$(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level)_physical.v \
		$(HANDOFF)/spef/$(level)_max.spef $(HANDOFF)/spef/$(level)_min.spef \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc))

.PHONY: handoff handoff-views handoff-check handoff-timing handoff-ir handoff-check-fault

handoff: handoff-views handoff-ir
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-views-check
	@cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{printf "%12d  %s\n", $$5, $$9}'

handoff-views: $(HANDOFF_VIEWS)

# LAYOUT
$(HANDOFF)/gds/tia_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_CHANNEL_RESULTS)/6_final.gds scripts/handoff/merge_gds.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	klayout -b -r scripts/handoff/merge_gds.py -rd top=$< -rd partition=$(word 2,$^) -rd cell=tia_channel -rd out=$@ \
		> $(HANDOFF_WORK)/merge_gds.log 2>&1 || { rm -f $@; cat $(HANDOFF_WORK)/merge_gds.log; exit 1; }
	@grep -E '^merge_gds' $(HANDOFF_WORK)/merge_gds.log

# PARTITION VIEWS
# The partition's abstract and Liberty views are the flow's own, which the top's sign-off read.
# Each Liberty view was written in a session of its own corner. A view older than the final
# database is stale and stops the build.
$(HANDOFF)/lef/tia_channel.lef: $(HANDOFF_CHANNEL_VIEWS)/tia_channel.lef $(HANDOFF_DATABASE_tia_channel)
	@mkdir -p $(@D)
	@test $< -nt $(word 2,$^) || { echo "FAIL handoff: $< is older than $(word 2,$^), run make channel-views"; exit 1; }
	cp $< $@

$(HANDOFF)/lib/tia_channel_%.lib: $(HANDOFF_CHANNEL_VIEWS)/tia_channel_%.lib $(HANDOFF_DATABASE_tia_channel)
	@mkdir -p $(@D)
	@test $< -nt $(word 2,$^) || { echo "FAIL handoff: $< is older than $(word 2,$^), run make channel-views"; exit 1; }
	@grep -q '^library (tia_channel_$*)' $< || { echo "FAIL handoff: $< is not the $* view"; exit 1; }
	cp $< $@

# TOP ABSTRACT
$(HANDOFF)/lef/tia_top.lef: $(HANDOFF_DATABASE_tia_top)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' $< $@ > $(HANDOFF_WORK)/abstract.tcl
	$(HANDOFF_OPENROAD) $(HANDOFF_WORK)/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| { rm -f $@; tail $(HANDOFF_WORK)/abstract.log; exit 1; }

# NETLISTS AND PARASITICS
# The typical Liberty view of the top is written on the nominal extraction, which stays in
# the work folder.
define handoff_level_rules
$(HANDOFF)/netlist/$(1).v $(HANDOFF)/netlist/$(1)_physical.v &: $(HANDOFF_DATABASE_$(1)) scripts/handoff/netlists.tcl
	@mkdir -p $(HANDOFF)/netlist $(HANDOFF_WORK)
	env DATABASE=$$< LOGICAL=$(HANDOFF)/netlist/$(1).v PHYSICAL=$(HANDOFF)/netlist/$(1)_physical.v \
		$(HANDOFF_OPENROAD) scripts/handoff/netlists.tcl > $(HANDOFF_WORK)/netlists_$(1).log 2>&1 \
		|| { rm -f $(HANDOFF)/netlist/$(1).v $(HANDOFF)/netlist/$(1)_physical.v; tail $(HANDOFF_WORK)/netlists_$(1).log; exit 1; }
	@grep -E '^netlists' $(HANDOFF_WORK)/netlists_$(1).log

$(HANDOFF)/spef/$(1)_max.spef $(HANDOFF)/spef/$(1)_min.spef $(HANDOFF_WORK)/spef/$(1)_nominal.spef &: \
		$(HANDOFF_DATABASE_$(1)) scripts/handoff/extract.tcl
	@mkdir -p $(HANDOFF)/spef $(HANDOFF_WORK)/spef
	env DATABASE=$$< RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
		NOMINAL_SPEF=$(HANDOFF_WORK)/spef/$(1)_nominal.spef MAX_SPEF=$(HANDOFF)/spef/$(1)_max.spef \
		MIN_SPEF=$(HANDOFF)/spef/$(1)_min.spef $(HANDOFF_OPENROAD) scripts/handoff/extract.tcl \
		> $(HANDOFF_WORK)/extract_$(1).log 2>&1 \
		|| { rm -f $(HANDOFF)/spef/$(1)_m*.spef $(HANDOFF_WORK)/spef/$(1)_nominal.spef; tail $(HANDOFF_WORK)/extract_$(1).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

# TOP LIBERTY VIEWS
# One session a corner, flat: the top's netlist with the partition's under every instance, each
# with the corner's extraction, so that no path across a partition's edge is timed on the
# partition's view. Setup and hold values carry the derates of constraints/tia_top/views.sdc,
# and the delay arcs stay nominal for the chip's own derates.
HANDOFF_STA = sta -no_init -no_splash -exit
HANDOFF_INSTANCES = u_channel0 u_channel1 u_channel2 u_channel3
HANDOFF_LOAD_PF = 0.020

handoff_corner_spef = $(if $(filter typ,$(2)),$(HANDOFF_WORK)/spef/$(1)_nominal.spef,$(HANDOFF)/spef/$(1)_$(call handoff_extraction,$(2)).spef)
handoff_cell_view = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m40C,typ_1p20V_25C)).lib
handoff_sram_views = $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist, \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m55C,typ_1p20V_25C)).lib)
handoff_top_view_inputs = $(HANDOFF)/netlist/tia_top_physical.v $(HANDOFF)/netlist/tia_channel_physical.v \
	$(call handoff_corner_spef,tia_top,$(1)) $(call handoff_corner_spef,tia_channel,$(1)) \
	scripts/handoff/write_view.tcl scripts/port_requirements.tcl

# $(1) corner, $(2) SDC, $(3) view, $(4) log
handoff_top_view = env LIBRARIES="$(call handoff_cell_view,$(1)) $(call handoff_sram_views,$(1))" \
	NETLISTS="$(HANDOFF)/netlist/tia_top_physical.v $(HANDOFF)/netlist/tia_channel_physical.v" \
	SPEFS="$(call handoff_corner_spef,tia_top,$(1)) $(foreach instance,$(HANDOFF_INSTANCES),$(instance)=$(call handoff_corner_spef,tia_channel,$(1)))" \
	SDC=$(2) LOAD=$(HANDOFF_LOAD_PF) VIEW=$(3) LIBRARY_NAME=tia_top_$(1) $(HANDOFF_STA) scripts/handoff/write_view.tcl > $(4) 2>&1 \
	|| { rm -f $(3); tail -3 $(4); exit 1; }; grep -E '^correct_view' $(4)

define handoff_view_rules
$(HANDOFF)/lib/tia_top_$(1).lib: $(call handoff_top_view_inputs,$(1)) constraints/tia_top/views.sdc
	@mkdir -p $(HANDOFF)/lib $(HANDOFF_WORK)
	@$(call handoff_top_view,$(1),constraints/tia_top/views.sdc,$$@,$(HANDOFF_WORK)/view_tia_top_$(1).log)
endef
$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(eval $(call handoff_view_rules,$(corner))))

# CHECK OF THE TOP'S VIEWS
# Every port of the top at the slow and fast corners: the view's setup and hold values and its
# output delays, with the chip's derates on the delay arcs, against flat timing of the final
# netlists and SPEF as the flat timing check reads them, with sign-off's derates. Inputs are
# ideal and outputs carry the environment's 20 fF. A view more lenient than the layout by more
# than HANDOFF_TOLERANCE_NS fails.
HANDOFF_VIEWS_CHECK = $(HANDOFF_WORK)/views_check
HANDOFF_DERATE = 0.05

# $(1) corner, $(2) figures
handoff_flat_ports = env DESIGN=tia_top CORNER=$(1) NETLISTS="$(CHECKS_FLAT_NETLISTS)" SPEFS="$(CHECKS_FLAT_SPEFS)" \
	SDC=constraints/tia_top/views.sdc ENVIRONMENT=constraints/environment.sdc LOAD=$(HANDOFF_LOAD_PF) OUT=$(2) \
	$(HANDOFF_STA) scripts/handoff/flat_ports.tcl > $(basename $(2)).log 2>&1 || { rm -f $(2); tail -3 $(basename $(2)).log; exit 1; }

# $(1) views folder, $(2) corners, $(3) report
handoff_compare_views = $(PYTHON) scripts/handoff/compare_views.py --tolerance $(HANDOFF_TOLERANCE_NS) \
	--load $(HANDOFF_LOAD_PF) --derate $(HANDOFF_DERATE) \
	$(foreach corner,$(2),$(corner)=$(1)/tia_top_$(corner).lib,$(HANDOFF_VIEWS_CHECK)/flat_$(corner).tsv) > $(3)

.PHONY: handoff-views-check handoff-views-flat handoff-views-check-fault

handoff-views-flat: checks-netlists
	@rm -rf $(HANDOFF_VIEWS_CHECK)
	@mkdir -p $(HANDOFF_VIEWS_CHECK)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_flat_ports,$(corner),$(HANDOFF_VIEWS_CHECK)/flat_$(corner).tsv);)

handoff-views-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/tia_top_$(corner).lib)
	@$(MAKE) --no-print-directory handoff-views-flat
	@$(call handoff_compare_views,$(HANDOFF)/lib,$(HANDOFF_CORNERS),$(HANDOFF)/views_check.txt); status=$$?; \
		cat $(HANDOFF)/views_check.txt; \
		grep -qE '^(PASS|FAIL)' $(HANDOFF)/views_check.txt || { echo "FAIL views_check: no verdict"; status=1; }; \
		exit $$status

# PLANTED FAULT IN THE TOP'S VIEW
# The slow view is written again from a copy of the view constraints without their derates,
# and the comparison must pass on the real view and fail on that one.
HANDOFF_VIEWS_FAULT = $(HANDOFF_WORK)/views_fault

handoff-views-check-fault: $(HANDOFF)/lib/tia_top_slow.lib $(call handoff_top_view_inputs,slow) tests/cases/views_no_derates.sed
	@rm -rf $(HANDOFF_VIEWS_FAULT)
	@mkdir -p $(HANDOFF_VIEWS_FAULT)/good $(HANDOFF_VIEWS_FAULT)/no_derates
	@$(MAKE) --no-print-directory handoff-views-flat HANDOFF_CORNERS=slow
	@cp $< $(HANDOFF_VIEWS_FAULT)/good/tia_top_slow.lib
	@sed -E -f tests/cases/views_no_derates.sed constraints/tia_top/views.sdc > $(HANDOFF_VIEWS_FAULT)/views_no_derates.sdc
	@! cmp -s constraints/tia_top/views.sdc $(HANDOFF_VIEWS_FAULT)/views_no_derates.sdc \
		|| { echo "FAIL handoff-views-check-fault: the fault changed nothing"; exit 1; }
	@$(call handoff_top_view,slow,$(HANDOFF_VIEWS_FAULT)/views_no_derates.sdc,$(HANDOFF_VIEWS_FAULT)/no_derates/tia_top_slow.lib,$(HANDOFF_VIEWS_FAULT)/no_derates/view.log)
	@failed=0; \
	for case in good no_derates; do \
		$(call handoff_compare_views,$(HANDOFF_VIEWS_FAULT)/$$case,slow,$(HANDOFF_VIEWS_FAULT)/$$case/compare.txt); status=$$?; \
		verdict=$$(grep -E '^(PASS|FAIL)' $(HANDOFF_VIEWS_FAULT)/$$case/compare.txt | tail -1); \
		if [ $$case = good ] && [ $$status -eq 0 ] && [ -n "$$verdict" ]; then echo "good $$case: $$verdict"; \
		elif [ $$case != good ] && [ $$status -ne 0 ] && [ -n "$$verdict" ]; then echo "caught $$case: $$verdict"; \
		else echo "FAIL handoff-views-check-fault: $$case gave status $$status: $$verdict"; failed=1; fi; \
	done; \
	exit $$failed

# STANDALONE CONSTRAINTS
# Each mode's SDC is written from the project's own at the slow corner, with the reference
# register of each clock chosen on the arrivals of both corners. A session at the fast corner
# measures those arrivals first.
handoff_constraints = $(wildcard constraints/$(1)/*.sdc) constraints/environment.sdc scripts/handoff/standalone_sdc.tcl

define handoff_sdc_rules
$(HANDOFF_WORK)/sdc/$(1)_$(2)_fast.tsv: $(call handoff_design_files,$(1),fast) $(call handoff_constraints,$(1))
	@mkdir -p $(HANDOFF_WORK)/sdc
	$(call handoff_session,$(1),fast) PROJECT_SDC=constraints/$(1)/$(2).sdc ARRIVALS_OUT=$$@ \
		$(HANDOFF_OPENROAD) scripts/handoff/standalone_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2)_fast.log 2>&1 \
		|| { rm -f $$@; tail -3 $(HANDOFF_WORK)/sdc/$(1)_$(2)_fast.log; exit 1; }

$(HANDOFF)/sdc/$(1)_$(2).sdc: $(HANDOFF_WORK)/sdc/$(1)_$(2)_fast.tsv $(call handoff_design_files,$(1),slow) $(call handoff_constraints,$(1))
	@mkdir -p $(HANDOFF)/sdc
	$(call handoff_session,$(1),slow) PROJECT_SDC=constraints/$(1)/$(2).sdc ARRIVALS=$$< SDC_OUT=$$@ \
		$(HANDOFF_OPENROAD) scripts/handoff/standalone_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2)_slow.log 2>&1 \
		|| { rm -f $$@; tail -3 $(HANDOFF_WORK)/sdc/$(1)_$(2)_slow.log; exit 1; }
	@grep -E '^standalone_sdc' $(HANDOFF_WORK)/sdc/$(1)_$(2)_slow.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# CHECK OF THE CONSTRAINTS
# Every mode and corner of each level is timed twice on the hand-off netlist and SPEF, once with
# the project's SDC and once with the hand-off SDC. The worst setup and hold slack must agree
# within HANDOFF_TOLERANCE_NS, and the timer must hold the same constraints but for the
# reference pins. The sessions run afresh at every check. A session that fails leaves its FAIL
# line in its log, and the comparison reports it.
HANDOFF_CHECK = $(HANDOFF_WORK)/check
HANDOFF_CHECK_LOGS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(HANDOFF_CHECK)/$(level)_$(mode)_$(corner)_project.log $(HANDOFF_CHECK)/$(level)_$(mode)_$(corner)_handoff.log)))

# $(1) level, $(2) mode, $(3) corner, $(4) kind (project or handoff), $(5) SDC, $(6) folder
handoff_check_session = $(call handoff_session,$(1),$(3)) MODE=$(2) KIND=$(4) SDC=$(5) \
	CONSTRAINTS=$(6)/$(1)_$(2)_$(3)_$(4).sdc $(HANDOFF_OPENROAD) scripts/handoff/check_sdc.tcl \
	> $(6)/$(1)_$(2)_$(3)_$(4).log 2>&1 || true

define handoff_check_rules
$(HANDOFF_CHECK)/$(1)_$(2)_$(3)_project.log: $(call handoff_design_files,$(1),$(3)) scripts/handoff/check_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK)
	@$(call handoff_check_session,$(1),$(2),$(3),project,constraints/$(1)/$(2).sdc,$(HANDOFF_CHECK))

$(HANDOFF_CHECK)/$(1)_$(2)_$(3)_handoff.log: $(HANDOFF)/sdc/$(1)_$(2).sdc $(call handoff_design_files,$(1),$(3)) scripts/handoff/check_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK)
	@$(call handoff_check_session,$(1),$(2),$(3),handoff,$(HANDOFF)/sdc/$(1)_$(2).sdc,$(HANDOFF_CHECK))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_check_rules,$(level),$(mode),$(corner))))))

handoff-timing: $(HANDOFF_CHECK_LOGS)

handoff-check: handoff-views
	@rm -rf $(HANDOFF_CHECK)
	@$(MAKE) --no-print-directory handoff-timing
	@mkdir -p $(HANDOFF)
	@tclsh scripts/handoff/compare_timing.tcl $(HANDOFF_CHECK) $(HANDOFF_CHECK) "$(HANDOFF_LEVELS)" "$(HANDOFF_MODES)" \
		"$(HANDOFF_CORNERS)" $(HANDOFF_TOLERANCE_NS) > $(HANDOFF)/handoff_check.txt; status=$$?; \
		cat $(HANDOFF)/handoff_check.txt; \
		grep -qE '^(PASS|FAIL)' $(HANDOFF)/handoff_check.txt || { echo "FAIL handoff_check: no verdict"; status=1; }; \
		exit $$status

# PLANTED FAULTS
# The check must pass on the partition's functional hand-off SDC and fail on each damaged copy
# of it. In one the port budgets have lost their reference pins, so that they count from the
# clock's edge at the clock port, and the other names a port that the partition does not have. The project's SDC
# is timed once for all of them.
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
HANDOFF_FAULT_CASES = handoff_sdc_no_reference handoff_sdc_unknown_port

# $(1) case, $(2) corner, $(3) kind, $(4) SDC
handoff_fault_session = $(call handoff_check_session,tia_channel,func,$(2),$(3),$(4),$(HANDOFF_FAULTS)/$(1))

handoff-check-fault: $(HANDOFF)/sdc/tia_channel_func.sdc $(call handoff_design_files,tia_channel,slow) \
		$(call handoff_design_files,tia_channel,fast)
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(addprefix $(HANDOFF_FAULTS)/,project good $(HANDOFF_FAULT_CASES))
	@cp $< $(HANDOFF_FAULTS)/good/tia_channel_func.sdc
	@$(foreach case,$(HANDOFF_FAULT_CASES),sed -E -f tests/cases/$(case).sed $< > $(HANDOFF_FAULTS)/$(case)/tia_channel_func.sdc || exit 1;)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_fault_session,project,$(corner),project,constraints/tia_channel/func.sdc);)
	@$(foreach case,good $(HANDOFF_FAULT_CASES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_fault_session,$(case),$(corner),handoff,$(HANDOFF_FAULTS)/$(case)/tia_channel_func.sdc);))
	@failed=0; \
	for case in good $(HANDOFF_FAULT_CASES); do \
		tclsh scripts/handoff/compare_timing.tcl $(HANDOFF_FAULTS)/project $(HANDOFF_FAULTS)/$$case tia_channel func \
			"$(HANDOFF_CORNERS)" $(HANDOFF_TOLERANCE_NS) > $(HANDOFF_FAULTS)/$$case/compare.txt; status=$$?; \
		verdict=$$(grep -E '^(PASS|FAIL)' $(HANDOFF_FAULTS)/$$case/compare.txt | head -1); \
		if [ $$case = good ] && [ $$status -eq 0 ] && [ -n "$$verdict" ]; then echo "good $$case: $$verdict"; \
		elif [ $$case != good ] && [ $$status -ne 0 ] && [ -n "$$verdict" ]; then echo "caught $$case: $$verdict"; \
		else echo "FAIL handoff-check-fault: $$case gave status $$status: $$verdict"; failed=1; fi; \
	done; \
	exit $$failed

# IR PICTURES
# A drop map of each sign-off run's workload, with the worst drop per rail and the power that
# produced it. The runs' own folders are read, so the pictures follow the last sign-off.
handoff-ir:
	@mkdir -p $(HANDOFF)/ir
	$(PYTHON) scripts/handoff/ir_map.py $(HANDOFF_IR_RUNS) --out $(HANDOFF)/ir

# LEF VIEWS AGAINST AN EARLIER RELEASE
# Compares each level's abstract in build/handoff/lef with the file of the same name in
# LEF_BASELINE (a folder that holds an earlier release's tia_channel.lef and tia_top.lef):
# outline, pins, pin order, directions, layers and shapes (scripts/lef_compare.py). Both levels
# are compared, and the target fails if either differs or cannot be read.
# 'make lef-compare-fault' moves one pin of the partition's abstract by one track and changes
# one pin's layer in the top's, and must see both comparisons fail.
LEF_BASELINE ?=
LEF_FAULTS = build/checks/lef_faults

.PHONY: lef-compare lef-compare-fault
lef-compare:
	@test -n "$(LEF_BASELINE)" || { echo "FAIL lef-compare: set LEF_BASELINE to a folder of an earlier release's LEF views"; exit 1; }
	@failed=0; for level in tia_channel tia_top; do \
		$(PYTHON) scripts/lef_compare.py $(LEF_BASELINE)/$$level.lef $(HANDOFF)/lef/$$level.lef || failed=1; \
	done; exit $$failed

lef-compare-fault:
	@mkdir -p $(LEF_FAULTS)
	@awk '!done && /^ *RECT/ {$$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done = 1} {print}' $(HANDOFF)/lef/tia_channel.lef > $(LEF_FAULTS)/tia_channel.lef
	@awk '!done && /^ *LAYER Metal/ && inpin {sub(/Metal[0-9]/, "Metal6"); done = 1} /^ *PIN / {inpin = 1} {print}' $(HANDOFF)/lef/tia_top.lef > $(LEF_FAULTS)/tia_top.lef
	@caught=0; for level in tia_channel tia_top; do \
		if $(PYTHON) scripts/lef_compare.py $(HANDOFF)/lef/$$level.lef $(LEF_FAULTS)/$$level.lef; then \
			echo "missed $$level: the planted change passed"; else caught=$$((caught + 1)); fi; \
	done; test $$caught -eq 2 && echo "PASS lef-compare-fault: 2 of 2 planted changes fail"
