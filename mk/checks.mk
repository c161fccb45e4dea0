# PROJECT CHECKS AND THEIR INPUTS
CHECKS_WORK ?= $(CURDIR)/build/checks
CHECKS_THREADS ?= 2
CHECKS_PYTHON ?= python3

CHECKS_CHANNEL_RESULTS = $(CURDIR)/build/flow/tia_channel/results/ihp-sg13g2/tia_channel/base
CHECKS_CHANNEL_REPORTS = $(CURDIR)/build/flow/tia_channel/reports/ihp-sg13g2/tia_channel/base
CHECKS_TOP_RESULTS = $(CURDIR)/build/flow/tia_top/results/ihp-sg13g2/tia_top/base
CHECKS_TOP_REPORTS = $(CURDIR)/build/flow/tia_top/reports/ihp-sg13g2/tia_top/base

# The latest database of a level is the one written last, since a rerun from an earlier stage
# leaves the later ones stale. Recipes expand this only when they run, so a database that the
# flow writes earlier in the same make is found.
# $(1) results folder, $(2) stages to choose from.
CHECKS_STAGES_ROUTED = 6_final 5_3_fillcell 5_2_route 5_1_grt
CHECKS_STAGES_TREE = $(CHECKS_STAGES_ROUTED) 4_cts
CHECKS_STAGES_PLACED = $(CHECKS_STAGES_TREE) 3_5_place_dp 3_4_place_resized 3_3_place_gp 3_2_place_iop 3_1_place_gp_skip_io
CHECKS_STAGES_MACROS = $(CHECKS_STAGES_PLACED) 2_floorplan 2_4_floorplan_pdn 2_3_floorplan_tapcell 2_2_floorplan_macro
checks_latest = $(or $(shell ls -t $(wildcard $(foreach stage,$(2),$(1)/$(stage).odb)) /dev/null 2>/dev/null | grep -v '^/dev/null' | head -1),$(1)/no_database.odb)

CHECKS_OPENROAD_PYTHON = openroad -python -exit -threads $(CHECKS_THREADS)
CHECKS_STA = sta -no_init -no_splash -exit

# $(1) log name, $(2) command. The log keeps the tool's output, and the summary lines are
# printed. A run that ends without a verdict fails.
define checks_run
	@mkdir -p $(CHECKS_WORK)
	@$(2) > $(CHECKS_WORK)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|error|clock_report|insertion|skew|nominal|arrival)' $(CHECKS_WORK)/$(1).log; \
	grep -qE '^(PASS|FAIL)' $(CHECKS_WORK)/$(1).log || { echo "FAIL $(1): no verdict, see $(CHECKS_WORK)/$(1).log"; status=1; }; \
	exit $$status
endef

.PHONY: checks check-chains scan-shift-sim scan-shift-sim-channel scan-shift-sim-top four-state-sim \
	clock-report clock-report-channel clock-report-top clock-report-top-slow clock-report-top-typ clock-report-top-fast \
	hold-buffers check-channels flat-timing check-faults

checks: check-chains scan-shift-sim four-state-sim clock-report hold-buffers check-channels flat-timing scan-en-window \
	scan-capture-sim

# SCAN CHAINS
# The flow stitches the chains in placement, so the latest placed database of each level is read.
check-chains:
	$(call checks_run,check_chains,$(CHECKS_OPENROAD_PYTHON) scripts/check_chains.py \
		--channel $(call checks_latest,$(CHECKS_CHANNEL_RESULTS),$(CHECKS_STAGES_PLACED)) --channel-report $(CHECKS_CHANNEL_REPORTS)/scan_chains.rpt \
		--top $(call checks_latest,$(CHECKS_TOP_RESULTS),$(CHECKS_STAGES_PLACED)) --top-report $(CHECKS_TOP_REPORTS)/scan_chains.rpt)

# SCAN SHIFT SIMULATION
# Each level's final netlist when it is routed, else its latest placed database, written out
# as Verilog.
checks_channel_netlist = $(or $(wildcard $(CHECKS_CHANNEL_RESULTS)/6_final.v),$(call checks_latest,$(CHECKS_CHANNEL_RESULTS),$(CHECKS_STAGES_PLACED)))
checks_top_netlist = $(or $(wildcard $(CHECKS_TOP_RESULTS)/6_final.v),$(call checks_latest,$(CHECKS_TOP_RESULTS),$(CHECKS_STAGES_PLACED)))

