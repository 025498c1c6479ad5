# rdo_ranker build and test

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

.PHONY: all test ci model bench cases signoff-function early check-floorplan unit clean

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

include flow/flow.mk
