# rdo_ranker build and test

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

.PHONY: all test ci model bench cases signoff-function signoff own-checks early check-floorplan unit clean

all: ci

# Tests that CI runs on every landing
test ci:
	bash scripts/ci_steps.sh

# Reference model and its tests
model:
	$(PYTHON) -m unittest discover -s model -t . -v

# Test inputs for the benches, written by the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# Bench, design and mutants through the sign-off tool
signoff-function:
	$(SIGNOFF) run signoff/rdo_ranker.toml --only lock,design,bench

# Full sign-off from a clean checkout: the base's flow to GDS and the hand-off views,
# then the sign-off command on the base beside the metal-only ECO's stages and views, then
# the sign-off command on the ECO beside the base's own checks, then the ECO's own checks.
# The two sign-off runs follow one another, since each writes runs/signoff.csv under
# --record. Every part runs, and the target fails if any of them failed. SIGNOFF_FLAGS
# passes flags to both sign-off runs: --release for the release bars, or --record to renew
# runs/signoff.csv (the command refuses the two together).
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
signoff: gds views build/flow/final_spef/parasitics/TT.spef
	@failed=0; \
	$(SIGNOFF) run signoff/rdo_ranker.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > build/signoff_base.log 2>&1 & \
	base=$$!; \
	$(MAKE) --no-print-directory eco-synth eco-views || failed=1; \
	wait $$base || failed=1; \
	echo "=== base: sign-off"; cat build/signoff_base.log; \
	$(SIGNOFF) run signoff/rdo_ranker_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > build/signoff_eco.log 2>&1 & \
	eco=$$!; \
	echo "=== base: own checks"; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	wait $$eco || failed=1; \
	echo "=== ECO: sign-off"; cat build/signoff_eco.log; \
	echo "=== ECO: own checks"; \
	$(MAKE) --no-print-directory eco-own-checks || failed=1; \
	exit $$failed

# Checks that the sign-off command does not make
own-checks: gds
	@failed=0; \
	for target in check-final clock-slew clock-slew-final hold-census bench-figures recurrence-runs \
	    "scan-sim SCAN_SIM_DB=build/flow/final/rdo_ranker.odb SCAN_CHAINS=build/flow/reports/scan_chains_cts.txt" \
	    reset-sim check-views compare-liberty lef-pins; do \
	  echo "=== own check $$target"; \
	  $(MAKE) $$target || { failed=1; echo "=== own check $$target FAILED"; }; \
	done; \
	exit $$failed

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include tests/bench.mk
include formal/formal.mk
include eco/eco.mk
