# Tabor-TIA build: model, cases, testbench, flow and sign-off.

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8

export TMPDIR ?= /tmp

.PHONY: all ci model-test cases-check cases bench mutants reset-crossing time-base-proof time-base-proof-fault signoff

all: ci

include mk/flow.mk
include mk/checks.mk
include mk/handoff.mk

# MODEL AND CASES
model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	$(PYTHON) tests/cases/gen_cases.py --check

cases:
	$(PYTHON) tests/cases/gen_cases.py

# TESTBENCH ON RTL
bench:
	$(SIGNOFF) run signoff/tia_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/tia_top.bench
	$(SIGNOFF) run signoff/tia_channel.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/tia_channel.bench

mutants:
	$(SIGNOFF) run signoff/tia_top.toml -j $(SIGNOFF_THREADS) --only coverage,mutants --out build/signoff/tia_top.mutants
	$(SIGNOFF) run signoff/tia_channel.toml -j $(SIGNOFF_THREADS) --only coverage,mutants --out build/signoff/tia_channel.mutants

# RESET CROSSINGS
# The bridge's runs E2 and E3 in Icarus, with a model of the clk_meas capture window, and the
# channel table write run TABLE. All three must pass on rtl/. E2 and E3 must fail with release
# 1.1's bridge planted from tests/faults, and TABLE with release 1.2's table write strobes and
# with a commit one edge early or late. A run that cannot decide fails the target. It stays
# out of CI.
RESET_CROSSING_WORK ?= $(CURDIR)/build/reset_crossing

reset-crossing:
	scripts/reset_crossing.sh $(RESET_CROSSING_WORK)

# TIME BASE PROOF
# The segmented time base equals a plain 40-bit binary count in every cycle after reset, proved
# by k-induction in SymbiYosys (scripts/time_base_proof.sh). The fault target must fail: it
# proves a copy of the time base whose carries are set one cycle early (tests/cases).
TIME_BASE_WORK ?= $(CURDIR)/build/time_base_proof

time-base-proof:
	scripts/time_base_proof.sh $(TIME_BASE_WORK)/rtl

time-base-proof-fault:
	@mkdir -p $(TIME_BASE_WORK)
	sed -f tests/cases/time_base_fault.sed rtl/tia_time_base.sv > $(TIME_BASE_WORK)/time_base_fault.sv
	@cmp -s rtl/tia_time_base.sv $(TIME_BASE_WORK)/time_base_fault.sv \
		&& { echo "FAIL time-base-proof-fault: tests/cases/time_base_fault.sed changed nothing"; exit 1; } || true
	@if scripts/time_base_proof.sh $(TIME_BASE_WORK)/fault $(TIME_BASE_WORK)/time_base_fault.sv; then \
		echo "FAIL time-base-proof-fault: the proof passed on a time base whose carries come early"; exit 1; \
	else echo "PASS time-base-proof-fault: the proof fails on a time base whose carries come early"; fi

# CONTINUOUS INTEGRATION
ci: model-test cases-check time-base-proof time-base-proof-fault four-state-sim bench mutants channel-place channel-check \
	channel-early top-early

# WHOLE BUILD AND SIGN-OFF
# Every level from its sources to GDS, the signoff command on each level for both workloads,
# then the project's own checks. It takes hours, so it stays out of CI. Run it as
# 'make -k -j 4 signoff SIGNOFF_THREADS=4', so that the partition's runs go beside the top's
# flow and both workloads of a level side by side. The top's runs need the partition's passing
# report of the same workload. SIGNOFF_ARGS=--record adds the figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SHIFT_WORKLOAD = -D variant=-shift -D power_mode=shift -D 'workload=+test=scan_shift +period_ns=40' \
	-D window_start=shift_start_ns -D window_end=shift_end_ns

.PHONY: signoff-channel signoff-channel-shift signoff-top signoff-top-shift signoff-checks

signoff: signoff-channel signoff-channel-shift signoff-top signoff-top-shift signoff-checks

signoff-checks: channel-final top-final
	$(MAKE) checks

signoff-channel: channel-final
	$(SIGNOFF) run signoff/tia_channel.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-channel-shift: channel-final
	$(SIGNOFF) run signoff/tia_channel.toml -j $(SIGNOFF_THREADS) $(SHIFT_WORKLOAD) $(SIGNOFF_ARGS)

signoff-top: top-final signoff-channel
	$(SIGNOFF) run signoff/tia_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-top-shift: top-final signoff-channel-shift
	$(SIGNOFF) run signoff/tia_top.toml -j $(SIGNOFF_THREADS) $(SHIFT_WORKLOAD) $(SIGNOFF_ARGS)

# RELEASE
# After 'make signoff SIGNOFF_ARGS=--record', whose figures the release's record check compares
# with: the release bars on each level in both workloads, each run into a folder of its own so
# that the top's runs still read the partition's reports of make signoff, then the hand-off.
RELEASE_OUT = build/signoff/release

.PHONY: release release-channel release-channel-shift release-top release-top-shift

release: release-channel release-channel-shift release-top release-top-shift
	$(MAKE) handoff

release-channel:
	$(SIGNOFF) run signoff/tia_channel.toml -j $(SIGNOFF_THREADS) --release --out $(RELEASE_OUT)/tia_channel

release-channel-shift:
	$(SIGNOFF) run signoff/tia_channel.toml -j $(SIGNOFF_THREADS) $(SHIFT_WORKLOAD) --release --out $(RELEASE_OUT)/tia_channel-shift

release-top:
	$(SIGNOFF) run signoff/tia_top.toml -j $(SIGNOFF_THREADS) --release --out $(RELEASE_OUT)/tia_top

release-top-shift:
	$(SIGNOFF) run signoff/tia_top.toml -j $(SIGNOFF_THREADS) $(SHIFT_WORKLOAD) --release --out $(RELEASE_OUT)/tia_top-shift
