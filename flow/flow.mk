# rdo_ranker physical flow

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

FLOW_DIR := flow
FLOW_BUILD := build/flow
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_SCRIPTS := $(FLOW_DIR)/scripts
FLOW_SDC := constraints/rdo_ranker_flow.sdc
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rdo_ranker.v
RTL_FILES := $(sort $(wildcard rtl/*.sv))
CORE_PERIOD_PS := 1176
CHECK_DB ?= $(FLOW_BUILD)/3_2_place_detail.odb

export FLOW_HOME FLOW_DIR FLOW_SDC SYNTH_DIR SYNTH_NETLIST CORE_PERIOD_PS
export BUILD_DIR := $(FLOW_BUILD)
export RTL_FILES

# Scripts that every OpenROAD stage reads
SESSION_SCRIPTS := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SDC)

.PHONY: synth floorplan place flow-ci check-floorplan check-floorplan-bad flow-clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/2_4_pdn.odb
place: $(FLOW_REPORTS)/placed_timing_func.rpt $(FLOW_REPORTS)/placed_timing_flow.rpt $(FLOW_REPORTS)/placed.png \
    $(FLOW_REPORTS)/check_floorplan.txt

# A stage reruns only when the content of its inputs changes. Its hash file is
# rewritten only when the hashes differ, so that the file's time follows the content.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one OpenROAD script with its log, and record how long it took. The second
# argument names the log when a script runs more than once, the third sets variables
# for that run alone.
define openroad_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "=== flow stage $(or $(2),$(1))"
	@start=$$(date +%s); \
	if ! $(3) $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_LOGS)/$(or $(2),$(1)).log 2>&1; then \
	  tail -n 30 $(FLOW_LOGS)/$(or $(2),$(1)).log; \
	  echo "=== flow stage $(or $(2),$(1)) failed, log in $(FLOW_LOGS)/$(or $(2),$(1)).log"; exit 1; \
	fi; \
	echo "$$(( $$(date +%s) - start ))" > $(FLOW_LOGS)/$(or $(2),$(1)).seconds; \
	echo "=== flow stage $(or $(2),$(1)) done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis
$(SYNTH_DIR)/synth.hash: $(RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/abc.script FORCE
	$(hash_inputs)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.hash
	@mkdir -p $(FLOW_LOGS)
	@echo "=== flow stage synth"
	@start=$$(date +%s); \
	if ! $(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1; then \
	  tail -n 30 $(FLOW_LOGS)/synth.log; echo "=== flow stage synth failed, log in $(FLOW_LOGS)/synth.log"; exit 1; \
	fi; \
	echo "$$(( $$(date +%s) - start ))" > $(FLOW_LOGS)/synth.seconds; \
	echo "=== flow stage synth done in $$(( $$(date +%s) - start )) s"
	@$(PYTHON) $(FLOW_SCRIPTS)/unit_cells.py $(SYNTH_DIR)/cells_by_module.json

# Floorplan, macros, pins and power grid
$(FLOW_BUILD)/floorplan.hash: $(SYNTH_NETLIST) $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan_swap.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	$(call openroad_stage,floorplan)

$(FLOW_BUILD)/macros.hash: $(FLOW_BUILD)/2_1_floorplan.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/macros.tcl $(FLOW_SCRIPTS)/geometry.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_BUILD)/macros.hash
	$(call openroad_stage,macros)

$(FLOW_BUILD)/pins.hash: $(FLOW_BUILD)/2_2_macros.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SCRIPTS)/geometry.tcl $(FLOW_DIR)/pin_order.txt FORCE
	$(hash_inputs)
$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/pins.hash
	$(call openroad_stage,pins)

$(FLOW_BUILD)/pdn.hash: $(FLOW_BUILD)/2_3_pins.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/pdn.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/2_4_pdn.odb: $(FLOW_BUILD)/pdn.hash
	$(call openroad_stage,pdn)

# Placement
$(FLOW_BUILD)/place_global.hash: $(FLOW_BUILD)/2_4_pdn.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/place_global.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/3_1_place_global.odb: $(FLOW_BUILD)/place_global.hash
	$(call openroad_stage,place_global)

$(FLOW_BUILD)/place_detail.hash: $(FLOW_BUILD)/3_1_place_global.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/place_detail.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/3_2_place_detail.odb: $(FLOW_BUILD)/place_detail.hash
	$(call openroad_stage,place_detail)

# Timing after placement in the function mode of sign-off, with the congestion of a
# trial global route, and under the flow's own constraints
$(FLOW_BUILD)/report_placed.hash: $(FLOW_BUILD)/3_2_place_detail.odb $(SESSION_SCRIPTS) constraints/rdo_ranker_func.sdc \
    $(FLOW_SCRIPTS)/report_placed.tcl FORCE
	$(hash_inputs)
$(FLOW_REPORTS)/placed_timing_func.rpt: $(FLOW_BUILD)/report_placed.hash
	$(call openroad_stage,report_placed,report_placed_func,FLOW_SDC=constraints/rdo_ranker_func.sdc REPORT_MODE=func)
	@sed -n '/GRT-0053/,/GRT-0014/p' $(FLOW_LOGS)/report_placed_func.log > $(FLOW_REPORTS)/placed_congestion.txt
	@grep -q "Total overflow\|Final congestion report" $(FLOW_REPORTS)/placed_congestion.txt || \
	  { echo "no congestion report in $(FLOW_LOGS)/report_placed_func.log"; rm $@; exit 1; }
$(FLOW_REPORTS)/placed_timing_flow.rpt: $(FLOW_BUILD)/report_placed.hash
	$(call openroad_stage,report_placed,report_placed_flow,REPORT_MODE=flow)

$(FLOW_REPORTS)/placed.png: $(FLOW_BUILD)/3_2_place_detail.odb $(FLOW_SCRIPTS)/layout_picture.py
	@mkdir -p $(@D)
	$(OPENROAD) -python -exit $(FLOW_SCRIPTS)/layout_picture.py $< $@

# The project's floorplan and scan check, on the legalized placement by default
$(FLOW_REPORTS)/check_floorplan.txt: $(CHECK_DB) scripts/check_floorplan.py $(FLOW_DIR)/pin_order.txt $(FLOW_SCRIPTS)/setup.tcl
	@mkdir -p $(@D)
	@set -o pipefail; $(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(CHECK_DB) \
	  --pin-order $(FLOW_DIR)/pin_order.txt --settings $(FLOW_SCRIPTS)/setup.tcl 2>&1 | tee $@.new
	@mv $@.new $@

# CI: synthesis through global placement, then record the database for the early sign-off run
flow-ci: $(FLOW_BUILD)/3_1_place_global.odb
	@echo $(FLOW_BUILD)/3_1_place_global.odb > $(FLOW_BUILD)/ci_placed_db
	@for stage in synth floorplan macros pins pdn place_global; do \
	  echo "$$stage $$(cat $(FLOW_LOGS)/$$stage.seconds) s"; \
	done

# The floorplan check, and a bad case that it must reject
check-floorplan: $(FLOW_REPORTS)/check_floorplan.txt

check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)/bad_case
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	    --pin-order $(FLOW_DIR)/pin_order.txt --settings tests/cases/floorplan_bad_settings.tcl \
	    > $(FLOW_BUILD)/bad_case/check.txt 2>&1; then \
	  cat $(FLOW_BUILD)/bad_case/check.txt; echo "the floorplan check passed a bad case"; exit 1; \
	fi
	@cat $(FLOW_BUILD)/bad_case/check.txt
	@for item in notch_cells notch_rows notch_power macro_placement macro_columns pin_sides pin_order \
	    routing_layers supply_layers lane_boxes slvt_share scan_flops; do \
	  grep -q "FAIL $$item" $(FLOW_BUILD)/bad_case/check.txt || { echo "the bad case did not fail $$item"; exit 1; }; \
	done
	@echo "the floorplan check rejects the bad case as it should"

flow-clean:
	rm -rf $(FLOW_BUILD)

FORCE:
