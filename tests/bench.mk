# Bench figures

PYTHON ?= python3
THREADS ?= 8
VERILATOR ?= verilator
BENCH_BUILD ?= build/bench_figures
BENCH_PERIOD_NS := 1.081

# The design and bench files as design.json lists them, and the project's cell and macro models
BENCH_SOURCES := $(sort $(wildcard macros/*.v)) \
    $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_DATA := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['data']))")
BENCH_BINARY := $(BENCH_BUILD)/obj/bench

# Checkers bound into the design's modules. They stay out of design.json, because the
# gate-level runs of sign-off have no such modules to bind to.
BENCH_CHECKERS := tb/state_recurrence_check.sv

.PHONY: bench-figures bench-figures-bad recurrence-runs recurrence-check-bad

# Build the bench with its checkers in folder $(1)
define build_bench
	@mkdir -p $(1)
	@echo "=== bench build, log in $(1)/build.log"
	@if ! $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique -j $(THREADS) --Mdir $(1)/obj \
	    --top-module rdo_ranker_tb -o bench $(BENCH_SOURCES) $(BENCH_CHECKERS) > $(1)/build.log 2>&1; then \
	  tail -n 20 $(1)/build.log; echo "=== bench build failed"; exit 1; \
	fi
endef

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_CHECKERS) design.json
	$(call build_bench,$(BENCH_BUILD))

# Run the workload and hold its figures to the goals. The run is short, so it always runs again.
bench-figures: $(BENCH_BINARY) $(BENCH_DATA)
	@echo "=== bench run test=workload"
	@if ! $(BENCH_BINARY) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/workload.log 2>&1; then \
	  tail -n 20 $(BENCH_BUILD)/workload.log; echo "=== bench run stopped with an error"; exit 1; \
	fi
	$(PYTHON) scripts/check_bench_figures.py $(BENCH_BUILD)/workload.log

# The check must reject the bad log for each of its six faults
bench-figures-bad:
	@mkdir -p $(BENCH_BUILD)
	@if $(PYTHON) scripts/check_bench_figures.py tests/cases/bench_figures_bad.txt > $(BENCH_BUILD)/bad_case.txt 2>&1; then \
	  cat $(BENCH_BUILD)/bad_case.txt; echo "the figure check passed a bad log"; exit 1; \
	fi
	@cat $(BENCH_BUILD)/bad_case.txt
	@for item in verdict block_interval_cycles block_latency_cycles block_latency_offer_cycles state_loop_cycles \
	    state_recurrence_cycles; do \
	  grep -q "^FAIL $$item:" $(BENCH_BUILD)/bad_case.txt || { echo "the bad log did not fail $$item"; exit 1; }; \
	done
	@echo "the figure check rejects the bad log as it should"

# Every bench run of design.json with the recurrence checker bound in. Each run must end
# in BENCH PASS with no BENCH FAIL and print one recurrence figure.
RECURRENCE_BUILD ?= build/recurrence
RECURRENCE_BINARY := $(RECURRENCE_BUILD)/obj/bench
RECURRENCE_SECONDS ?= 120

$(RECURRENCE_BINARY): $(BENCH_SOURCES) $(BENCH_CHECKERS) design.json
	$(call build_bench,$(RECURRENCE_BUILD))

recurrence-runs: $(RECURRENCE_BINARY) $(BENCH_DATA)
	@mkdir -p $(RECURRENCE_BUILD)
	@entries=$$($(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))") \
	  && [ -n "$$entries" ] || { echo "=== recurrence runs: no bench plusargs in design.json"; exit 1; }; \
	total=$$(echo "$$entries" | wc -l); number=0; failed=0; longest=-1; \
	while IFS= read -r entry; do \
	  number=$$((number + 1)); \
	  name=$$(printf '%s' "$$entry" | tr -cs 'A-Za-z0-9' '_' | sed 's/^_//; s/_$$//'); \
	  log=$(RECURRENCE_BUILD)/$$name.log; \
	  start=$$SECONDS; \
	  timeout $(RECURRENCE_SECONDS) $(RECURRENCE_BINARY) $$entry +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$((SECONDS - start)); \
	  figures=$$(grep -c "^FIGURE state_recurrence_cycles" $$log); \
	  cycles=$$(sed -n 's/^FIGURE state_recurrence_cycles \([0-9][0-9]*\)$$/\1/p' $$log); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	  problem=""; \
	  if [ $$status -eq 124 ]; then problem="timed out after $(RECURRENCE_SECONDS) s"; \
	  elif [ $$status -ne 0 ]; then problem="stopped with status $$status"; \
	  elif grep -q "BENCH FAIL" $$log; then problem="$$(grep -c 'BENCH FAIL' $$log) BENCH FAIL lines"; \
	  elif [ "$$verdict" != "BENCH PASS" ]; then problem="no BENCH PASS"; \
	  elif [ "$$figures" -ne 1 ] || [ -z "$$cycles" ]; then problem="$$figures recurrence figure lines, not one that parses"; \
	  fi; \
	  if [ -n "$$problem" ]; then \
	    failed=$$((failed + 1)); \
	    echo "=== recurrence run $$number/$$total $$entry: FAIL, $$problem ($$seconds s), log in $$log"; \
	    grep "BENCH FAIL" $$log | head -n 5; \
	  else \
	    if [ $$cycles -gt $$longest ]; then longest=$$cycles; fi; \
	    echo "=== recurrence run $$number/$$total $$entry: PASS, state_recurrence_cycles $$cycles ($$seconds s)"; \
	  fi; \
	done <<< "$$entries"; \
	if [ $$failed -ne 0 ]; then echo "=== recurrence runs: $$failed of $$total runs failed"; exit 1; fi; \
	echo "=== recurrence runs: $$total runs passed, largest state_recurrence_cycles $$longest"

# The recurrence checker must report each fault of the bad case, and fail a run that
# reads no step at all
RECURRENCE_BAD_BUILD ?= build/recurrence_bad
RECURRENCE_BAD_BINARY := $(RECURRENCE_BAD_BUILD)/obj/bad_tb

$(RECURRENCE_BAD_BINARY): $(BENCH_CHECKERS) tests/cases/state_recurrence_bad_tb.sv
	@mkdir -p $(RECURRENCE_BAD_BUILD)
	@echo "=== recurrence bad case build, log in $(RECURRENCE_BAD_BUILD)/build.log"
	@if ! $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --top-module state_recurrence_bad_tb --Mdir $(RECURRENCE_BAD_BUILD)/obj -o bad_tb $^ \
	    > $(RECURRENCE_BAD_BUILD)/build.log 2>&1; then \
	  tail -n 20 $(RECURRENCE_BAD_BUILD)/build.log; echo "=== recurrence bad case build failed"; exit 1; \
	fi

recurrence-check-bad: $(RECURRENCE_BAD_BINARY)
	@echo "=== recurrence bad case run, faults"
	@$(RECURRENCE_BAD_BINARY) +verilator+error+limit+100 > $(RECURRENCE_BAD_BUILD)/faults.log 2>&1; \
	  grep -E "^state_recurrence|BENCH|^FIGURE" $(RECURRENCE_BAD_BUILD)/faults.log
	@for expected in "pair 3 read 5 cycles after the previous step, at most 4" \
	    "pair 2 read without the write-back of the previous step" \
	    "pair 1 read [0-9a-f]*, the write-back was [0-9a-f]*" \
	    "pair 0 read a step with no previous step in its pass"; do \
	  grep -q "BENCH FAIL state_recurrence [^ ]*: $$expected$$" $(RECURRENCE_BAD_BUILD)/faults.log || \
	    { echo "the checker did not report: $$expected"; exit 1; }; \
	done
	@grep -q "^state_recurrence: 1 lanes, 40 steps checked, 4 violations$$" $(RECURRENCE_BAD_BUILD)/faults.log || \
	  { echo "the checker did not report exactly the four faults of 40 steps"; exit 1; }
	@grep -q "^FIGURE state_recurrence_cycles 5$$" $(RECURRENCE_BAD_BUILD)/faults.log || \
	  { echo "the checker did not give the 5-cycle gap as its figure"; exit 1; }
	@echo "=== recurrence bad case run, no step read"
	@$(RECURRENCE_BAD_BINARY) +idle > $(RECURRENCE_BAD_BUILD)/idle.log 2>&1; \
	  grep -E "^state_recurrence|BENCH|^FIGURE" $(RECURRENCE_BAD_BUILD)/idle.log
	@grep -q "^BENCH FAIL state_recurrence: no trellis step checked$$" $(RECURRENCE_BAD_BUILD)/idle.log || \
	  { echo "the checker did not fail a run with no step"; exit 1; }
	@! grep -q "^FIGURE" $(RECURRENCE_BAD_BUILD)/idle.log || \
	  { echo "the checker gave a figure for a run with no step"; exit 1; }
	@echo "the recurrence checker rejects the bad case as it should"

# Lane unit bench, with the cases of tests/unit/gen_lane_cases.py
LANE_BUILD ?= build/lane_bench
LANE_SOURCES := macros/ICGx1_ASAP7_75t_L.v $(addprefix rtl/,rdo_lane.sv acs_unit.sv lane_winner.sv \
    quant_candidates.sv rate_file.sv rate_lookup.sv rate_table.sv state_file.sv stream_buffer.sv \
    squarer.sv clock_gate.sv) tests/unit/lane_tb.sv

.PHONY: lane-bench
lane-bench:
	@mkdir -p $(LANE_BUILD)
	@echo "=== lane bench build, log in $(LANE_BUILD)/build.log"
	@if ! $(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --top-module lane_tb --Mdir $(LANE_BUILD)/obj -o lane_tb $(LANE_SOURCES) > $(LANE_BUILD)/build.log 2>&1; then \
	  tail -n 20 $(LANE_BUILD)/build.log; echo "=== lane bench build failed"; exit 1; \
	fi
	@$(LANE_BUILD)/obj/lane_tb > $(LANE_BUILD)/run.log 2>&1; status=$$?; \
	  grep -E "blocks checked|^BENCH" $(LANE_BUILD)/run.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(LANE_BUILD)/run.log && ! grep -q "BENCH FAIL" $(LANE_BUILD)/run.log

# Register unit bench. regs-bench-bad runs it on a copy of the RTL whose DISCARDS (0x006)
# reads 0 again, as in release 2.0, and requires it to fail, and to fail only on DISCARDS.
REGS_BUILD ?= build/regs_bench
REGS_SECONDS ?= 120
REGS_SOURCES := macros/ICGx1_ASAP7_75t_L.v $(addprefix rtl/,register_unit.sv register_port.sv \
    register_file_core.sv sync_2ff.sv reset_sync.sv clock_gate.sv) tests/unit/regs_tb.sv
REGS_BAD_BUILD := $(REGS_BUILD)/bad
REGS_BAD_CORE := $(REGS_BAD_BUILD)/register_file_core.sv

# Build the bench from sources $(2) in folder $(1) and run it to $(1)/run.log
define build_run_regs_bench
	@mkdir -p $(1)
	@echo "=== register bench build, log in $(1)/build.log"
	@if ! $(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --top-module regs_tb --Mdir $(1)/obj -o regs_tb $(2) > $(1)/build.log 2>&1; then \
	  tail -n 20 $(1)/build.log; echo "=== register bench build failed"; exit 1; \
	fi
	@echo "=== register bench run, log in $(1)/run.log"
	@timeout $(REGS_SECONDS) $(1)/obj/regs_tb < /dev/null > $(1)/run.log 2>&1; echo $$? > $(1)/run.status
endef

.PHONY: regs-bench regs-bench-bad
regs-bench:
	$(call build_run_regs_bench,$(REGS_BUILD),$(REGS_SOURCES))
	@status=$$(cat $(REGS_BUILD)/run.status); \
	  grep -E "^[0-9]+ (checks|DISCARDS)|^BENCH|^watchdog" $(REGS_BUILD)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(REGS_BUILD)/run.log || grep -q "BENCH FAIL" $(REGS_BUILD)/run.log; then \
	    grep "^  FAIL" $(REGS_BUILD)/run.log | head -n 20; \
	    echo "=== register bench failed (run status $$status)"; exit 1; \
	  fi

regs-bench-bad:
	@mkdir -p $(REGS_BAD_BUILD)
	@sed '/else if (discards_hit)/,+1d' rtl/register_file_core.sv > $(REGS_BAD_CORE)
	@removed=$$(diff rtl/register_file_core.sv $(REGS_BAD_CORE) | grep -c '^<'); \
	  if [ "$$removed" -ne 2 ] || grep -q "read_value = {16'd0, discards}" $(REGS_BAD_CORE); then \
	    echo "=== the bad copy did not lose exactly the DISCARDS read arm ($$removed lines removed)"; exit 1; \
	  fi
	$(call build_run_regs_bench,$(REGS_BAD_BUILD),$(filter-out rtl/register_file_core.sv,$(REGS_SOURCES)) $(REGS_BAD_CORE))
	@status=$$(cat $(REGS_BAD_BUILD)/run.status); log=$(REGS_BAD_BUILD)/run.log; \
	  grep -E "^[0-9]+ (checks|DISCARDS)|^BENCH|^watchdog" $$log; \
	  fails=$$(grep -c "^  FAIL" $$log); named=$$(grep "^  FAIL" $$log | grep -c "DISCARDS"); \
	  grep "^  FAIL" $$log | head -n 5; \
	  if [ $$status -ne 0 ]; then echo "=== the bad case run stopped with status $$status"; exit 1; fi; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" != "BENCH FAIL" ]; then \
	    echo "=== the register bench did not fail on the RTL without DISCARDS"; exit 1; fi; \
	  if [ $$fails -eq 0 ] || [ $$named -ne $$fails ]; then \
	    echo "=== the register bench failed $$fails checks, $$named of them on DISCARDS: not only on DISCARDS"; exit 1; fi; \
	  echo "the register bench rejects the RTL without DISCARDS as it should ($$fails failed checks, all on DISCARDS)"