scan-shift-sim: scan-shift-sim-channel scan-shift-sim-top

scan-shift-sim-channel:
	$(CHECKS_PYTHON) scripts/scan_shift_sim.py --level tia_channel --channel $(checks_channel_netlist) \
		--channel-report $(CHECKS_CHANNEL_REPORTS)/scan_chains.rpt --work $(CHECKS_WORK)/scan_shift_channel

scan-shift-sim-top:
	$(CHECKS_PYTHON) scripts/scan_shift_sim.py --level tia_top --channel $(checks_channel_netlist) \
		--channel-report $(CHECKS_CHANNEL_REPORTS)/scan_chains.rpt --top $(checks_top_netlist) \
		--top-report $(CHECKS_TOP_REPORTS)/scan_chains.rpt --work $(CHECKS_WORK)/scan_shift_top

# SCAN CAPTURE SIMULATION
# Random states are shifted into every chain of the final netlists, captured once with scan_en
# low on the staggered clocks and shifted out. Every scanned flop is compared with the flow's
# netlist before scan insertion, whose flops take the same states and are clocked in the same
# order. Flops that an SRAM output reaches are masked.
SCAN_CAPTURE_WORK ?= $(CHECKS_WORK)/scan_capture
SCAN_CAPTURE_SEED ?= 1
SCAN_CAPTURE_THREADS ?= $(CHECKS_THREADS)

# $(1) level, $(2) partition netlist, $(3) top netlist or nothing, $(4) work folder.
scan_capture = $(CHECKS_PYTHON) scripts/scan_capture_sim.py --level $(1) --seed $(SCAN_CAPTURE_SEED) \
	--threads $(SCAN_CAPTURE_THREADS) --channel $(2) --channel-reference $(CHECKS_CHANNEL_RESULTS)/1_2_yosys.v \
	--channel-report $(CHECKS_CHANNEL_REPORTS)/scan_chains.rpt $(if $(3),--top $(3) \
	--top-reference $(CHECKS_TOP_RESULTS)/1_2_yosys.v --top-report $(CHECKS_TOP_REPORTS)/scan_chains.rpt) --work $(4)

.PHONY: scan-capture-sim scan-capture-sim-channel scan-capture-sim-top scan-capture-sim-fault

scan-capture-sim: scan-capture-sim-channel scan-capture-sim-top

scan-capture-sim-channel:
	$(call scan_capture,tia_channel,$(checks_channel_netlist),,$(SCAN_CAPTURE_WORK)/channel)

scan-capture-sim-top:
	$(call scan_capture,tia_top,$(checks_channel_netlist),$(checks_top_netlist),$(SCAN_CAPTURE_WORK)/top)

# The simulation must pass on the final netlists and fail, with mismatches, on copies in which
# the gate that drives one flop's D is replaced by its complement: a PLL index bit in the
# partition, and at the top bit 3 of the BIST address, which the boundary registers pass to
# every partition.
SCAN_CAPTURE_FAULT_CHANNEL_FLOP ?= u_dpll.detect_index[5]$$_DFF_P_
SCAN_CAPTURE_FAULT_TOP_FLOP ?= u_boundary2/bist_addr_pin[3]$$_DFF_PN0_
SCAN_CAPTURE_FAULTS = $(SCAN_CAPTURE_WORK)/faults

