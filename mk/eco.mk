# RELEASE 1.1: FUNCTIONAL ECO ON RELEASE 1.0.1'S ROUTED TOP
# The RTL and bench changes stand as patches in eco/, which are applied to a copy of rtl/ and
# tb/. The copy is synthesised as the top's flow does, compared with the netlist that the
# release was laid out from, and the changed cones are built into the routed top by
# flow/tia_top/functional_eco.tcl. The partitions are not touched.
ECO_WORK = $(CURDIR)/build/eco
ECO_SOURCES = $(ECO_WORK)/src
ECO_DESIGN = $(ECO_WORK)/design.json
ECO_FLOW = $(ECO_WORK)/flow
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/tia_top/base
ECO_REPORTS = $(ECO_FLOW)/reports/ihp-sg13g2/tia_top/base
ECO_LOGS = $(ECO_FLOW)/logs/ihp-sg13g2/tia_top/base
ECO_OBJECTS = $(ECO_FLOW)/objects/ihp-sg13g2/tia_top/base
ECO_DIGESTS = $(ECO_FLOW)/digests
ECO_PATCHES = eco/rtl.patch eco/bench.patch

.PHONY: eco-sources eco-synth eco-plan eco-stage eco-final eco-signoff eco-signoff-shift eco-checks release-1.1

# PATCHED SOURCES
# Written to a scratch copy and synchronised by content, so that unchanged files keep their dates.
eco-sources: $(ECO_PATCHES)
	@rm -rf $(ECO_WORK)/src.new && mkdir -p $(ECO_WORK)/src.new
	@cp -r rtl tb $(ECO_WORK)/src.new/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_WORK)/src.new < $$patch || exit 1; done
	@mkdir -p $(ECO_SOURCES)
	@rsync -rc --delete $(ECO_WORK)/src.new/ $(ECO_SOURCES)/
	@$(PYTHON_EXE) -c "import json, sys; d = json.load(open('design.json')); \
	  fix = lambda p: 'build/eco/src/' + p if p.startswith(('rtl/', 'tb/')) else p; \
	  d['files'] = [fix(p) for p in d['files']]; d['bench']['files'] = [fix(p) for p in d['bench']['files']]; \
	  d['inc'] = [fix(p) for p in d['inc']]; d['bench']['inc'] = [fix(p) for p in d['bench']['inc']]; \
	  text = json.dumps(d, indent=2) + '\n'; \
	  old = open(sys.argv[1]).read() if __import__('os').path.exists(sys.argv[1]) else ''; \
	  text != old and open(sys.argv[1], 'w').write(text)" $(ECO_DESIGN)
	@echo "eco sources: $(ECO_SOURCES) with $(ECO_PATCHES)"

ECO_TOP_SOURCES = $(addprefix $(ECO_SOURCES)/,$(shell $(PYTHON_EXE) -c "import json; print(*json.load(open('design.json'))['files'])"))
ORFS_ECO = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/tia_top/config.mk WORK_HOME=$(ECO_FLOW) NUM_CORES=$(FLOW_THREADS) \
	FLOORPLAN_OUT=$(TOP_FLOORPLAN) TOP_SOURCES="$(ECO_TOP_SOURCES)" $(TOP_CHANNEL_VIEWS)

$(ECO_DIGESTS)/variables.sh: FORCE
	@mkdir -p $(ECO_DIGESTS)
	@$(ORFS_ECO) vars >/dev/null
	@grep -E '^export [A-Za-z_][A-Za-z0-9_]*=("[^"]*"|[^"]*)$$' $(ECO_OBJECTS)/vars.sh \
		| grep -vE '^export RESULTS_(DEF|GDS|OAS)=' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# SYNTHESIS OF THE PATCHED RTL
