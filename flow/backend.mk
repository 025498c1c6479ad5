# rdo_ranker clock tree, routing and final database

ROUTE_THREADS ?= 12
BACKEND_CORNERS := FLOW_CORNERS="ss ff"
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
FINAL_DIR := $(FLOW_BUILD)/final

.PHONY: cts route eco final gds

cts: $(FLOW_BUILD)/4_2_repair.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
final: $(FINAL_DIR)/rdo_ranker.odb
gds: $(FINAL_DIR)/rdo_ranker.gds

# Clock tree, then timing repair at both corners
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/3_3_scan.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/cts.tcl \
    $(FLOW_SCRIPTS)/scan_procs.tcl $(FLOW_SCRIPTS)/scan_order.tcl $(FLOW_SCRIPTS)/clock_leaves.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/cts.hash
	$(call openroad_stage,cts,,$(BACKEND_CORNERS))

$(FLOW_BUILD)/cts_repair.hash: $(FLOW_BUILD)/4_1_cts.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/cts_repair.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/4_2_repair.odb: $(FLOW_BUILD)/cts_repair.hash
	$(call openroad_stage,cts_repair,,$(BACKEND_CORNERS))

# Global routing with repair, then detailed routing
$(FLOW_BUILD)/global_route.hash: $(FLOW_BUILD)/4_2_repair.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/hold_fix.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/global_route.hash
	$(call openroad_stage,global_route,,FLOW_CORNERS="ss tt ff")

$(FLOW_BUILD)/detail_route.hash: $(FLOW_BUILD)/5_1_grt.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/detail_route.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/detail_route.hash
	$(call openroad_stage,detail_route,,$(BACKEND_CORNERS) ROUTE_THREADS=$(ROUTE_THREADS))

# Fill the routed database, for sign-off's extraction ahead of the ECO
$(FLOW_BUILD)/route_fill.hash: $(FLOW_BUILD)/5_2_route.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/final.tcl \
    $(FLOW_SCRIPTS)/net_names.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/route_fill/rdo_ranker.odb: $(FLOW_BUILD)/route_fill.hash
	$(call openroad_stage,final,route_fill,$(BACKEND_CORNERS) FINAL_INPUT=5_2_route.odb FINAL_OUTPUT=route_fill)

# Sign-off's own extraction of the routed layout, one SPEF a corner
ECO_SPEF_DIR := $(FLOW_BUILD)/eco_spef/parasitics
$(ECO_SPEF_DIR)/SS.spef: $(FLOW_BUILD)/route_fill/rdo_ranker.odb
	signoff run signoff/rdo_ranker.toml --only parasitics --out $(FLOW_BUILD)/eco_spef \
	  -D final=$(FLOW_BUILD)/route_fill > $(FLOW_LOGS)/eco_spef.log 2>&1 || \
	  { tail -n 30 $(FLOW_LOGS)/eco_spef.log; exit 1; }
	@for corner in SS TT FF; do test -s $(ECO_SPEF_DIR)/$$corner.spef || \
	  { echo "sign-off wrote no $$corner parasitics"; exit 1; }; done

# ECO on the routed database: a leaf buffer for a register clock pin among clock
# buffers, port buffers, slew, capacitance and hold on sign-off's parasitics at the
# three corners; the touched nets lose their wires
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/5_2_route.odb $(ECO_SPEF_DIR)/SS.spef $(SESSION_SCRIPTS) \
    $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_nets.tcl $(FLOW_SCRIPTS)/hold_fix.tcl \
    $(FLOW_SCRIPTS)/net_names.tcl $(FLOW_SCRIPTS)/clock_leaves.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/5_3_eco_placed.odb: $(FLOW_BUILD)/eco.hash
	$(call openroad_stage,eco,,FLOW_CORNERS="ss tt ff" ECO_SPEF_DIR=$(ECO_SPEF_DIR))

# The touched nets routed again, each attempt in a session of its own (eco_route.tcl
# exits with 3 and writes 5_3_eco_retry.odb when the next attempt has work to do)
$(FLOW_BUILD)/eco_route.hash: $(FLOW_BUILD)/5_3_eco_placed.odb $(SESSION_SCRIPTS) \
    $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/eco_access.tcl $(FLOW_SCRIPTS)/eco_nets.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/eco_route.hash
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@input=$(FLOW_BUILD)/5_3_eco_placed.odb; start=$$(date +%s); \
	for attempt in 1 2 3 4; do \
	  echo "=== flow stage eco_route, attempt $$attempt"; \
	  log=$(FLOW_LOGS)/eco_route_$$attempt.log; \
	  $(BACKEND_CORNERS) ECO_ROUTE_INPUT=$$input ECO_ATTEMPT=$$attempt ROUTE_THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/eco_route.tcl > $$log 2>&1; status=$$?; \
	  grep "^ECO route attempt" $$log; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$(( $$(date +%s) - start ))" > $(FLOW_LOGS)/eco_route.seconds; \
	    echo "=== flow stage eco_route done in $$(( $$(date +%s) - start )) s"; exit 0; \
	  fi; \
	  if [ $$status -ne 3 ]; then tail -n 30 $$log; echo "=== flow stage eco_route failed, log in $$log"; exit 1; fi; \
	  cp $(FLOW_BUILD)/5_3_eco_retry.odb $(FLOW_BUILD)/5_3_eco_attempt.odb; \
	  input=$(FLOW_BUILD)/5_3_eco_attempt.odb; \
	done; \
	echo "=== flow stage eco_route failed: violations left after 4 attempts"; exit 1