scan-capture-sim-fault:
	@mkdir -p $(SCAN_CAPTURE_FAULTS)
	@$(CHECKS_PYTHON) tests/cases/capture_fault.py $(CHECKS_CHANNEL_RESULTS)/6_final.v $(SCAN_CAPTURE_FAULTS)/tia_channel.v \
		--flop '$(SCAN_CAPTURE_FAULT_CHANNEL_FLOP)' > $(SCAN_CAPTURE_FAULTS)/make.log 2>&1 || { tail -3 $(SCAN_CAPTURE_FAULTS)/make.log; exit 1; }
	@$(CHECKS_PYTHON) tests/cases/capture_fault.py $(CHECKS_TOP_RESULTS)/6_final.v $(SCAN_CAPTURE_FAULTS)/tia_top.v \
		--flop '$(SCAN_CAPTURE_FAULT_TOP_FLOP)' >> $(SCAN_CAPTURE_FAULTS)/make.log 2>&1 || { tail -3 $(SCAN_CAPTURE_FAULTS)/make.log; exit 1; }
	@cat $(SCAN_CAPTURE_FAULTS)/make.log
	@failed=0; \
	expect() { wanted=$$1; name=$$2; shift 2; log=$(SCAN_CAPTURE_FAULTS)/$$name.log; "$$@" > $$log 2>&1; status=$$?; \
		verdict=$$(grep -E '^(PASS|FAIL)' $$log | tail -1); \
		if [ $$wanted = pass ] && [ $$status -eq 0 ] && [ -n "$$verdict" ]; then echo "good $$name: $$verdict"; \
		elif [ $$wanted = fail ] && [ $$status -ne 0 ] && grep -qE '^error: chain .*mismatches' $$log; then \
			grep -E '^error: chain' $$log; echo "caught $$name: $$verdict"; \
		else echo "FAIL scan-capture-sim-fault: $$name should $$wanted, gave status $$status: $$verdict"; failed=1; fi; }; \
	expect pass scan_capture $(call scan_capture,tia_channel,$(CHECKS_CHANNEL_RESULTS)/6_final.v,,$(SCAN_CAPTURE_FAULTS)/scan_capture); \
	expect fail scan_capture_gate $(call scan_capture,tia_channel,$(SCAN_CAPTURE_FAULTS)/tia_channel.v,,$(SCAN_CAPTURE_FAULTS)/scan_capture_gate); \
	expect pass chip_scan_capture $(call scan_capture,tia_top,$(CHECKS_CHANNEL_RESULTS)/6_final.v,$(CHECKS_TOP_RESULTS)/6_final.v,$(SCAN_CAPTURE_FAULTS)/chip_scan_capture); \
	expect fail chip_scan_capture_gate $(call scan_capture,tia_top,$(CHECKS_CHANNEL_RESULTS)/6_final.v,$(SCAN_CAPTURE_FAULTS)/tia_top.v,$(SCAN_CAPTURE_FAULTS)/chip_scan_capture_gate); \
	exit $$failed

# FOUR-STATE RESET SIMULATION
# CHECKS_FOUR_STATE_PATCH names an RTL patch, such as release 1.1's, for the copy it simulates.
CHECKS_FOUR_STATE_PATCH ?=
four-state-sim:
	scripts/four_state_sim.sh $(CHECKS_WORK)/four_state $(CHECKS_FOUR_STATE_PATCH)

# FINAL VIEWS
# Each level's final netlist and SPEF. The top is timed flat, with the partition's netlist
# and SPEF under every instance. A trial may point these elsewhere, and "none" in place of
# the SPEF files leaves the wires out.
CHECKS_INSTANCES = u_channel0 u_channel1 u_channel2 u_channel3
CHECKS_CHANNEL_NETLIST ?= $(CHECKS_WORK)/netlists/tia_channel.v
CHECKS_CHANNEL_SPEF ?= $(CHECKS_CHANNEL_RESULTS)/6_final.spef
CHECKS_TOP_NETLIST ?= $(CHECKS_WORK)/netlists/tia_top.v
CHECKS_TOP_SPEF ?= $(CHECKS_TOP_RESULTS)/6_final.spef
CHECKS_CHANNEL_SPEFS ?= $(CHECKS_CHANNEL_SPEF)
CHECKS_FLAT_NETLISTS ?= $(CHECKS_TOP_NETLIST) $(CHECKS_CHANNEL_NETLIST)
CHECKS_FLAT_SPEFS ?= $(CHECKS_TOP_SPEF) $(foreach instance,$(CHECKS_INSTANCES),$(instance)=$(CHECKS_CHANNEL_SPEF))