$(ECO_DIGESTS)/1_synth: $(ECO_DIGESTS)/variables.sh eco-sources FORCE
	$(call step_digest,$@,$<,1_synth,$(ECO_TOP_SOURCES) constraints/environment.sdc $(wildcard constraints/tia_top/*.sdc))

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_DIGESTS)/1_synth
	$(ORFS_ECO) do-yosys-canonicalize do-yosys

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# PLAN
# The endpoints whose function the patch changes, and the cells of their new cones.
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_CHANNEL_OUTPUTS = acq_busy,reg_ack,reg_err,reg_rdata,bist_fail,scan_out

$(ECO_RESULTS)/eco_plan.json: $(ECO_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v scripts/eco_plan.py
	$(PYTHON_EXE) scripts/eco_plan.py --old $(TOP_RESULTS)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
		--liberty $(ECO_LIBERTY) --blackbox tia_channel=$(ECO_CHANNEL_OUTPUTS) \
		--scan-master sg13g2_sdfrbp_1 --plain-masters sg13g2_dfrbp_1,sg13g2_dfrbp_2,sg13g2_dfrbpq_1,sg13g2_dfrbpq_2 \
		--output $@.new > $(ECO_WORK)/plan.log || { cat $(ECO_WORK)/plan.log; exit 1; }
	@grep -E '^eco plan: [0-9]' $(ECO_WORK)/plan.log
	@mv $@.new $@

eco-plan: $(ECO_RESULTS)/eco_plan.json

# STAGE ON THE RELEASED DATABASE
$(ECO_DIGESTS)/6_1_eco: $(ECO_DIGESTS)/variables.sh $(ECO_RESULTS)/eco_plan.json FORCE
	$(call step_digest,$@,$<,6_1_eco,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_plan.json \
		flow/tia_top/functional_eco.tcl)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIGESTS)/6_1_eco
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	( . $(ECO_DIGESTS)/variables.sh && cd $(FLOW_HOME) && ECO_PLAN=$(ECO_RESULTS)/eco_plan.json \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/tia_top/functional_eco.tcl ) \
	  > $(ECO_LOGS)/6_1_eco.log 2>&1 || { tail -30 $(ECO_LOGS)/6_1_eco.log; rm -f $@; exit 1; }
	grep -E '^functional eco' $(ECO_LOGS)/6_1_eco.log | cut -c1-300

eco-stage: $(ECO_RESULTS)/6_1_fill.odb

# FINAL DATABASE AND GDS
# The partition's GDS is merged as release 1.0.1 built it; naming it as a prerequisite would let
# make start the partition's flow steps.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

eco-final: $(ECO_RESULTS)/6_final.gds

# SIGN-OFF AND CHECKS OF RELEASE 1.1
# The functional peak and the shift workload, each against the partition's release reports.
eco-signoff: eco-final
	$(SIGNOFF) run signoff/tia_top_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

eco-signoff-shift: eco-final
	$(SIGNOFF) run signoff/tia_top_eco.toml -j $(SIGNOFF_THREADS) $(SHIFT_WORKLOAD) $(SIGNOFF_ARGS)

eco-checks: eco-final
	$(MAKE) checks CHECKS_WORK=$(ECO_WORK)/checks CHECKS_TOP_RESULTS=$(ECO_RESULTS) CHECKS_TOP_REPORTS=$(ECO_REPORTS) \
		CHECKS_FOUR_STATE_PATCH=eco/rtl.patch

# RESET_FAB_TEST ON BOTH BRIDGES
# A planted fault reruns only the design's own bench, so this target stands in for one. The
# patch's run reset_fab_test must pass on release 1.1 and fail on release 1.0.1's bridge. It stays
# out of CI.
ECO_BENCH_FAULT_WORK ?= $(CURDIR)/build/eco_bench_fault

.PHONY: eco-bench-fault
eco-bench-fault:
	scripts/eco_bench_fault.sh $(ECO_BENCH_FAULT_WORK)

release-1.1: top-final
	$(MAKE) eco-final
	$(MAKE) -k eco-signoff eco-signoff-shift eco-checks

# HAND-OFF OF RELEASE 1.1
# The same views as make handoff, of the ECO's top with release 1.0.1's partition.
.PHONY: handoff-1.1
handoff-1.1: eco-final
	$(MAKE) handoff HANDOFF=build/handoff-1.1 HANDOFF_WORK=build/handoff-1.1_work \
		HANDOFF_TOP_RESULTS=build/eco/flow/results/ihp-sg13g2/tia_top/base \
		HANDOFF_IR_RUNS="build/signoff/tia_top_eco build/signoff/tia_top_eco-shift build/signoff/tia_channel build/signoff/tia_channel-shift" \
		CHECKS_WORK=$(ECO_WORK)/checks CHECKS_TOP_RESULTS=$(ECO_RESULTS) CHECKS_TOP_REPORTS=$(ECO_REPORTS)
