# rdo_ranker release 3.1: STOP_ON_ERROR as a metal-only ECO on the base layout with spares

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_LOGS := $(ECO_BUILD)/logs
ECO_SCRIPTS := eco/scripts
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TB_FILES := $(sort $(wildcard tb/*))
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/rdo_ranker.v

.PHONY: eco-source eco-synth

eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)

# Patched copy
# Copy the RTL, the testbench and design.json, and apply every patch of eco/ to the copy.
# rtl/ and tb/ stay as they are, so that make still builds the base.
$(ECO_BUILD)/source.hash: $(RTL_FILES) $(ECO_TB_FILES) design.json $(ECO_PATCHES) eco/eco.mk \
    $(ECO_SCRIPTS)/design_json.py FORCE
	$(hash_inputs)
$(ECO_DESIGN): $(ECO_BUILD)/source.hash
	@echo "=== eco source: copy and patch"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@$(PYTHON) $(ECO_SCRIPTS)/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new
	@mv $@.new $@

# Synthesis of the patched copy
# Release 3.0's script at the same core period. The shell lists the copy's files when the
# recipe runs, because a wildcard of make would be expanded before the copy exists.
$(ECO_SYNTH_DIR)/synth.hash: $(ECO_DESIGN) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/abc.script FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $$(ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort); \
	  echo "CORE_PERIOD_PS $(CORE_PERIOD_PS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.hash
	@mkdir -p $(ECO_LOGS)
	@echo "=== eco stage synth"
	@start=$$(date +%s); \
	rtl_files=$$(ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' '); \
	if ! $(SYNTH_ENV) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$$rtl_files" \
	    $(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl > $(ECO_LOGS)/synth.log 2>&1; then \
	  tail -n 30 $(ECO_LOGS)/synth.log; echo "=== eco stage synth failed, log in $(ECO_LOGS)/synth.log"; exit 1; \
	fi; \
	echo "$$(( $$(date +%s) - start ))" > $(ECO_LOGS)/synth.seconds; \
	echo "=== eco stage synth done in $$(( $$(date +%s) - start )) s"
	@set -o pipefail; $(PYTHON) $(FLOW_SCRIPTS)/unit_cells.py $(ECO_SYNTH_DIR)/cells_by_module.json \
	  --arithmetic $(ECO_SYNTH_DIR)/arithmetic_by_module.txt | tee $(ECO_SYNTH_DIR)/units.txt

# Layout of the ECO
# The base's final database and sign-off's extraction of it, which the ECO reads and
# never writes
ECO_START_DB ?= $(FINAL_DIR)/rdo_ranker.odb
ECO_START_SPEF ?= $(FINAL_SPEF_DIR)
ECO_START_CHAINS ?= $(FLOW_REPORTS)/scan_chains_cts.txt
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_NETS_JSON := $(ECO_REPORTS)/eco_nets.json
ECO_ROUTE_DIR := $(ECO_BUILD)/route
ECO_ROUTED := $(ECO_BUILD)/6_2_route
ECO_FINAL := $(ECO_BUILD)/final
ECO_THREADS ?= 4
ECO_METAL_SCRIPTS := $(ECO_SCRIPTS)/eco_metal_route.py $(ECO_SCRIPTS)/eco_metal_splice.py $(ECO_SCRIPTS)/eco_wire.py

.PHONY: eco-map eco-route eco-final eco-gds

eco-map: $(ECO_BUILD)/6_1_spares.odb
eco-route: $(ECO_ROUTED)/rdo_ranker.odb
eco-final: $(ECO_FINAL)/rdo_ranker.odb
eco-gds: $(ECO_FINAL)/rdo_ranker.gds

# Run one OpenROAD session of the ECO with its log in build/eco/logs. The first argument
# is the script, the second names the log, the third sets variables for that run alone.
define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "=== eco stage $(2)"
	@start=$$(date +%s); \
	if ! $(3) $(OPENROAD) $(1) > $(ECO_LOGS)/$(2).log 2>&1; then \
	  tail -n 30 $(ECO_LOGS)/$(2).log; \
	  echo "=== eco stage $(2) failed, log in $(ECO_LOGS)/$(2).log"; exit 1; \
	fi; \
	echo "$$(( $$(date +%s) - start ))" > $(ECO_LOGS)/$(2).seconds; \
	echo "=== eco stage $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Map the change onto spare cells: the paths timed before the edit on sign-off's
# extraction of the base, the spares chosen by slack and distance, their inputs taken off
# the ties and joined to the nets found from the registers
$(ECO_BUILD)/spares.hash: $(ECO_START_DB) $(ECO_START_SPEF)/TT.spef $(SESSION_SCRIPTS) $(ECO_SCRIPTS)/eco_spares.tcl FORCE
	$(hash_inputs)
$(ECO_BUILD)/6_1_spares.odb: $(ECO_BUILD)/spares.hash
	$(call eco_stage,-no_init -exit $(ECO_SCRIPTS)/eco_spares.tcl,spares,FLOW_CORNERS="ss ff" \
	  ECO_START_DB=$(ECO_START_DB) ECO_SPEF_DIR=$(ECO_START_SPEF) ECO_REPORTS=$(ECO_REPORTS) \
	  ECO_NETS_JSON=$(ECO_NETS_JSON) ECO_OUTPUT_DB=$@ ECO_THREADS=$(ECO_THREADS))

# Route only what changed: every other net held as it is, the touched nets' wiring kept
# and only the new branches routed below M6, then the new wiring spliced into the mapped
# database
ECO_METAL_ENV = ECO_EDITED_ODB=$(ECO_BUILD)/6_1_spares.odb ECO_BASE_ODB=$(ECO_START_DB) \
  ECO_NETS=$(ECO_NETS_JSON) ECO_WORK_DIR=$(ECO_ROUTE_DIR) ROUTE_THREADS=$(ECO_THREADS)
$(ECO_BUILD)/route.hash: $(ECO_BUILD)/6_1_spares.odb $(ECO_METAL_SCRIPTS) FORCE
	$(hash_inputs)
$(ECO_ROUTE_DIR)/eco_metal_wiring.json: $(ECO_BUILD)/route.hash
	@mkdir -p $(ECO_ROUTE_DIR)
	$(call eco_stage,-python -exit $(ECO_SCRIPTS)/eco_metal_route.py,metal_route,$(ECO_METAL_ENV))
$(ECO_ROUTED)/rdo_ranker.odb: $(ECO_ROUTE_DIR)/eco_metal_wiring.json
	$(call eco_stage,-python -exit $(ECO_SCRIPTS)/eco_metal_splice.py,metal_splice,$(ECO_METAL_ENV) \
	  ECO_OUTPUT_DIR=$(ECO_ROUTED))

# Final database, DEF and netlists, without new fill
$(ECO_BUILD)/final.hash: $(ECO_ROUTED)/rdo_ranker.odb $(SESSION_SCRIPTS) $(ECO_SCRIPTS)/eco_final.tcl FORCE
	$(hash_inputs)
$(ECO_FINAL)/rdo_ranker.odb: $(ECO_BUILD)/final.hash
	$(call eco_stage,-no_init -exit $(ECO_SCRIPTS)/eco_final.tcl,final,FLOW_CORNERS="ss ff" \
	  ECO_FINAL_INPUT=$(ECO_ROUTED)/rdo_ranker.odb ECO_FINAL_DIR=$(ECO_FINAL))

# Stream the GDS as for the base, from the ECO's final DEF, with the technology file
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

# Hand-off views of the ECO's layout, as for the base
ECO_VIEWS := VIEWS_DB=$(ECO_FINAL)/rdo_ranker.odb VIEWS_DIR=$(ECO_BUILD)/views VIEWS_GDS=$(ECO_FINAL)/rdo_ranker.gds \
  -o $(ECO_FINAL)/rdo_ranker.odb -o $(ECO_FINAL)/rdo_ranker.gds

.PHONY: eco-views eco-own-checks eco-check-final eco-clock-slew-final eco-hold-census eco-scan-sim eco-reset-sim \
  eco-bench eco-check-views eco-compare-liberty eco-lef-pins

eco-views: $(ECO_FINAL)/rdo_ranker.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

# Checks that the sign-off command does not make, on the ECO's layout and patched copy.
# The [frozen] table of the ECO's configuration judges what the ECO may change, so no
# check here repeats it.
eco-own-checks: $(ECO_FINAL)/rdo_ranker.gds
	@failed=0; \
	for target in eco-check-final eco-clock-slew-final eco-hold-census eco-scan-sim eco-reset-sim eco-bench \
	    eco-check-views eco-compare-liberty eco-lef-pins; do \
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

# Hold cells by stage, all of them the base's: the ECO adds none
eco-hold-census: $(ECO_FINAL)/rdo_ranker.odb $(ECO_FINAL_SPEF_DIR)/TT.spef
	@stages="cts 0"; \
	for stage in grt:global_route eco:eco; do \
	  first=$$(grep -m1 -o "numbered from [0-9]*" $(FLOW_LOGS)/$${stage#*:}.log | grep -o "[0-9]*$$"); \
	  [ -n "$$first" ] && stages="$$stages $${stage%:*} $$first"; \
	done; \
	echo "=== hold census of $<, stages $$stages"; \
	FLOW_CORNERS=ff CENSUS_DB=$< CENSUS_PARASITICS=$(ECO_FINAL_SPEF_DIR)/FF.spef CENSUS_STAGES="$$stages" \
	  CENSUS_OUT=$(ECO_REPORTS)/hold_census $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/hold_census.tcl \
	  > $(ECO_LOGS)/hold_census.log 2>&1 || { tail -n 20 $(ECO_LOGS)/hold_census.log; exit 1; }
	@cat $(ECO_REPORTS)/hold_census.txt $(ECO_REPORTS)/hold_census_acs.txt

# The chains are the base's, so the base's chain report names them; the used spare flop
# stays on its chain
eco-scan-sim: $(ECO_FINAL)/rdo_ranker.odb $(ECO_START_CHAINS)
	$(PYTHON) scripts/scan_shift_sim.py --odb $(ECO_FINAL)/rdo_ranker.odb --chains $(ECO_START_CHAINS) \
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

eco-lef-pins:
	$(MAKE) --no-print-directory lef-pins LEF_PINS_LEF=$(ECO_BUILD)/views/rdo_ranker.lef \
	  LEF_PINS_OUT=$(ECO_BUILD)/views/lef_pins.txt

# Bad cases of the ECO's routing, which must each stop it: a change list short of one
# net (the routing session), a V5 via added to the new wiring and a routed net cut open
# (the splice session). They need the routing's own output, so they run after eco-route.
ECO_BAD_DIR := $(ECO_BUILD)/bad_case
.PHONY: eco-route-bad
eco-route-bad: $(ECO_ROUTE_DIR)/eco_metal_wiring.json $(ECO_SCRIPTS)/eco_metal_bad.py
	@mkdir -p $(ECO_BAD_DIR)/unlisted $(ECO_BAD_DIR)/held $(ECO_BAD_DIR)/open
	@$(PYTHON) $(ECO_SCRIPTS)/eco_metal_bad.py unlisted $(ECO_NETS_JSON) $(ECO_BAD_DIR)/unlisted.json
	@if $(ECO_METAL_ENV) ECO_NETS=$(ECO_BAD_DIR)/unlisted.json ECO_WORK_DIR=$(ECO_BAD_DIR)/unlisted \
	    $(OPENROAD) -python -exit $(ECO_SCRIPTS)/eco_metal_route.py > $(ECO_BAD_DIR)/unlisted/route.log 2>&1; then \
	  echo "the routing passed a change list short of one net"; exit 1; fi
	@grep "not in the change list" $(ECO_BAD_DIR)/unlisted/route.log || \
	  { tail -n 5 $(ECO_BAD_DIR)/unlisted/route.log; echo "the unlisted case failed for another reason"; exit 1; }
	@for case in held:"new wiring on \['M6', 'V5'\]" open:"open, its pins fall into"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  cp $(ECO_ROUTE_DIR)/eco_metal_plan.json $(ECO_BAD_DIR)/$$name/; \
	  $(PYTHON) $(ECO_SCRIPTS)/eco_metal_bad.py $$name $(ECO_ROUTE_DIR)/eco_metal_wiring.json \
	    $(ECO_BAD_DIR)/$$name/eco_metal_wiring.json || exit 1; \
	  if $(ECO_METAL_ENV) ECO_WORK_DIR=$(ECO_BAD_DIR)/$$name ECO_OUTPUT_DIR=$(ECO_BAD_DIR)/$$name/out \
	      $(OPENROAD) -python -exit $(ECO_SCRIPTS)/eco_metal_splice.py > $(ECO_BAD_DIR)/$$name/splice.log 2>&1; then \
	    echo "the splice passed the bad case $$name"; exit 1; fi; \
	  grep "$$reason" $(ECO_BAD_DIR)/$$name/splice.log || \
	    { tail -n 5 $(ECO_BAD_DIR)/$$name/splice.log; echo "the $$name case failed for another reason"; exit 1; }; \
	done
	@echo "the ECO's routing rejects every bad case as it should"

# Picture of the ECO's region: the used spares in red, the other spare cells in blue, the
# cells whose pins moved in orange, and the wiring that the ECO added, by layer
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/rdo_ranker.odb $(ECO_NETS_JSON)
	$(OPENROAD) -python -exit $(ECO_SCRIPTS)/eco_picture.py $(ECO_FINAL)/rdo_ranker.odb $(ECO_START_DB) \
	  $(ECO_NETS_JSON) $(ECO_REPORTS)/eco_region.png