# The flow's final netlists leave the antenna diodes out, and the SPEF still holds their
# pins, so the netlists for timing are written again from the final databases with them in.
# They are written at every use, so that the checks never start a flow step.
.PHONY: checks-netlists
checks-netlists:
	@mkdir -p $(CHECKS_WORK)/netlists
	@for pair in tia_channel=$(CHECKS_CHANNEL_RESULTS) tia_top=$(CHECKS_TOP_RESULTS); do \
		level=$${pair%%=*}; database=$${pair#*=}/6_final.odb; \
		env DATABASE=$$database NETLIST=$(CHECKS_WORK)/netlists/$$level.v openroad -no_init -no_splash -threads 1 \
			-exit scripts/write_netlist.tcl > $(CHECKS_WORK)/netlists/$$level.log 2>&1 \
			|| { tail -5 $(CHECKS_WORK)/netlists/$$level.log; rm -f $(CHECKS_WORK)/netlists/$$level.v; exit 1; }; \
	done

# CLOCK INSERTION AND SKEW
# At the slow corner, for the partition alone and flat across the hierarchy.

clock-report: clock-report-channel clock-report-top

clock-report-channel: checks-netlists
	$(call checks_run,clock_report_channel,env DESIGN=tia_channel ROOT_PORT=clk SDC=constraints/tia_channel/func.sdc \
		NETLISTS="$(CHECKS_CHANNEL_NETLIST)" SPEFS="$(CHECKS_CHANNEL_SPEFS)" \
		$(CHECKS_STA) scripts/clock_report.tcl)

# The flat report runs at every corner, for the insertion that the front end balances to.
clock-report-top: clock-report-top-slow clock-report-top-typ clock-report-top-fast

clock-report-top-slow clock-report-top-typ clock-report-top-fast: clock-report-top-%: checks-netlists
	$(call checks_run,clock_report_top_$*,env DESIGN=tia_top ROOT_PORT=clk_meas CORNER=$* SDC=constraints/tia_top/func.sdc \
		NETLISTS="$(CHECKS_FLAT_NETLISTS)" SPEFS="$(CHECKS_FLAT_SPEFS)" $(CHECKS_STA) scripts/clock_report.tcl)

# HOLD BUFFER AREA
hold-buffers:
	$(call checks_run,hold_buffers,$(CHECKS_OPENROAD_PYTHON) scripts/hold_buffers.py \
		--channel $(CHECKS_CHANNEL_RESULTS)/6_final.odb --top $(CHECKS_TOP_RESULTS)/6_final.odb)

# CHANNELS AND UTILIZATION
# Utilization is a floorplan figure, so it is read on the placed partition, before the tree
# and the repairs add their cells.
check-channels:
	$(call checks_run,check_channels,$(CHECKS_OPENROAD_PYTHON) scripts/check_channels.py \
		--top $(call checks_latest,$(CHECKS_TOP_RESULTS),$(CHECKS_STAGES_MACROS)) --channel $(CHECKS_CHANNEL_RESULTS)/3_3_place_gp.odb)

# STRICT ANTENNA DECK ON THE TOP
# The kit's antenna deck counts a driver that only a higher metal joins, and so passes most
# gates at a partition's edge, which sign-off's antenna check does not see either. This copy of
# the deck, made as 'signoff help closing' gives it (IHP section), gives no such credit. It is a
# report, not a check: the markers and the worst ratio are printed, and the same text lets a
# ratio up to 220 stand against the limit of 200. It takes about 17 minutes on the top.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict
antenna-strict:
	@test -f $(CHECKS_TOP_RESULTS)/6_final.gds || { echo "FAIL antenna-strict: no $(CHECKS_TOP_RESULTS)/6_final.gds"; exit 1; }
	@mkdir -p $(CHECKS_WORK)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(CHECKS_WORK)/antenna/strict.drc
	klayout -b -r $(CHECKS_WORK)/antenna/strict.drc -rd input=$(CHECKS_TOP_RESULTS)/6_final.gds -rd topcell=tia_top \
		-rd report=$(CHECKS_WORK)/antenna/strict.lyrdb > $(CHECKS_WORK)/antenna/strict.log 2>&1 \
		|| { tail $(CHECKS_WORK)/antenna/strict.log; exit 1; }
	$(CHECKS_PYTHON) scripts/antenna_markers.py $(CHECKS_WORK)/antenna/strict.lyrdb | tee $(CHECKS_WORK)/antenna/markers.txt

# FLAT TIMING
# One session for each mode and corner. Every combination runs, and the target fails if any fails.
CHECKS_MODES = func shift capture
CHECKS_CORNERS = slow fast

flat-timing: checks-netlists
	@mkdir -p $(CHECKS_WORK)/flat_timing
	@failed=0; for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
		env DESIGN=tia_top MODE=$$mode CORNER=$$corner SDC=constraints/tia_top/$$mode.sdc \
		NETLISTS="$(CHECKS_FLAT_NETLISTS)" SPEFS="$(CHECKS_FLAT_SPEFS)" REPORT=$(CHECKS_WORK)/flat_timing/$${mode}_$${corner}.rpt \
		$(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_WORK)/flat_timing/$${mode}_$${corner}.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL)' $(CHECKS_WORK)/flat_timing/$${mode}_$${corner}.log || { echo "FAIL flat_timing: $$mode $$corner gave no result"; failed=1; }; \
	done; done; exit $$failed

