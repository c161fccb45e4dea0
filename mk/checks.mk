# PROJECT CHECKS AND THEIR INPUTS
CHECKS_WORK ?= $(CURDIR)/build/checks
CHECKS_THREADS ?= 2
CHECKS_PYTHON ?= python3

CHECKS_CHANNEL_RESULTS = $(CURDIR)/build/flow/tia_channel/results/ihp-sg13g2/tia_channel/base
CHECKS_CHANNEL_REPORTS = $(CURDIR)/build/flow/tia_channel/reports/ihp-sg13g2/tia_channel/base
CHECKS_TOP_RESULTS = $(CURDIR)/build/flow/tia_top/results/ihp-sg13g2/tia_top/base
CHECKS_TOP_REPORTS = $(CURDIR)/build/flow/tia_top/reports/ihp-sg13g2/tia_top/base

# NAMED DATABASES
# Every check reads the stage that it names, the final one unless its comment says otherwise.
# None picks a database by date: a stage rerun by hand in a finished build is newer than the
# final database and would stand in for it. A named input that is missing fails the check.
CHECKS_CHANNEL_DATABASE ?= $(CHECKS_CHANNEL_RESULTS)/6_final.odb
CHECKS_TOP_DATABASE ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_CHANNEL_FLOW_NETLIST ?= $(CHECKS_CHANNEL_RESULTS)/6_final.v
CHECKS_TOP_FLOW_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v
CHECKS_CHANNEL_PLACED ?= $(CHECKS_CHANNEL_RESULTS)/3_3_place_gp.odb

# "instance=file" names the file, and "none" is no file. Each file is listed once.
checks_unique = $(if $(1),$(firstword $(1)) $(call checks_unique,$(filter-out $(firstword $(1)),$(1))))
checks_files = $(call checks_unique,$(filter-out none,$(foreach file,$(1),$(lastword $(subst =, ,$(file))))))

# $(1) check name, $(2) input files
checks_inputs = for file in $(call checks_files,$(2)); do [ -f $$file ] || { echo "FAIL $(1): $$file not found"; exit 1; }; done

CHECKS_OPENROAD_PYTHON = openroad -python -exit -threads $(CHECKS_THREADS)
CHECKS_STA = sta -no_init -no_splash -exit

# $(1) log name, $(2) command, $(3) input files. The log names the inputs and keeps the tool's
# output, and the summary lines are printed. A run that ends without a verdict fails.
define checks_run
	@mkdir -p $(CHECKS_WORK)
	@for file in $(call checks_files,$(3)); do \
		if [ -f $$file ]; then echo "input: $$file"; else echo "FAIL $(1): $$file not found"; fi; \
	done > $(CHECKS_WORK)/$(1).log; \
	if grep -q '^FAIL' $(CHECKS_WORK)/$(1).log; then status=1; else $(2) >> $(CHECKS_WORK)/$(1).log 2>&1; status=$$?; fi; \
	grep -E '^(PASS|FAIL|error|input|clock_report|insertion|skew|nominal|arrival|clear pins|endpoints|slack|pair)' $(CHECKS_WORK)/$(1).log; \
	grep -qE '^(PASS|FAIL)' $(CHECKS_WORK)/$(1).log || { echo "FAIL $(1): no verdict, see $(CHECKS_WORK)/$(1).log"; status=1; }; \
	exit $$status
endef

.PHONY: checks check-chains scan-shift-sim scan-shift-sim-channel scan-shift-sim-top four-state-sim \
	clock-report clock-report-channel clock-report-top clock-report-top-slow clock-report-top-typ clock-report-top-fast \
	hold-buffers check-channels flat-timing check-faults reset-assert

checks: check-chains scan-shift-sim four-state-sim clock-report tree-band hold-buffers check-channels flat-timing \
	scan-en-window scan-capture-sim reset-assert

# SCAN CHAINS
check-chains:
	$(call checks_run,check_chains,$(CHECKS_OPENROAD_PYTHON) scripts/check_chains.py \
		--channel $(CHECKS_CHANNEL_DATABASE) --channel-report $(CHECKS_CHANNEL_REPORTS)/scan_chains.rpt \
		--top $(CHECKS_TOP_DATABASE) --top-report $(CHECKS_TOP_REPORTS)/scan_chains.rpt,\
		$(CHECKS_CHANNEL_DATABASE) $(CHECKS_CHANNEL_REPORTS)/scan_chains.rpt $(CHECKS_TOP_DATABASE) $(CHECKS_TOP_REPORTS)/scan_chains.rpt)