# Fill and the final database, DEF and netlists
$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/5_3_eco.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/final.tcl \
    $(FLOW_SCRIPTS)/net_names.tcl FORCE
	$(hash_inputs)
$(FINAL_DIR)/rdo_ranker.odb: $(FLOW_BUILD)/final.hash
	$(call openroad_stage,final,,$(BACKEND_CORNERS) FINAL_INPUT=5_3_eco.odb FINAL_OUTPUT=final)

# Stream the GDS from the final DEF and the kit's cell layouts. The technology file's
# LEF paths count from the DEF's folder, so it is written there. The SRAM models have no
# layout and stay empty cells.
$(FINAL_DIR)/rdo_ranker.gds: $(FINAL_DIR)/rdo_ranker.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FINAL_DIR)/klayout.lyt \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --reference-dir $(FINAL_DIR)
	@set -o pipefail; GDS_ALLOW_EMPTY="fake.*" $(KLAYOUT) -zz -rd design_name=rdo_ranker \
	  -rd in_def=$(FINAL_DIR)/rdo_ranker.def \
	  -rd in_files="$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file="" \
	  -rd out_file=$(FINAL_DIR)/rdo_ranker.partial.gds \
	  -rd tech_file=$(FINAL_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/gds.log
	@mv $(FINAL_DIR)/rdo_ranker.partial.gds $@