# SCAN ENABLE IN CAPTURE
# scan_en's arrival at every scan enable, of the partition alone and flat across the chip, at
# each corner. Flat, the window that the tester has for its change between the clk_shift3 and
# clk_shift0 edges must be positive.
CHECKS_WINDOW_CORNERS = slow typ fast

.PHONY: scan-en-window $(CHECKS_WINDOW_CORNERS:%=scan-en-window-%) scan-en-window-fault

scan-en-window: $(CHECKS_WINDOW_CORNERS:%=scan-en-window-%)

$(CHECKS_WINDOW_CORNERS:%=scan-en-window-%): scan-en-window-%: checks-netlists
	@mkdir -p $(CHECKS_WORK)/scan_en_window
	@failed=0; \
	window() { log=$(CHECKS_WORK)/scan_en_window/$$1_$*.log; \
		env DESIGN=$$1 CORNER=$* SDC=constraints/$$1/capture.sdc NETLISTS="$$2" SPEFS="$$3" \
		$(CHECKS_STA) scripts/scan_en_window.tcl > $$log 2>&1 || failed=1; \
		grep -E '^(arrival|slack|window|cycle|missing|PASS|FAIL)' $$log; \
		grep -qE '^(PASS|FAIL)' $$log || { echo "FAIL scan_en_window: $$1 $* gave no result, see $$log"; failed=1; }; }; \
	window tia_channel "$(CHECKS_CHANNEL_NETLIST)" "$(CHECKS_CHANNEL_SPEFS)"; \
	window tia_top "$(CHECKS_FLAT_NETLISTS)" "$(CHECKS_FLAT_SPEFS)"; \
	exit $$failed

# The window check must pass on the top's final netlist and fail on a copy with 40 delay cells
# ahead of partition 0's scan_en pin, at one corner.
SCAN_EN_FAULT_CORNER ?= fast

scan-en-window-fault: checks-netlists
	@mkdir -p $(CHECKS_WORK)/faults
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/scan_en_fault.py $(CHECKS_TOP_RESULTS)/6_final.odb $(CHECKS_WORK)/faults/scan_en.odb \
		> $(CHECKS_WORK)/faults/scan_en_make.log 2>&1 || { tail -3 $(CHECKS_WORK)/faults/scan_en_make.log; exit 1; }
	@env DATABASE=$(CHECKS_WORK)/faults/scan_en.odb NETLIST=$(CHECKS_WORK)/faults/scan_en.v openroad -no_init -no_splash -threads 1 \
		-exit scripts/write_netlist.tcl >> $(CHECKS_WORK)/faults/scan_en_make.log 2>&1 || { tail -3 $(CHECKS_WORK)/faults/scan_en_make.log; exit 1; }
	@failed=0; \
	expect() { wanted=$$1; name=$$2; log=$(CHECKS_WORK)/faults/$$name.log; \
		env DESIGN=tia_top CORNER=$(SCAN_EN_FAULT_CORNER) SDC=constraints/tia_top/capture.sdc NETLISTS="$$3 $(CHECKS_CHANNEL_NETLIST)" \
		SPEFS="$(CHECKS_FLAT_SPEFS)" $(CHECKS_STA) scripts/scan_en_window.tcl > $$log 2>&1; status=$$?; \
		verdict=$$(grep -E '^(PASS|FAIL)' $$log | tail -1); \
		if [ $$wanted = pass ] && [ $$status -eq 0 ] && [ -n "$$verdict" ]; then echo "good $$name: $$verdict"; \
		elif [ $$wanted = fail ] && [ $$status -ne 0 ] && [ -n "$$verdict" ]; then echo "caught $$name: $$verdict"; \
		else echo "FAIL scan-en-window-fault: $$name should $$wanted, gave status $$status: $$verdict"; failed=1; fi; }; \
	expect pass scan_en_window $(CHECKS_TOP_NETLIST); \
	expect fail scan_en_window_late $(CHECKS_WORK)/faults/scan_en.v; \
	exit $$failed