# SCAN SHIFT SIMULATION
# On the flow's final netlist of each level.
scan-shift-sim: scan-shift-sim-channel scan-shift-sim-top

scan-shift-sim-channel:
	@$(call checks_inputs,scan_shift_sim,$(CHECKS_CHANNEL_FLOW_NETLIST) $(CHECKS_CHANNEL_REPORTS)/scan_chains.rpt)
	$(CHECKS_PYTHON) scripts/scan_shift_sim.py --level tia_channel --channel $(CHECKS_CHANNEL_FLOW_NETLIST) \
		--channel-report $(CHECKS_CHANNEL_REPORTS)/scan_chains.rpt --work $(CHECKS_WORK)/scan_shift_channel

scan-shift-sim-top:
	@$(call checks_inputs,scan_shift_sim,$(CHECKS_CHANNEL_FLOW_NETLIST) $(CHECKS_CHANNEL_REPORTS)/scan_chains.rpt \
		$(CHECKS_TOP_FLOW_NETLIST) $(CHECKS_TOP_REPORTS)/scan_chains.rpt)
	$(CHECKS_PYTHON) scripts/scan_shift_sim.py --level tia_top --channel $(CHECKS_CHANNEL_FLOW_NETLIST) \
		--channel-report $(CHECKS_CHANNEL_REPORTS)/scan_chains.rpt --top $(CHECKS_TOP_FLOW_NETLIST) \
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
	@$(call checks_inputs,scan_capture_sim,$(CHECKS_CHANNEL_FLOW_NETLIST) $(CHECKS_CHANNEL_RESULTS)/1_2_yosys.v)
	$(call scan_capture,tia_channel,$(CHECKS_CHANNEL_FLOW_NETLIST),,$(SCAN_CAPTURE_WORK)/channel)

scan-capture-sim-top:
	@$(call checks_inputs,scan_capture_sim,$(CHECKS_CHANNEL_FLOW_NETLIST) $(CHECKS_CHANNEL_RESULTS)/1_2_yosys.v \
		$(CHECKS_TOP_FLOW_NETLIST) $(CHECKS_TOP_RESULTS)/1_2_yosys.v)
	$(call scan_capture,tia_top,$(CHECKS_CHANNEL_FLOW_NETLIST),$(CHECKS_TOP_FLOW_NETLIST),$(SCAN_CAPTURE_WORK)/top)

# The simulation must pass on the final netlists and fail, with mismatches, on copies in which
# the gate that drives one flop's D is replaced by its complement: a PLL index bit in the
# partition, and at the top bit 3 of the BIST address, which the boundary registers pass to
# every partition.
SCAN_CAPTURE_FAULT_CHANNEL_FLOP ?= u_dpll.detect_index[5]$$_DFF_P_
SCAN_CAPTURE_FAULT_TOP_FLOP ?= u_boundary2/bist_addr_pin[3]$$_DFF_PN0_
SCAN_CAPTURE_FAULTS = $(SCAN_CAPTURE_WORK)/faults