# The floorplan check again on the final layout: lane groups, SLVT share, utilization
# over the L, pins, keep-outs and scan flops
.PHONY: check-final
check-final: $(FINAL_DIR)/rdo_ranker.odb scripts/check_floorplan.py $(FLOW_DIR)/pin_order.txt $(FLOW_SCRIPTS)/setup.tcl
	@mkdir -p $(FLOW_REPORTS)
	@set -o pipefail; $(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(FINAL_DIR)/rdo_ranker.odb \
	  --pin-order $(FLOW_DIR)/pin_order.txt --settings $(FLOW_SCRIPTS)/setup.tcl --stitched 2>&1 | tee $(FLOW_REPORTS)/check_final.txt

# Clock pin slew at each corner, after the tree on the placement estimates and on the
# final layout with sign-off's own extraction of it. The limit of 54 ps binds at the
# typical corner, 10% under sign-off's 60 ps; the slow and fast figures are reported.
CLOCK_SLEW_LIMIT_PS := 54
define clock_slew
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "=== clock pin slew on $(1)"
	@for corner in ss tt ff; do \
	  parasitics=$(2); [ "$$parasitics" = placement ] || parasitics=$(2)/$${corner^^}.spef; \
	  FLOW_CORNERS=$$corner SLEW_DB=$(1) SLEW_PARASITICS=$$parasitics SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	    SLEW_JUDGED=$$([ $$corner = tt ] && echo 1 || echo 0) SLEW_REPORT=$(3)_$$corner.txt \
	    $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/clock_slew.tcl > $(FLOW_LOGS)/$(notdir $(3))_$$corner.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for corner in ss tt ff; do cat $(3)_$$corner.txt 2>/dev/null || { echo "no clock slew report at $$corner"; failed=1; }; done; \
	grep -q "^PASS TT " $(3)_tt.txt 2>/dev/null || failed=1; \
	exit $$failed
endef

.PHONY: clock-slew clock-slew-final clock-slew-bad
clock-slew: $(FLOW_BUILD)/4_2_repair.odb $(FLOW_SCRIPTS)/clock_slew.tcl $(FLOW_SCRIPTS)/parasitics.tcl
	$(call clock_slew,$<,placement,$(FLOW_REPORTS)/clock_slew_cts)

FINAL_SPEF_DIR := $(FLOW_BUILD)/final_spef/parasitics
$(FINAL_SPEF_DIR)/TT.spef: $(FINAL_DIR)/rdo_ranker.odb
	signoff run signoff/rdo_ranker.toml --only parasitics --out $(FLOW_BUILD)/final_spef \
	  -D final=$(FINAL_DIR) > $(FLOW_LOGS)/final_spef.log 2>&1 || \
	  { tail -n 30 $(FLOW_LOGS)/final_spef.log; exit 1; }
	@for corner in SS TT FF; do test -s $(FINAL_SPEF_DIR)/$$corner.spef || \
	  { echo "sign-off wrote no $$corner parasitics"; exit 1; }; done

clock-slew-final: $(FINAL_DIR)/rdo_ranker.odb $(FINAL_SPEF_DIR)/TT.spef $(FLOW_SCRIPTS)/clock_slew.tcl $(FLOW_SCRIPTS)/parasitics.tcl
	$(call clock_slew,$<,$(FINAL_SPEF_DIR),$(FLOW_REPORTS)/clock_slew_final)

# The check must fail on the placed database before the tree, where each clock net
# drives its registers unbuffered
clock-slew-bad: $(FLOW_BUILD)/3_1_place_global.odb $(FLOW_SCRIPTS)/clock_slew.tcl
	@mkdir -p $(FLOW_BUILD)/bad_case
	@if $(MAKE) --no-print-directory clock-slew-on-placed; then \
	  echo "the clock slew check passed the untreed placement"; exit 1; fi
	@grep "^FAIL TT " $(FLOW_BUILD)/bad_case/clock_slew_tt.txt || \
	  { echo "the bad case did not fail at the typical corner"; exit 1; }
	@echo "the clock slew check rejects the untreed placement as it should"

.PHONY: clock-slew-on-placed
clock-slew-on-placed:
	$(call clock_slew,$(FLOW_BUILD)/3_1_place_global.odb,placement,$(FLOW_BUILD)/bad_case/clock_slew)

# Hold buffers of the final layout by the kind of path each serves, with the clock skew
# at the fast corner on sign-off's extraction, and by the stage that added them
.PHONY: hold-census
hold-census: $(FINAL_DIR)/rdo_ranker.odb $(FINAL_SPEF_DIR)/TT.spef $(FLOW_SCRIPTS)/hold_census.tcl $(FLOW_SCRIPTS)/parasitics.tcl
	@mkdir -p $(FLOW_REPORTS)
	@stages="cts 0"; \
	for stage in grt:global_route eco:eco; do \
	  first=$$(grep -m1 -o "numbered from [0-9]*" $(FLOW_LOGS)/$${stage#*:}.log | grep -o "[0-9]*$$"); \
	  [ -n "$$first" ] && stages="$$stages $${stage%:*} $$first"; \
	done; \
	echo "=== hold census of $<, stages $$stages"; \
	FLOW_CORNERS=ff CENSUS_DB=$< CENSUS_PARASITICS=$(FINAL_SPEF_DIR)/FF.spef CENSUS_STAGES="$$stages" \
	  CENSUS_OUT=$(FLOW_REPORTS)/hold_census $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/hold_census.tcl \
	  > $(FLOW_LOGS)/hold_census.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/hold_census.log; exit 1; }
	@cat $(FLOW_REPORTS)/hold_census.txt $(FLOW_REPORTS)/hold_census_acs.txt

# The census must fail when an SLVT cell lies on a short path into an ACS register: one
# cell of lane 0's worst such path is put on its twin in the session
.PHONY: hold-census-bad
hold-census-bad: $(FINAL_DIR)/rdo_ranker.odb $(FINAL_SPEF_DIR)/TT.spef $(FLOW_SCRIPTS)/hold_census.tcl
	@mkdir -p $(FLOW_BUILD)/bad_case
	@if FLOW_CORNERS=ff CENSUS_DB=$< CENSUS_PARASITICS=$(FINAL_SPEF_DIR)/FF.spef CENSUS_STAGES="cts 0" \
	    CENSUS_OUT=$(FLOW_BUILD)/bad_case/hold_census CENSUS_ACS_SLVT=1 $(OPENROAD) -no_init -exit \
	    $(FLOW_SCRIPTS)/hold_census.tcl > $(FLOW_BUILD)/bad_case/hold_census.log 2>&1; then \
	  echo "the hold census passed an SLVT cell on a short path into an ACS register"; exit 1; fi
	@grep "^Bad case: " $(FLOW_BUILD)/bad_case/hold_census.log || { echo "the bad case swapped no cell"; exit 1; }
	@grep -q "SLVT cells lie on paths into the ACS registers" $(FLOW_BUILD)/bad_case/hold_census.log || \
	  { tail -n 5 $(FLOW_BUILD)/bad_case/hold_census.log; echo "the bad case failed for another reason"; exit 1; }
	@echo "the hold census rejects the SLVT cell on a short ACS path as it should"
