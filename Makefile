# Tabor-TIA build: model, cases, testbench, flow and sign-off.

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8

export TMPDIR ?= /tmp

.PHONY: all ci model-test cases-check cases bench mutants signoff

all: ci

include mk/flow.mk
include mk/checks.mk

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

# CONTINUOUS INTEGRATION
ci: model-test cases-check four-state-sim bench mutants channel-place channel-check channel-early top-early

# WHOLE BUILD AND SIGN-OFF
# Every level from its sources to GDS, the signoff command on each level for both workloads,
# then the project's own checks. It takes hours, so it stays out of CI. Every run is made, and
# the target fails if any of them fails.
SHIFT_WORKLOAD = -D variant=-shift -D power_mode=shift -D 'workload=+test=scan_shift +period_ns=40' \
	-D window_start=shift_start_ns -D window_end=shift_end_ns

signoff: channel-final channel-views top-gds
	@status=0; \
	$(SIGNOFF) run signoff/tia_channel.toml -j $(SIGNOFF_THREADS) || status=1; \
	$(SIGNOFF) run signoff/tia_channel.toml -j $(SIGNOFF_THREADS) $(SHIFT_WORKLOAD) || status=1; \
	$(SIGNOFF) run signoff/tia_top.toml -j $(SIGNOFF_THREADS) || status=1; \
	$(SIGNOFF) run signoff/tia_top.toml -j $(SIGNOFF_THREADS) $(SHIFT_WORKLOAD) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