scan-capture-sim-fault:
	@$(call checks_inputs,scan_capture_sim_fault,$(CHECKS_CHANNEL_FLOW_NETLIST) $(CHECKS_TOP_FLOW_NETLIST))
	@mkdir -p $(SCAN_CAPTURE_FAULTS)
	@$(CHECKS_PYTHON) tests/cases/capture_fault.py $(CHECKS_CHANNEL_FLOW_NETLIST) $(SCAN_CAPTURE_FAULTS)/tia_channel.v \
		--flop '$(SCAN_CAPTURE_FAULT_CHANNEL_FLOP)' > $(SCAN_CAPTURE_FAULTS)/make.log 2>&1 || { tail -3 $(SCAN_CAPTURE_FAULTS)/make.log; exit 1; }
	@$(CHECKS_PYTHON) tests/cases/capture_fault.py $(CHECKS_TOP_FLOW_NETLIST) $(SCAN_CAPTURE_FAULTS)/tia_top.v \
		--flop '$(SCAN_CAPTURE_FAULT_TOP_FLOP)' >> $(SCAN_CAPTURE_FAULTS)/make.log 2>&1 || { tail -3 $(SCAN_CAPTURE_FAULTS)/make.log; exit 1; }
	@cat $(SCAN_CAPTURE_FAULTS)/make.log
	@failed=0; \
	expect() { wanted=$$1; name=$$2; shift 2; log=$(SCAN_CAPTURE_FAULTS)/$$name.log; "$$@" > $$log 2>&1; status=$$?; \
		verdict=$$(grep -E '^(PASS|FAIL)' $$log | tail -1); \
		if [ $$wanted = pass ] && [ $$status -eq 0 ] && [ -n "$$verdict" ]; then echo "good $$name: $$verdict"; \
		elif [ $$wanted = fail ] && [ $$status -ne 0 ] && grep -qE '^error: chain .*mismatches' $$log; then \
			grep -E '^error: chain' $$log; echo "caught $$name: $$verdict"; \
		else echo "FAIL scan-capture-sim-fault: $$name should $$wanted, gave status $$status: $$verdict"; failed=1; fi; }; \
	expect pass scan_capture $(call scan_capture,tia_channel,$(CHECKS_CHANNEL_FLOW_NETLIST),,$(SCAN_CAPTURE_FAULTS)/scan_capture); \
	expect fail scan_capture_gate $(call scan_capture,tia_channel,$(SCAN_CAPTURE_FAULTS)/tia_channel.v,,$(SCAN_CAPTURE_FAULTS)/scan_capture_gate); \
	expect pass chip_scan_capture $(call scan_capture,tia_top,$(CHECKS_CHANNEL_FLOW_NETLIST),$(CHECKS_TOP_FLOW_NETLIST),$(SCAN_CAPTURE_FAULTS)/chip_scan_capture); \
	expect fail chip_scan_capture_gate $(call scan_capture,tia_top,$(CHECKS_CHANNEL_FLOW_NETLIST),$(SCAN_CAPTURE_FAULTS)/tia_top.v,$(SCAN_CAPTURE_FAULTS)/chip_scan_capture_gate); \
	exit $$failed