# PLANTED FAULTS
# Each check runs on a good input and must pass, then on a copy with a planted fault and must
# fail. The faults are made in build/checks/faults from each level's latest placed database,
# the clock fault from the partition's latest one with a clock tree and the channel fault from
# the top's latest one with the partitions placed. Flat timing is shown on the partition alone,
# with a clock fault in its final views.
CHECKS_FAULTS = $(CHECKS_WORK)/faults
CHECKS_FAULT_CHANNEL = $(call checks_latest,$(CHECKS_CHANNEL_RESULTS),$(CHECKS_STAGES_PLACED))
CHECKS_FAULT_CHANNEL_TREE = $(call checks_latest,$(CHECKS_CHANNEL_RESULTS),$(CHECKS_STAGES_TREE))
CHECKS_FAULT_TOP = $(call checks_latest,$(CHECKS_TOP_RESULTS),$(CHECKS_STAGES_MACROS))
CHECKS_FAULT_TOP_PLACED = $(call checks_latest,$(CHECKS_TOP_RESULTS),$(CHECKS_STAGES_PLACED))
CHECKS_FAULT_REPORT = $(CHECKS_CHANNEL_REPORTS)/scan_chains.rpt

check-faults: checks-netlists scan-capture-sim-fault scan-en-window-fault
	@mkdir -p $(CHECKS_FAULTS)
	@echo "faults made from $(CHECKS_FAULT_CHANNEL), $(CHECKS_FAULT_CHANNEL_TREE), $(CHECKS_FAULT_TOP_PLACED) and $(CHECKS_FAULT_TOP)"
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/scan_fault.py --kind skip $(CHECKS_FAULT_CHANNEL) $(CHECKS_FAULTS)/scan_skip.odb > $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/scan_fault.py --kind clock $(CHECKS_FAULT_CHANNEL) $(CHECKS_FAULTS)/scan_clock.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/scan_fault.py --kind cross $(CHECKS_FAULT_TOP_PLACED) $(CHECKS_FAULTS)/scan_cross.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/scan_fault.py --kind first_stage $(CHECKS_FAULT_TOP_PLACED) $(CHECKS_FAULTS)/scan_first_stage.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/hold_fault.py $(CHECKS_FAULT_CHANNEL) $(CHECKS_FAULTS)/hold.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/channel_fault.py $(CHECKS_FAULT_TOP) $(CHECKS_FAULTS)/channel.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/clock_fault.py $(CHECKS_FAULT_CHANNEL_TREE) $(CHECKS_FAULTS)/clock.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/clock_fault.py $(CHECKS_CHANNEL_RESULTS)/6_final.odb $(CHECKS_FAULTS)/timing.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@printf 'read_db %s\nwrite_verilog %s\n' $(CHECKS_FAULTS)/timing.odb $(CHECKS_FAULTS)/timing.v > $(CHECKS_FAULTS)/timing_write.tcl
	@openroad -no_init -no_splash -exit $(CHECKS_FAULTS)/timing_write.tcl >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@failed=0; \
	expect() { wanted=$$1; name=$$2; shift 2; "$$@" > $(CHECKS_FAULTS)/$$name.log 2>&1; status=$$?; \
		verdict=$$(grep -E '^(PASS|FAIL)' $(CHECKS_FAULTS)/$$name.log | tail -1); \
		if [ $$wanted = pass ] && [ $$status -eq 0 ] && [ -n "$$verdict" ]; then echo "good $$name: $$verdict"; \
		elif [ $$wanted = fail ] && [ $$status -ne 0 ] && [ -n "$$verdict" ]; then echo "caught $$name: $$verdict"; \
		else echo "FAIL check-faults: $$name should $$wanted, gave status $$status: $$verdict"; failed=1; fi; }; \
	chains() { $(CHECKS_OPENROAD_PYTHON) scripts/check_chains.py --channel $$1 --channel-report $(CHECKS_FAULT_REPORT) --channel-only; }; \
	chip_chains() { $(CHECKS_OPENROAD_PYTHON) scripts/check_chains.py --channel $(CHECKS_FAULT_CHANNEL) --channel-report $(CHECKS_FAULT_REPORT) \
		--top $$1 --top-report $(CHECKS_TOP_REPORTS)/scan_chains.rpt; }; \
	shift_sim() { $(CHECKS_PYTHON) scripts/scan_shift_sim.py --level tia_channel --channel $$1 --channel-report $(CHECKS_FAULT_REPORT) --work $$2; }; \
	chip_shift_sim() { $(CHECKS_PYTHON) scripts/scan_shift_sim.py --level tia_top --channel $(CHECKS_FAULT_CHANNEL) --channel-report $(CHECKS_FAULT_REPORT) \
		--top $$1 --top-report $(CHECKS_TOP_REPORTS)/scan_chains.rpt --work $$2; }; \
	clocks() { env DESIGN=tia_channel ROOT_PORT=clk SDC=constraints/tia_channel/func.sdc DATABASE=$$1 \
		openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) scripts/clock_report.tcl; }; \
	timing() { env DESIGN=tia_channel MODE=func CORNER=slow SDC=constraints/tia_channel/func.sdc NETLISTS=$$1 SPEFS=$(CHECKS_CHANNEL_SPEF) \
		$(CHECKS_STA) scripts/flat_timing.tcl; }; \
	holds() { $(CHECKS_OPENROAD_PYTHON) scripts/hold_buffers.py --channel $$1 --top $(CHECKS_FAULT_TOP); }; \
	channels() { $(CHECKS_OPENROAD_PYTHON) scripts/check_channels.py --top $$1 --channel $(CHECKS_CHANNEL_RESULTS)/3_3_place_gp.odb; }; \
	expect pass chains chains $(CHECKS_FAULT_CHANNEL); \
	expect fail chains_skip chains $(CHECKS_FAULTS)/scan_skip.odb; \
	expect fail chains_clock chains $(CHECKS_FAULTS)/scan_clock.odb; \
	expect pass chip_chains chip_chains $(CHECKS_FAULT_TOP_PLACED); \
	expect fail chip_chains_cross chip_chains $(CHECKS_FAULTS)/scan_cross.odb; \
	expect fail chip_chains_first_stage chip_chains $(CHECKS_FAULTS)/scan_first_stage.odb; \
	expect pass scan_shift shift_sim $(CHECKS_FAULT_CHANNEL) $(CHECKS_FAULTS)/scan_shift; \
	expect fail scan_shift_skip shift_sim $(CHECKS_FAULTS)/scan_skip.odb $(CHECKS_FAULTS)/scan_shift_skip; \
	expect fail scan_shift_clock shift_sim $(CHECKS_FAULTS)/scan_clock.odb $(CHECKS_FAULTS)/scan_shift_clock; \
	expect pass chip_scan_shift chip_shift_sim $(CHECKS_FAULT_TOP_PLACED) $(CHECKS_FAULTS)/chip_scan_shift; \
	expect fail chip_scan_shift_cross chip_shift_sim $(CHECKS_FAULTS)/scan_cross.odb $(CHECKS_FAULTS)/chip_scan_shift_cross; \
	expect pass four_state scripts/four_state_sim.sh $(CHECKS_FAULTS)/four_state; \
	expect fail four_state_reset scripts/four_state_sim.sh $(CHECKS_FAULTS)/four_state_reset tests/cases/four_state_hreadyout_reset.patch; \
	expect pass clock_report clocks $(CHECKS_FAULT_CHANNEL_TREE); \
	expect fail clock_report_delay clocks $(CHECKS_FAULTS)/clock.odb; \
	expect pass flat_timing timing $(CHECKS_CHANNEL_NETLIST); \
	expect fail flat_timing_delay timing $(CHECKS_FAULTS)/timing.v; \
	expect pass hold_buffers holds $(CHECKS_FAULT_CHANNEL); \
	expect fail hold_buffers_added holds $(CHECKS_FAULTS)/hold.odb; \
	expect pass check_channels channels $(CHECKS_FAULT_TOP); \
	expect fail check_channels_wide channels $(CHECKS_FAULTS)/channel.odb; \
	exit $$failed
