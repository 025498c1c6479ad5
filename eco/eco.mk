# rdo_ranker release 2.1: the DISCARDS register as an ECO on release 2.0's routed layout

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/rdo_ranker.v
ECO_DESIGN := $(ECO_BUILD)/design.json
TB_FILES := $(sort $(wildcard tb/*.sv))

.PHONY: eco-source eco-synth

eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)

# Patched copy of the RTL, the testbench and design.json. The released files stay as
# they are, so that make still builds release 2.0.
$(ECO_BUILD)/source.hash: $(RTL_FILES) $(TB_FILES) design.json $(ECO_PATCHES) eco/eco.mk FORCE
	$(hash_inputs)
$(ECO_DESIGN): $(ECO_BUILD)/source.hash
	@echo "=== eco source: copy and patch"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@$(PYTHON) eco/scripts/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new
	@mv $@.new $@

# Synthesis of the patched copy with release 2.0's script
$(ECO_SYNTH_DIR)/synth.hash: $(ECO_DESIGN) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/abc.script FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.hash
	@mkdir -p $(ECO_LOGS)
	@echo "=== eco stage synth"
	@start=$$(date +%s); \
	if ! $(SYNTH_ENV) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
	    $(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl > $(ECO_LOGS)/synth.log 2>&1; then \
	  tail -n 30 $(ECO_LOGS)/synth.log; echo "=== eco stage synth failed, log in $(ECO_LOGS)/synth.log"; exit 1; \
	fi; \
	echo "=== eco stage synth done in $$(( $$(date +%s) - start )) s"
	@set -o pipefail; $(PYTHON) $(FLOW_SCRIPTS)/unit_cells.py $(ECO_SYNTH_DIR)/cells_by_module.json \
	  --arithmetic $(ECO_SYNTH_DIR)/arithmetic_by_module.txt > $(ECO_SYNTH_DIR)/units.txt

# Release 2.0's final database, which the ECO reads and never writes
ECO_START_DB ?= $(FINAL_DIR)/rdo_ranker.odb
ECO_START_CHAINS ?= $(FLOW_REPORTS)/scan_chains_cts.txt
ECO_RELEASED_NETLIST ?= $(SYNTH_NETLIST)
ECO_SCRIPTS := eco/scripts
ECO_FINAL := $(ECO_BUILD)/final
ECO_PATCH_JSON := $(ECO_BUILD)/patch.json
ECO_CHAINS := $(ECO_REPORTS)/scan_chains_eco.txt
ECO_ENV := BUILD_DIR=$(ECO_BUILD) ECO_SCRIPTS=$(ECO_SCRIPTS) FLOW_CORNERS="ss ff"

.PHONY: eco-patch eco-logic eco-route eco-timing eco-final eco-gds

eco-patch: $(ECO_PATCH_JSON)
eco-logic: $(ECO_BUILD)/6_1_logic.odb
eco-route: $(ECO_BUILD)/6_2_logic_route.odb
eco-timing: $(ECO_BUILD)/6_4_timing.odb
eco-final: $(ECO_FINAL)/rdo_ranker.odb
eco-gds: $(ECO_FINAL)/rdo_ranker.gds

# Run one OpenROAD script of the ECO with its log in build/eco/logs. The second argument
# names the log, the third sets variables for that run alone.
define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "=== eco stage $(2)"
	@start=$$(date +%s); \
	if ! $(ECO_ENV) $(3) $(OPENROAD) -no_init -exit $(1) > $(ECO_LOGS)/$(2).log 2>&1; then \
	  tail -n 30 $(ECO_LOGS)/$(2).log; \
	  echo "=== eco stage $(2) failed, log in $(ECO_LOGS)/$(2).log"; exit 1; \
	fi; \
	echo "$$(( $$(date +%s) - start ))" > $(ECO_LOGS)/$(2).seconds; \
	echo "=== eco stage $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Route in sessions of their own, at most four: the script exits with 3 and writes
# $(3) when the next attempt has work to do. The first argument is the script, the
# second the log's name, the third the retry database, the fourth the first input, the
# fifth sets variables for every attempt.
define eco_attempts
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@input=$(strip $(4)); start=$$(date +%s); \
	for attempt in 1 2 3 4; do \
	  echo "=== eco stage $(2), attempt $$attempt"; \
	  log=$(ECO_LOGS)/$(2)_$$attempt.log; \
	  $(ECO_ENV) $(5) ECO_ROUTE_INPUT=$$input ECO_ATTEMPT=$$attempt ROUTE_THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) -no_init -exit $(1) > $$log 2>&1; status=$$?; \
	  grep -E "^ECO (logic )?route attempt" $$log; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$(( $$(date +%s) - start ))" > $(ECO_LOGS)/$(2).seconds; \
	    echo "=== eco stage $(2) done in $$(( $$(date +%s) - start )) s"; exit 0; \
	  fi; \
	  if [ $$status -ne 3 ]; then tail -n 30 $$log; echo "=== eco stage $(2) failed, log in $$log"; exit 1; fi; \
	  cp $(3) $(ECO_BUILD)/$(2)_attempt.odb; \
	  input=$(ECO_BUILD)/$(2)_attempt.odb; \
	done; \
	echo "=== eco stage $(2) failed: violations left after 4 attempts"; exit 1
endef

# The patch: the changed registers and the gates of their new fan-in cones
$(ECO_BUILD)/patch.hash: $(ECO_NETLIST) $(ECO_RELEASED_NETLIST) $(ECO_START_DB) $(ECO_SCRIPTS)/eco_cones.py FORCE
	$(hash_inputs)
$(ECO_PATCH_JSON): $(ECO_BUILD)/patch.hash
	@mkdir -p $(ECO_LOGS)
	@echo "=== eco stage cones"
	@set -o pipefail; $(PYTHON) $(ECO_SCRIPTS)/eco_cones.py --released $(ECO_RELEASED_NETLIST) \
	  --patched $(ECO_NETLIST) --layout $(ECO_START_DB) --work $(ECO_BUILD)/cones --out $@.new 2>&1 | tee $(ECO_LOGS)/cones.log
	@mv $@.new $@

# The patch in the layout: new cells placed, clocked and scanned, dead cells removed
$(ECO_BUILD)/logic.hash: $(ECO_PATCH_JSON) $(ECO_START_DB) $(ECO_START_CHAINS) $(SESSION_SCRIPTS) \
    $(ECO_SCRIPTS)/eco_logic.tcl FORCE
	$(hash_inputs)
$(ECO_BUILD)/6_1_logic.odb: $(ECO_BUILD)/logic.hash
	$(call eco_stage,$(ECO_SCRIPTS)/eco_logic.tcl,logic,ECO_START_DB=$(ECO_START_DB) \
	  ECO_PATCH_JSON=$(ECO_PATCH_JSON) ECO_CHAINS_IN=$(ECO_START_CHAINS) ECO_CHAINS_OUT=$(ECO_CHAINS))

# The changed nets routed on the kept wiring
$(ECO_BUILD)/logic_route.hash: $(ECO_BUILD)/6_1_logic.odb $(SESSION_SCRIPTS) $(ECO_SCRIPTS)/eco_logic_route.tcl \
    $(FLOW_SCRIPTS)/eco_nets.tcl $(FLOW_SCRIPTS)/eco_access.tcl FORCE
	$(hash_inputs)
$(ECO_BUILD)/6_2_logic_route.odb: $(ECO_BUILD)/logic_route.hash
	$(call eco_attempts,$(ECO_SCRIPTS)/eco_logic_route.tcl,logic_route,$(ECO_BUILD)/6_2_logic_retry.odb,\
	  $(ECO_BUILD)/6_1_logic.odb,ECO_ROUTE_OUTPUT=$@ ECO_ROUTE_RETRY=$(ECO_BUILD)/6_2_logic_retry.odb)

# Fill for sign-off's extraction of the patched layout, as release 2.0's flow does before
# its ECO
$(ECO_BUILD)/route_fill.hash: $(ECO_BUILD)/6_2_logic_route.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/final.tcl \
    $(FLOW_SCRIPTS)/net_names.tcl FORCE
	$(hash_inputs)
$(ECO_BUILD)/route_fill/rdo_ranker.odb: $(ECO_BUILD)/route_fill.hash
	$(call eco_stage,$(FLOW_SCRIPTS)/final.tcl,route_fill,FINAL_INPUT=6_2_logic_route.odb FINAL_OUTPUT=route_fill)

ECO_SPEF_OUT := $(ECO_BUILD)/eco_spef/parasitics
$(ECO_SPEF_OUT)/SS.spef: $(ECO_BUILD)/route_fill/rdo_ranker.odb
	signoff run signoff/rdo_ranker_eco.toml --only parasitics --out $(ECO_BUILD)/eco_spef \
	  -D final=$(ECO_BUILD)/route_fill > $(ECO_LOGS)/eco_spef.log 2>&1 || \
	  { tail -n 30 $(ECO_LOGS)/eco_spef.log; exit 1; }
	@for corner in SS TT FF; do test -s $(ECO_SPEF_OUT)/$$corner.spef || \
	  { echo "sign-off wrote no $$corner parasitics"; exit 1; }; done

# The registers whose inputs the patch changed, for the timing ECO's hold fix
ECO_ENDPOINTS := $(ECO_BUILD)/patch_endpoints.txt
$(ECO_ENDPOINTS): $(ECO_PATCH_JSON) $(ECO_CHAINS) $(ECO_SCRIPTS)/patch_endpoints.py
	$(PYTHON) $(ECO_SCRIPTS)/patch_endpoints.py --patch $(ECO_PATCH_JSON) --chains $(ECO_CHAINS) --out $@

# The timing ECO on sign-off's extraction: slew, capacitance and setup sizing as release
# 2.0's ECO, hold at the patch's endpoints, and its nets routed again
$(ECO_BUILD)/timing.hash: $(ECO_BUILD)/6_2_logic_route.odb $(ECO_SPEF_OUT)/SS.spef $(ECO_ENDPOINTS) $(SESSION_SCRIPTS) \
    $(ECO_SCRIPTS)/eco_timing.tcl $(FLOW_SCRIPTS)/eco_nets.tcl $(FLOW_SCRIPTS)/hold_fix.tcl \
    $(FLOW_SCRIPTS)/net_names.tcl $(FLOW_SCRIPTS)/clock_leaves.tcl FORCE
	$(hash_inputs)
$(ECO_BUILD)/6_3_timing_placed.odb: $(ECO_BUILD)/timing.hash
	$(call eco_stage,$(ECO_SCRIPTS)/eco_timing.tcl,timing,FLOW_CORNERS="ss tt ff" ECO_SPEF_DIR=$(ECO_SPEF_OUT) \
	  ECO_TIMING_INPUT=$(ECO_BUILD)/6_2_logic_route.odb ECO_TIMING_OUTPUT=$@ ECO_ENDPOINTS=$(ECO_ENDPOINTS))

$(ECO_BUILD)/timing_route.hash: $(ECO_BUILD)/6_3_timing_placed.odb $(SESSION_SCRIPTS) $(ECO_SCRIPTS)/eco_route_near.tcl \
    $(ECO_SCRIPTS)/eco_access_near.tcl $(FLOW_SCRIPTS)/eco_access.tcl $(FLOW_SCRIPTS)/eco_nets.tcl FORCE
	$(hash_inputs)
$(ECO_BUILD)/6_4_timing.odb: $(ECO_BUILD)/timing_route.hash
	$(call eco_attempts,$(ECO_SCRIPTS)/eco_route_near.tcl,timing_route,$(ECO_BUILD)/6_4_timing_retry.odb,\
	  $(ECO_BUILD)/6_3_timing_placed.odb,ECO_STAGE=timing ECO_ROUTE_OUTPUT=$@ ECO_ROUTE_RETRY=$(ECO_BUILD)/6_4_timing_retry.odb)

# Fill and the final database, DEF and netlists
$(ECO_BUILD)/final.hash: $(ECO_BUILD)/6_4_timing.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/final.tcl \
    $(FLOW_SCRIPTS)/net_names.tcl FORCE
	$(hash_inputs)
$(ECO_FINAL)/rdo_ranker.odb: $(ECO_BUILD)/final.hash
	$(call eco_stage,$(FLOW_SCRIPTS)/final.tcl,final,FINAL_INPUT=6_4_timing.odb FINAL_OUTPUT=final)

# Stream the GDS as for release 2.0, from the ECO's final DEF, with the technology file
# beside it
ECO_GDS_LEFS := asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram7_128x64.lef fakeregfile_64x64.lef
$(ECO_FINAL)/rdo_ranker.gds: $(ECO_FINAL)/rdo_ranker.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(ECO_FINAL)/klayout.lyt \
	  --lef-files $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(ECO_GDS_LEFS)) --reference-dir $(ECO_FINAL)
	@set -o pipefail; GDS_ALLOW_EMPTY="fake.*" $(KLAYOUT) -zz -rd design_name=rdo_ranker \
	  -rd in_def=$(ECO_FINAL)/rdo_ranker.def \
	  -rd in_files="$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file="" -rd out_file=$(ECO_FINAL)/rdo_ranker.partial.gds -rd tech_file=$(ECO_FINAL)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/gds.log
	@mv $(ECO_FINAL)/rdo_ranker.partial.gds $@

# The tree stage writes the chain order beside its database
$(ECO_START_CHAINS): $(FLOW_BUILD)/4_1_cts.odb
	@test -s $@ || { echo "the tree stage wrote no chain report $@"; exit 1; }

# Hand-off views of the ECO's layout, as for release 2.0
ECO_VIEWS := VIEWS_DB=$(ECO_FINAL)/rdo_ranker.odb VIEWS_DIR=$(ECO_BUILD)/views VIEWS_GDS=$(ECO_FINAL)/rdo_ranker.gds \
  -o $(ECO_FINAL)/rdo_ranker.odb -o $(ECO_FINAL)/rdo_ranker.gds

.PHONY: eco-views eco-own-checks eco-check-final eco-clock-slew-final eco-hold-census eco-scan-sim eco-reset-sim \
  eco-bench eco-check-views eco-compare-liberty eco-lef eco-lef-bad

eco-views: $(ECO_FINAL)/rdo_ranker.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

# The ECO keeps release 2.0's abstract: its LEF must equal release 2.0's
ECO_LEF ?= $(ECO_BUILD)/views/rdo_ranker.lef
RELEASED_LEF ?= $(VIEWS_DIR)/rdo_ranker.lef
eco-lef:
	@for lef in $(RELEASED_LEF) $(ECO_LEF); do test -s $$lef || { echo "FAIL: $$lef is missing or empty"; exit 1; }; done
	@if cmp -s $(RELEASED_LEF) $(ECO_LEF); then \
	  echo "PASS: $(ECO_LEF) equals release 2.0's $(RELEASED_LEF)"; \
	else \
	  diff $(RELEASED_LEF) $(ECO_LEF) | head -n 20; echo "FAIL: $(ECO_LEF) differs from release 2.0's $(RELEASED_LEF)"; exit 1; \
	fi

eco-lef-bad:
	@mkdir -p $(ECO_BUILD)/bad_case
	@sed '17s/RECT  60 /RECT  60.048 /' tests/cases/views_bad.lef > $(ECO_BUILD)/bad_case/moved.lef
	@! cmp -s tests/cases/views_bad.lef $(ECO_BUILD)/bad_case/moved.lef || { echo "the bad case's LEF was not changed"; exit 1; }
	@$(MAKE) --no-print-directory eco-lef RELEASED_LEF=tests/cases/views_bad.lef ECO_LEF=tests/cases/views_bad.lef \
	  > $(ECO_BUILD)/bad_case/lef_same.txt 2>&1 || { cat $(ECO_BUILD)/bad_case/lef_same.txt; echo "the LEF comparison failed an equal abstract"; exit 1; }
	@if $(MAKE) --no-print-directory eco-lef RELEASED_LEF=tests/cases/views_bad.lef ECO_LEF=$(ECO_BUILD)/bad_case/moved.lef \
	    > $(ECO_BUILD)/bad_case/lef.txt 2>&1; then \
	  cat $(ECO_BUILD)/bad_case/lef.txt; echo "the LEF comparison passed another abstract"; exit 1; \
	fi
	@grep -q "^FAIL: $(ECO_BUILD)/bad_case/moved.lef differs" $(ECO_BUILD)/bad_case/lef.txt || \
	  { cat $(ECO_BUILD)/bad_case/lef.txt; echo "the bad case did not fail on the differing abstract"; exit 1; }
	@echo "the LEF comparison rejects another abstract as it should"

# Checks that the sign-off command does not make, on the ECO's layout and patched copy
eco-own-checks: $(ECO_FINAL)/rdo_ranker.gds
	@failed=0; \
	for target in eco-check-final eco-clock-slew-final eco-hold-census eco-scan-sim eco-reset-sim eco-bench \
	    eco-check-views eco-compare-liberty eco-lef; do \
	  echo "=== own check $$target"; \
	  $(MAKE) --no-print-directory $$target || { failed=1; echo "=== own check $$target FAILED"; }; \
	done; \
	exit $$failed

eco-check-final: $(ECO_FINAL)/rdo_ranker.odb
	@mkdir -p $(ECO_REPORTS)
	@set -o pipefail; $(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(ECO_FINAL)/rdo_ranker.odb \
	  --pin-order $(FLOW_DIR)/pin_order.txt --settings $(FLOW_SCRIPTS)/setup.tcl --stitched 2>&1 | tee $(ECO_REPORTS)/check_final.txt

ECO_FINAL_SPEF_DIR := $(ECO_BUILD)/final_spef/parasitics
$(ECO_FINAL_SPEF_DIR)/TT.spef: $(ECO_FINAL)/rdo_ranker.odb
	signoff run signoff/rdo_ranker_eco.toml --only parasitics --out $(ECO_BUILD)/final_spef \
	  -D final=$(ECO_FINAL) > $(ECO_LOGS)/final_spef.log 2>&1 || \
	  { tail -n 30 $(ECO_LOGS)/final_spef.log; exit 1; }
	@for corner in SS TT FF; do test -s $(ECO_FINAL_SPEF_DIR)/$$corner.spef || \
	  { echo "sign-off wrote no $$corner parasitics"; exit 1; }; done

eco-clock-slew-final: $(ECO_FINAL)/rdo_ranker.odb $(ECO_FINAL_SPEF_DIR)/TT.spef
	$(call clock_slew,$<,$(ECO_FINAL_SPEF_DIR),$(ECO_REPORTS)/eco_clock_slew_final)

# Hold buffers by stage: release 2.0's global routes and ECO, then the ECO of release 2.1
eco-hold-census: $(ECO_FINAL)/rdo_ranker.odb $(ECO_FINAL_SPEF_DIR)/TT.spef
	@stages="cts 0"; \
	for stage in grt:$(FLOW_LOGS)/global_route.log eco:$(FLOW_LOGS)/eco.log eco_2_1:$(ECO_LOGS)/timing.log; do \
	  first=$$(grep -m1 -o "numbered from [0-9]*" $${stage#*:} | grep -o "[0-9]*$$"); \
	  [ -n "$$first" ] || { echo "no hold buffer numbers in $${stage#*:}"; exit 1; }; \
	  stages="$$stages $${stage%%:*} $$first"; \
	done; \
	echo "=== hold census of $<, stages $$stages"; \
	FLOW_CORNERS=ff CENSUS_DB=$< CENSUS_PARASITICS=$(ECO_FINAL_SPEF_DIR)/FF.spef CENSUS_STAGES="$$stages" \
	  CENSUS_OUT=$(ECO_REPORTS)/hold_census $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/hold_census.tcl \
	  > $(ECO_LOGS)/hold_census.log 2>&1 || { tail -n 20 $(ECO_LOGS)/hold_census.log; exit 1; }
	@cat $(ECO_REPORTS)/hold_census.txt

$(ECO_CHAINS): $(ECO_BUILD)/6_1_logic.odb
	@test -s $@ || { echo "the logic stage wrote no chain report $@"; exit 1; }

eco-scan-sim: $(ECO_FINAL)/rdo_ranker.odb $(ECO_CHAINS)
	$(PYTHON) scripts/scan_shift_sim.py --odb $(ECO_FINAL)/rdo_ranker.odb --chains $(ECO_CHAINS) \
	  --jobs $(SCAN_SIM_JOBS) --work $(ECO_BUILD)/scan_sim

eco-reset-sim: $(ECO_NETLIST)
	$(RESET_SIM) --netlist $(ECO_NETLIST) --work $(ECO_BUILD)/reset_sim

# The workload's figures and every bench run with the recurrence checker, on the patched copy
eco-bench: $(ECO_DESIGN)
	@sources="$$($(PYTHON) -c "import json; d = json.load(open('$(ECO_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")"; \
	$(MAKE) --no-print-directory bench-figures recurrence-runs BENCH_BUILD=$(ECO_BUILD)/bench_figures \
	  RECURRENCE_BUILD=$(ECO_BUILD)/recurrence BENCH_SOURCES="$(sort $(wildcard macros/*.v)) $$sources"

eco-check-views: $(ECO_FINAL)/rdo_ranker.gds
	$(MAKE) --no-print-directory check-views $(ECO_VIEWS)

eco-compare-liberty:
	$(MAKE) --no-print-directory compare-liberty $(ECO_VIEWS) COMPARE_NETLIST=$(ECO_FINAL)/rdo_ranker.v \
	  COMPARE_SPEF_DIR=build/signoff/rdo_ranker_eco/parasitics

# Picture of the ECO's final layout with the patch's cells marked
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/rdo_ranker.odb $(ECO_PATCH_JSON)
	@$(PYTHON) -c "import json; print('\n'.join(r['name'] for r in json.load(open('$(ECO_PATCH_JSON)'))['new_registers']))" \
	  > $(ECO_REPORTS)/new_flops.txt
	@first=$$(grep -m1 -o "numbered from [0-9]*" $(ECO_LOGS)/timing.log | grep -o "[0-9]*$$"); \
	[ -n "$$first" ] || { echo "no hold buffer numbers in $(ECO_LOGS)/timing.log"; exit 1; }; \
	$(OPENROAD) -python -exit $(ECO_SCRIPTS)/eco_picture.py $< $(ECO_REPORTS)/eco_layout.png \
	  --flops $(ECO_REPORTS)/new_flops.txt --first-hold $$first