# FOUR-STATE RESET SIMULATION
four-state-sim:
	scripts/four_state_sim.sh $(CHECKS_WORK)/four_state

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
	@$(call checks_inputs,checks_netlists,$(CHECKS_CHANNEL_DATABASE) $(CHECKS_TOP_DATABASE))
	@mkdir -p $(CHECKS_WORK)/netlists
	@for pair in tia_channel=$(CHECKS_CHANNEL_DATABASE) tia_top=$(CHECKS_TOP_DATABASE); do \
		level=$${pair%%=*}; database=$${pair#*=}; echo "input: $$database" > $(CHECKS_WORK)/netlists/$$level.log; \
		env DATABASE=$$database NETLIST=$(CHECKS_WORK)/netlists/$$level.v openroad -no_init -no_splash -threads 1 \
			-exit scripts/write_netlist.tcl >> $(CHECKS_WORK)/netlists/$$level.log 2>&1 \
			|| { tail -5 $(CHECKS_WORK)/netlists/$$level.log; rm -f $(CHECKS_WORK)/netlists/$$level.v; exit 1; }; \
	done

# CLOCK INSERTION AND SKEW
# At the slow corner, for the partition alone and flat across the hierarchy.

clock-report: clock-report-channel clock-report-top

clock-report-channel: checks-netlists
	$(call checks_run,clock_report_channel,env DESIGN=tia_channel ROOT_PORT=clk SDC=constraints/tia_channel/func.sdc \
		NETLISTS="$(CHECKS_CHANNEL_NETLIST)" SPEFS="$(CHECKS_CHANNEL_SPEFS)" \
		$(CHECKS_STA) scripts/clock_report.tcl,$(CHECKS_CHANNEL_NETLIST) $(CHECKS_CHANNEL_SPEFS))

# The flat report runs at every corner, for the insertion that the front end balances to.
clock-report-top: clock-report-top-slow clock-report-top-typ clock-report-top-fast

clock-report-top-slow clock-report-top-typ clock-report-top-fast: clock-report-top-%: checks-netlists
	$(call checks_run,clock_report_top_$*,env DESIGN=tia_top ROOT_PORT=clk_meas CORNER=$* SDC=constraints/tia_top/func.sdc \
		NETLISTS="$(CHECKS_FLAT_NETLISTS)" SPEFS="$(CHECKS_FLAT_SPEFS)" $(CHECKS_STA) scripts/clock_report.tcl,\
		$(CHECKS_FLAT_NETLISTS) $(CHECKS_FLAT_SPEFS))

# CLOCK TREE BAND
# The bands of the specification (Clock tree, Skew). On each level's tree database, with
# placement estimates: every flop and SRAM clock pin on a leaf, and the partition's sinks
# within its band. Flat on the extracted chip at the slow corner: each partition's band, the
# spread of the partitions' medians, and the top's sinks against the partitions' bands.
CHECKS_CHANNEL_TREE ?= $(CHECKS_CHANNEL_RESULTS)/4_cts.odb
CHECKS_TOP_TREE ?= $(CHECKS_TOP_RESULTS)/4_cts.odb
CHECKS_CHANNEL_SLOW_LIB ?= $(CURDIR)/build/flow/tia_channel/views/tia_channel_slow.lib
TREE_BAND_PARTITION = 0.085
TREE_BAND_PORTS = 0.08
TREE_BAND_TOP = 0.05

.PHONY: tree-band tree-band-channel tree-band-top tree-band-flat

tree-band: tree-band-channel tree-band-top tree-band-flat

tree-band-channel:
	$(call checks_run,tree_band_channel,sh -c 'env DATABASE=$(CHECKS_CHANNEL_TREE) SDC=constraints/tia_channel/func.sdc \
		OUT=$(CHECKS_WORK)/tree_band_channel.txt openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_sinks.tcl \
		&& $(CHECKS_PYTHON) scripts/clock_sinks.py --clock clk_meas --leaf --band $(TREE_BAND_PARTITION) $(CHECKS_WORK)/tree_band_channel.txt',\
		$(CHECKS_CHANNEL_TREE))

tree-band-top:
	$(call checks_run,tree_band_top,sh -c 'env DATABASE=$(CHECKS_TOP_TREE) BLOCK_LIBS=$(CHECKS_CHANNEL_SLOW_LIB) SDC=constraints/tia_top/func.sdc \
		OUT=$(CHECKS_WORK)/tree_band_top.txt openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_sinks.tcl \
		&& $(CHECKS_PYTHON) scripts/clock_sinks.py --clock clk_meas --leaf $(CHECKS_WORK)/tree_band_top.txt',\
		$(CHECKS_TOP_TREE) $(CHECKS_CHANNEL_SLOW_LIB))

tree-band-flat: checks-netlists
	$(call checks_run,tree_band_flat,sh -c 'env DESIGN=tia_top SDC=constraints/tia_top/func.sdc NETLISTS="$(CHECKS_FLAT_NETLISTS)" \
		SPEFS="$(CHECKS_FLAT_SPEFS)" OUT=$(CHECKS_WORK)/tree_band_flat.txt $(CHECKS_STA) scripts/clock_sinks.tcl \
		&& $(CHECKS_PYTHON) scripts/clock_sinks.py --clock clk_meas \
		--flat $(TREE_BAND_PARTITION) $(TREE_BAND_PORTS) $(TREE_BAND_TOP) $(CHECKS_WORK)/tree_band_flat.txt',\
		$(CHECKS_FLAT_NETLISTS) $(CHECKS_FLAT_SPEFS))

# HOLD BUFFER AREA
hold-buffers:
	$(call checks_run,hold_buffers,$(CHECKS_OPENROAD_PYTHON) scripts/hold_buffers.py \
		--channel $(CHECKS_CHANNEL_DATABASE) --top $(CHECKS_TOP_DATABASE),$(CHECKS_CHANNEL_DATABASE) $(CHECKS_TOP_DATABASE))

# CHANNELS AND UTILIZATION
# Utilization is a floorplan figure, so it is read on the placed partition (3_3_place_gp),
# before the tree and the repairs add their cells. The channels are measured on the final top.
check-channels:
	$(call checks_run,check_channels,$(CHECKS_OPENROAD_PYTHON) scripts/check_channels.py \
		--top $(CHECKS_TOP_DATABASE) --channel $(CHECKS_CHANNEL_PLACED),$(CHECKS_TOP_DATABASE) $(CHECKS_CHANNEL_PLACED))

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
	@$(call checks_inputs,flat_timing,$(CHECKS_FLAT_NETLISTS) $(CHECKS_FLAT_SPEFS))
	@mkdir -p $(CHECKS_WORK)/flat_timing
	@failed=0; for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
		env DESIGN=tia_top MODE=$$mode CORNER=$$corner SDC=constraints/tia_top/$$mode.sdc \
		NETLISTS="$(CHECKS_FLAT_NETLISTS)" SPEFS="$(CHECKS_FLAT_SPEFS)" REPORT=$(CHECKS_WORK)/flat_timing/$${mode}_$${corner}.rpt \
		$(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_WORK)/flat_timing/$${mode}_$${corner}.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL)' $(CHECKS_WORK)/flat_timing/$${mode}_$${corner}.log || { echo "FAIL flat_timing: $$mode $$corner gave no result"; failed=1; }; \
	done; done; exit $$failed

