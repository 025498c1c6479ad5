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

# Full sign-off from a clean checkout: the base's flow to GDS and sign-off's extraction,
# then scripts/signoff_all.sh: the sign-off command on the base at once, the metal-only
# ECO's stages and then its sign-off beside the base's, and the hand-off views and own
# checks of both while the two runs go on. Under --record the two runs each write
# runs/signoff.csv, so the ECO's follows the base's. Every part runs, and the target fails
# if any of them failed. SIGNOFF_FLAGS passes flags to both sign-off runs: --release for
# the release bars, or --record to renew runs/signoff.csv (the command refuses the two
# together).
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
signoff: gds build/flow/final_spef/parasitics/TT.spef
	@MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_JOBS="$(SIGNOFF_JOBS)" \
	  bash scripts/signoff_all.sh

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

# The body of make signoff against stub commands, and the bad case: a copy of it that
# starts the ECO's sign-off beside the base's under --record too, which the test must reject
.PHONY: signoff-order-test signoff-order-test-bad
signoff-order-test:
	bash tests/signoff_all_test.sh
signoff-order-test-bad:
	@mkdir -p build/signoff_order_bad
	@sed 's/\[ "\$$flag" = "--record" \] && record=1/: record stays 0/' scripts/signoff_all.sh \
	  > build/signoff_order_bad/signoff_all.sh
	@! grep -q 'record=1' build/signoff_order_bad/signoff_all.sh || { echo "the bad copy still reads --record"; exit 1; }
	@if SIGNOFF_ALL_SCRIPT=build/signoff_order_bad/signoff_all.sh bash tests/signoff_all_test.sh \
	    > build/signoff_order_bad/result.txt 2>&1; then \
	  cat build/signoff_order_bad/result.txt; echo "the test passed a script that ignores --record"; exit 1; fi
	@cat build/signoff_order_bad/result.txt
	@grep -q "^FAIL record: 'signoff rdo_ranker end' not before 'signoff rdo_ranker_eco --record start'" \
	  build/signoff_order_bad/result.txt || { echo "the bad case failed for another reason"; exit 1; }
	@echo "the order test rejects the script that ignores --record, as it should"