# RESET ASSERTION
# The clk_meas domain's reset leaves u_scan_ctrl.u_meas_reset_sync at a clock edge, and every
# clear that it reaches must pass through to the SRAM enables and to the top's registers
# without reset within one cycle, flat, at each corner.
.PHONY: reset-assert reset-assert-slow reset-assert-fast reset-assert-fault
reset-assert: reset-assert-slow reset-assert-fast

reset-assert-slow reset-assert-fast: reset-assert-%: checks-netlists
	$(call checks_run,reset_assert_$*,env CORNER=$* SDC=constraints/tia_top/func.sdc NETLISTS="$(CHECKS_FLAT_NETLISTS)" \
		SPEFS="$(CHECKS_FLAT_SPEFS)" REPORT=$(CHECKS_WORK)/reset_assert_$*.rpt $(CHECKS_STA) scripts/reset_assert.tcl,\
		$(CHECKS_FLAT_NETLISTS) $(CHECKS_FLAT_SPEFS))

# The check must pass on the top's final netlist and fail at the slow corner on a copy with 20
# delay cells ahead of partition 3's rst_n pin.
reset-assert-fault: checks-netlists
	@$(call checks_inputs,reset_assert_fault,$(CHECKS_TOP_DATABASE) $(CHECKS_FLAT_SPEFS))
	@mkdir -p $(CHECKS_WORK)/faults
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/reset_fault.py $(CHECKS_TOP_DATABASE) $(CHECKS_WORK)/faults/reset.odb \
		> $(CHECKS_WORK)/faults/reset_make.log 2>&1 || { tail -3 $(CHECKS_WORK)/faults/reset_make.log; exit 1; }
	@env DATABASE=$(CHECKS_WORK)/faults/reset.odb NETLIST=$(CHECKS_WORK)/faults/reset.v openroad -no_init -no_splash -threads 1 \
		-exit scripts/write_netlist.tcl >> $(CHECKS_WORK)/faults/reset_make.log 2>&1 || { tail -3 $(CHECKS_WORK)/faults/reset_make.log; exit 1; }
	@failed=0; \
	expect() { wanted=$$1; name=$$2; log=$(CHECKS_WORK)/faults/$$name.log; \
		env CORNER=slow SDC=constraints/tia_top/func.sdc NETLISTS="$$3 $(CHECKS_CHANNEL_NETLIST)" \
		SPEFS="$(CHECKS_FLAT_SPEFS)" $(CHECKS_STA) scripts/reset_assert.tcl > $$log 2>&1; status=$$?; \
		verdict=$$(grep -E '^(PASS|FAIL)' $$log | tail -1); \
		if [ $$wanted = pass ] && [ $$status -eq 0 ] && [ -n "$$verdict" ]; then echo "good $$name: $$verdict"; \
		elif [ $$wanted = fail ] && [ $$status -ne 0 ] && [ -n "$$verdict" ]; then echo "caught $$name: $$verdict"; \
		else echo "FAIL reset-assert-fault: $$name should $$wanted, gave status $$status: $$verdict"; failed=1; fi; }; \
	expect pass reset_assert $(CHECKS_TOP_NETLIST); \
	expect fail reset_assert_late $(CHECKS_WORK)/faults/reset.v; \
	exit $$failed

# SCAN ENABLE IN CAPTURE
# scan_en's arrival at every scan enable, of the partition alone and flat across the chip, at
# each corner. Flat, the window that the tester has for its change between the clk_shift3 and
# clk_shift0 edges must be positive.
CHECKS_WINDOW_CORNERS = slow typ fast

.PHONY: scan-en-window $(CHECKS_WINDOW_CORNERS:%=scan-en-window-%) scan-en-window-fault

scan-en-window: $(CHECKS_WINDOW_CORNERS:%=scan-en-window-%)

$(CHECKS_WINDOW_CORNERS:%=scan-en-window-%): scan-en-window-%: checks-netlists
	@$(call checks_inputs,scan_en_window,$(CHECKS_FLAT_NETLISTS) $(CHECKS_FLAT_SPEFS) $(CHECKS_CHANNEL_SPEFS))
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
	@$(call checks_inputs,scan_en_window_fault,$(CHECKS_TOP_DATABASE) $(CHECKS_FLAT_SPEFS))
	@mkdir -p $(CHECKS_WORK)/faults
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/scan_en_fault.py $(CHECKS_TOP_DATABASE) $(CHECKS_WORK)/faults/scan_en.odb \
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
# fail. The faults are made in CHECKS_WORK/faults from the final database of each level. A run
# on a build in progress names its stages here: the chain and hold faults need a placed
# partition, the clock fault one with its tree, and the channel fault the top with its
# partitions placed. Flat timing is shown on the partition alone, with a clock fault in its
# final views.
CHECKS_FAULTS = $(CHECKS_WORK)/faults
CHECKS_FAULT_CHANNEL ?= $(CHECKS_CHANNEL_DATABASE)
CHECKS_FAULT_CHANNEL_TREE ?= $(CHECKS_CHANNEL_DATABASE)
CHECKS_FAULT_TOP ?= $(CHECKS_TOP_DATABASE)
CHECKS_FAULT_TOP_PLACED ?= $(CHECKS_TOP_DATABASE)
CHECKS_FAULT_REPORT = $(CHECKS_CHANNEL_REPORTS)/scan_chains.rpt

check-faults: checks-netlists scan-capture-sim-fault scan-en-window-fault reset-assert-fault
	@$(call checks_inputs,check_faults,$(CHECKS_FAULT_CHANNEL) $(CHECKS_FAULT_CHANNEL_TREE) $(CHECKS_FAULT_TOP) \
		$(CHECKS_FAULT_TOP_PLACED) $(CHECKS_CHANNEL_DATABASE) $(CHECKS_CHANNEL_PLACED) $(CHECKS_FAULT_REPORT) $(CHECKS_TOP_REPORTS)/scan_chains.rpt)
	@mkdir -p $(CHECKS_FAULTS)
	@echo "faults made from $(CHECKS_FAULT_CHANNEL), $(CHECKS_FAULT_CHANNEL_TREE), $(CHECKS_FAULT_TOP_PLACED) and $(CHECKS_FAULT_TOP)"
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/scan_fault.py --kind skip $(CHECKS_FAULT_CHANNEL) $(CHECKS_FAULTS)/scan_skip.odb > $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/scan_fault.py --kind clock $(CHECKS_FAULT_CHANNEL) $(CHECKS_FAULTS)/scan_clock.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/scan_fault.py --kind cross $(CHECKS_FAULT_TOP_PLACED) $(CHECKS_FAULTS)/scan_cross.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/scan_fault.py --kind first_stage $(CHECKS_FAULT_TOP_PLACED) $(CHECKS_FAULTS)/scan_first_stage.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/hold_fault.py $(CHECKS_FAULT_CHANNEL) $(CHECKS_FAULTS)/hold.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/channel_fault.py $(CHECKS_FAULT_TOP) $(CHECKS_FAULTS)/channel.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/clock_fault.py $(CHECKS_FAULT_CHANNEL_TREE) $(CHECKS_FAULTS)/clock.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
	@$(CHECKS_OPENROAD_PYTHON) tests/cases/clock_fault.py $(CHECKS_CHANNEL_DATABASE) $(CHECKS_FAULTS)/timing.odb >> $(CHECKS_FAULTS)/make.log 2>&1 || { tail -3 $(CHECKS_FAULTS)/make.log; exit 1; }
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
	channels() { $(CHECKS_OPENROAD_PYTHON) scripts/check_channels.py --top $$1 --channel $(CHECKS_CHANNEL_PLACED); }; \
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
