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
CORE_PERIOD_PS := 1081
CHECK_DB ?= $(FLOW_BUILD)/3_2_place_detail.odb

export FLOW_HOME FLOW_DIR FLOW_SDC SYNTH_DIR SYNTH_NETLIST CORE_PERIOD_PS
export BUILD_DIR := $(FLOW_BUILD)
export RTL_FILES

# Scripts that every OpenROAD stage reads
SESSION_SCRIPTS := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SDC)

.PHONY: synth floorplan place flow-ci check-floorplan check-floorplan-bad flow-clean unit-slack FORCE
.PHONY: scan scan-sim scan-sim-bad scan-hops scan-hops-bad reset-sim reset-sim-bad

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/2_4_pdn.odb
place: $(FLOW_REPORTS)/placed_timing_func.rpt $(FLOW_REPORTS)/placed_timing_flow.rpt $(FLOW_REPORTS)/placed.png \
    $(FLOW_REPORTS)/check_floorplan.txt
scan: $(FLOW_BUILD)/3_3_scan.odb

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
# The period that ABC maps for is an input too.
$(SYNTH_DIR)/synth.hash: $(RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/abc.script FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "CORE_PERIOD_PS $(CORE_PERIOD_PS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# On jemalloc with transparent huge pages Yosys takes about 40% less time, and it writes
# the same netlist byte for byte. Without the library it runs on the C library's allocator.
SYNTH_MALLOC := $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
SYNTH_ENV := YOSYS_MAX_THREADS=$(or $(THREADS),8) \
  $(if $(SYNTH_MALLOC),LD_PRELOAD=$(SYNTH_MALLOC) MALLOC_CONF=thp:always)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.hash
	@mkdir -p $(FLOW_LOGS)
	@echo "=== flow stage synth"
	$(if $(SYNTH_MALLOC),,@echo "no jemalloc, so synthesis runs on the C library's allocator and takes longer")
	@start=$$(date +%s); \
	if ! $(SYNTH_ENV) $(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1; then \
	  tail -n 30 $(FLOW_LOGS)/synth.log; echo "=== flow stage synth failed, log in $(FLOW_LOGS)/synth.log"; exit 1; \
	fi; \
	echo "$$(( $$(date +%s) - start ))" > $(FLOW_LOGS)/synth.seconds; \
	echo "=== flow stage synth done in $$(( $$(date +%s) - start )) s"
	@set -o pipefail; $(PYTHON) $(FLOW_SCRIPTS)/unit_cells.py $(SYNTH_DIR)/cells_by_module.json \
	  --arithmetic $(SYNTH_DIR)/arithmetic_by_module.txt | tee $(SYNTH_DIR)/units.txt

# Floorplan, macros, pins and power grid
$(FLOW_BUILD)/floorplan.hash: $(SYNTH_NETLIST) $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/outline.tcl $(FLOW_SCRIPTS)/scan_swap.tcl FORCE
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

$(FLOW_BUILD)/place_detail.hash: $(FLOW_BUILD)/3_1_place_global.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/place_detail.tcl \
    $(FLOW_SCRIPTS)/spares.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/3_2_place_detail.odb: $(FLOW_BUILD)/place_detail.hash
	$(call openroad_stage,place_detail)

# Scan stitching on the legalized placement. It only rewires and removes tie cells, so
# the placement stays legal.
$(FLOW_BUILD)/scan.hash: $(FLOW_BUILD)/3_2_place_detail.odb $(SESSION_SCRIPTS) $(FLOW_SCRIPTS)/scan_stitch.tcl \
    $(FLOW_SCRIPTS)/scan_procs.tcl FORCE
	$(hash_inputs)
$(FLOW_BUILD)/3_3_scan.odb: $(FLOW_BUILD)/scan.hash
	$(call openroad_stage,scan_stitch)
	@grep -E "^(Chain|Total|Removed)" $(FLOW_LOGS)/scan_stitch.log

# Scan shift simulation of the stitched netlist, and a bad case with chain 5 broken
SCAN_SIM_JOBS ?= 4
SCAN_SIM_DB ?= $(FLOW_BUILD)/3_3_scan.odb
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
SCAN_SIM := $(PYTHON) scripts/scan_shift_sim.py --odb $(SCAN_SIM_DB) \
  --chains $(SCAN_CHAINS) --jobs $(SCAN_SIM_JOBS)

scan-sim: $(SCAN_SIM_DB)
	$(SCAN_SIM) --work $(FLOW_BUILD)/scan_sim

scan-sim-bad: $(FLOW_BUILD)/3_3_scan.odb
	@mkdir -p $(FLOW_BUILD)/scan_sim_bad
	@if set -o pipefail; $(SCAN_SIM) --work $(FLOW_BUILD)/scan_sim_bad --break-chain 5 2>&1 | \
	    tee $(FLOW_BUILD)/scan_sim_bad/result.txt; then \
	  echo "the shift simulation passed a broken chain"; exit 1; \
	fi
	@grep -q "^chain  5 .*FAIL$$" $(FLOW_BUILD)/scan_sim_bad/result.txt || \
	  { echo "the bad case did not fail chain 5"; exit 1; }
	@test "$$(grep -c '^chain .*PASS$$' $(FLOW_BUILD)/scan_sim_bad/result.txt)" = 16 || \
	  { echo "the bad case failed more than chain 5"; exit 1; }
	@echo "the shift simulation rejects the broken chain as it should"

# Scan hop lengths on one database with its chain report, by default the tree stage's,
# and a bad chain report that the count must reject
SCAN_HOPS_DB ?= $(FLOW_BUILD)/4_1_cts.odb
SCAN_HOPS_CHAINS ?= $(FLOW_REPORTS)/scan_chains_cts.txt
SCAN_HOPS := $(OPENROAD) -python -exit scripts/scan_hops.py --odb $(SCAN_HOPS_DB)

scan-hops: $(SCAN_HOPS_DB)
	$(SCAN_HOPS) --chains $(SCAN_HOPS_CHAINS)

scan-hops-bad: $(SCAN_HOPS_DB)
	@mkdir -p $(FLOW_BUILD)/bad_case
	@if set -o pipefail; $(SCAN_HOPS) --chains tests/cases/scan_chains_bad.txt 2>&1 | \
	    tee $(FLOW_BUILD)/bad_case/scan_hops.txt; then \
	  echo "the hop count passed a bad chain report"; exit 1; \
	fi
	@grep -q "^FAIL: unparsed line 7: chain 15 clk_core$$" $(FLOW_BUILD)/bad_case/scan_hops.txt || \
	  { echo "the bad case did not fail the line without a length"; exit 1; }
	@grep -q "^FAIL: chain 16 entry 2: no cell named u_regs.u_port.wdata_spare\[6\]$$" $(FLOW_BUILD)/bad_case/scan_hops.txt || \
	  { echo "the bad case did not fail the flop that is not in the design"; exit 1; }
	@grep -q "^FAIL: 2 problems in " $(FLOW_BUILD)/bad_case/scan_hops.txt || \
	  { echo "the bad case failed on more than its two faults"; exit 1; }
	@echo "the hop count rejects the bad chain report as it should"

# Four-state reset simulation of the synthesized netlist, and a bad case in which a
# flop that no reset reaches drives out_last
RESET_SIM := $(PYTHON) scripts/reset_x_sim.py

reset-sim: $(SYNTH_NETLIST)
	$(RESET_SIM) --netlist $(SYNTH_NETLIST) --work $(FLOW_BUILD)/reset_sim

reset-sim-bad:
	@mkdir -p $(FLOW_BUILD)/reset_sim_bad
	@if set -o pipefail; $(RESET_SIM) --netlist tests/cases/reset_unreset_flop.v --work $(FLOW_BUILD)/reset_sim_bad \
	    2>&1 | tee $(FLOW_BUILD)/reset_sim_bad/result.txt; then \
	  echo "the reset simulation passed a flop that no reset reaches"; exit 1; \
	fi
	@grep -q "^out_last: X or Z .*FAIL$$" $(FLOW_BUILD)/reset_sim_bad/result.txt || \
	  { echo "the bad case did not fail out_last"; exit 1; }
	@test "$$(grep -c '^[a-z_]*: known in all .*PASS$$' $(FLOW_BUILD)/reset_sim_bad/result.txt)" = 4 || \
	  { echo "the bad case failed more than out_last"; exit 1; }
	@echo "the reset simulation rejects the unreset flop as it should"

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

# Cells, area and worst setup slack by unit at SS in the function mode, on the database
# of one stage (UNIT_STAGE). A global-routed database is timed on its routes' parasitics.
UNIT_STAGE ?= 4_2_repair
UNIT_REPORT := $(FLOW_REPORTS)/units_$(UNIT_STAGE).txt
unit-slack: $(FLOW_BUILD)/$(UNIT_STAGE).odb
	$(call openroad_stage,unit_slack,unit_slack_$(UNIT_STAGE),FLOW_SDC=constraints/rdo_ranker_func.sdc \
	  UNIT_DB=$< UNIT_REPORT=$(UNIT_REPORT) UNIT_TREE_BUILT=$(if $(filter 2_% 3_%,$(UNIT_STAGE)),0,1) \
	  $(if $(filter 5_1_grt,$(UNIT_STAGE)),UNIT_SPEF=$(FLOW_BUILD)/5_1_grt_ss.spef))
	@cat $(UNIT_REPORT)

# Timing of a final layout at the committed core period (scripts/period_timing.tcl), an
# analysis aid: one OpenROAD session for each mode and corner on a database and sign-off's
# extraction of it, PERIOD_JOBS sessions side by side (at most 6) of PERIOD_THREADS
# threads each (at most 2). The SS function session lists the cells on the paths under
# the margin, whose leakage the TT and FF function sessions read, so those two wait for
# it. The target fails when a SPEF or the database is missing, a session fails or a
# report lacks a section, and prints the reports.
PERIOD_DB ?= $(FLOW_BUILD)/final/rdo_ranker.odb
PERIOD_SPEF_DIR ?= $(FLOW_BUILD)/final_spef/parasitics
PERIOD_OUT ?= $(FLOW_BUILD)/period_timing
PERIOD_JOBS ?= 3
PERIOD_THREADS ?= 2
PERIOD_SESSIONS := func_SS shift_SS shift_FF shift_TT func_TT func_FF
PERIOD_SECTIONS := session slack worst_endpoints
PERIOD_SECTIONS_func_SS := setup_endpoints_by_unit cells_by_unit slvt_need worst_setup_paths step_products leakage
PERIOD_SECTIONS_func_TT := leakage
PERIOD_SECTIONS_func_FF := acs_hold worst_hold_endpoints leakage
PERIOD_CELLS := $(PERIOD_OUT)/cells_under_margin.list

.PHONY: period-timing period-timing-sessions period-timing-bad
period-timing:
	@[ "$(PERIOD_JOBS)" -ge 1 ] && [ "$(PERIOD_JOBS)" -le 6 ] || { echo "period timing: PERIOD_JOBS must be 1 to 6"; exit 1; }
	@[ "$(PERIOD_THREADS)" -ge 1 ] && [ "$(PERIOD_THREADS)" -le 2 ] || { echo "period timing: PERIOD_THREADS must be 1 or 2"; exit 1; }
	@for corner in SS TT FF; do test -s $(PERIOD_SPEF_DIR)/$$corner.spef || \
	  { echo "period timing: no SPEF $(PERIOD_SPEF_DIR)/$$corner.spef"; exit 1; }; done
	@test -s $(PERIOD_DB) || { echo "period timing: no database $(PERIOD_DB)"; exit 1; }
	@mkdir -p $(PERIOD_OUT)
	@rm -f $(PERIOD_CELLS) $(PERIOD_REPORTS)
	@echo "=== period timing of $(PERIOD_DB) on $(PERIOD_SPEF_DIR), $(PERIOD_JOBS) sessions of $(PERIOD_THREADS) threads at once"
	@failed=0; \
	$(MAKE) --no-print-directory -k -j $(PERIOD_JOBS) period-timing-sessions || failed=1; \
	for session in $(PERIOD_SESSIONS); do \
	  report=$(PERIOD_OUT)/$$session.txt; \
	  if [ ! -s $$report ]; then echo "period timing: no report of $$session"; failed=1; continue; fi; \
	  echo "=== $$report"; cat $$report; \
	  case $$session in \
	    func_SS) extra="$(PERIOD_SECTIONS_func_SS)";; \
	    func_TT) extra="$(PERIOD_SECTIONS_func_TT)";; \
	    func_FF) extra="$(PERIOD_SECTIONS_func_FF)";; \
	    *) extra="";; \
	  esac; \
	  for section in $(PERIOD_SECTIONS) $$extra end; do \
	    grep -q "^== $$section: " $$report || { echo "period timing: $$session lacks the section $$section"; failed=1; }; \
	  done; \
	done; \
	[ $$failed = 0 ] && echo "=== period timing done, reports in $(PERIOD_OUT)" || echo "=== period timing FAILED"; \
	exit $$failed

PERIOD_REPORTS := $(foreach session,$(PERIOD_SESSIONS),$(PERIOD_OUT)/$(session).txt)
period-timing-sessions: $(PERIOD_REPORTS)

# The TT and FF function sessions read the SS function session's list of cells
$(PERIOD_OUT)/func_TT.txt $(PERIOD_OUT)/func_FF.txt: $(PERIOD_OUT)/func_SS.txt

$(PERIOD_REPORTS): $(PERIOD_OUT)/%.txt: FORCE
	@echo "=== period timing session $*"
	@start=$$(date +%s); mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	if ! PERIOD_DB=$(PERIOD_DB) PERIOD_SPEF=$(PERIOD_SPEF_DIR)/$$corner.spef \
	    PERIOD_SDC=constraints/rdo_ranker_$$mode.sdc PERIOD_MODE=$$mode PERIOD_CORNER=$$corner \
	    PERIOD_REPORT=$@ PERIOD_CELLS=$(PERIOD_CELLS) PERIOD_THREADS=$(PERIOD_THREADS) \
	    $(OPENROAD) -no_init -exit scripts/period_timing.tcl > $(PERIOD_OUT)/$*.log 2>&1; then \
	  tail -n 20 $(PERIOD_OUT)/$*.log; rm -f $@; \
	  echo "=== period timing session $* failed, log in $(PERIOD_OUT)/$*.log"; exit 1; \
	fi; \
	echo "=== period timing session $* done in $$(( $$(date +%s) - start )) s"

# The bad case: a SPEF folder that does not exist, which the target must reject before
# any session starts
PERIOD_BAD_OUT := $(PERIOD_OUT)/bad_case
period-timing-bad:
	@mkdir -p $(PERIOD_BAD_OUT)
	@rm -rf $(PERIOD_BAD_OUT)/no_spef
	@if $(MAKE) --no-print-directory period-timing PERIOD_SPEF_DIR=$(PERIOD_BAD_OUT)/no_spef \
	    PERIOD_OUT=$(PERIOD_BAD_OUT)/out > $(PERIOD_BAD_OUT)/result.txt 2>&1; then \
	  cat $(PERIOD_BAD_OUT)/result.txt; echo "the period timing passed without SPEFs"; exit 1; \
	fi
	@cat $(PERIOD_BAD_OUT)/result.txt
	@grep -q "^period timing: no SPEF $(PERIOD_BAD_OUT)/no_spef/SS.spef$$" $(PERIOD_BAD_OUT)/result.txt || \
	  { echo "the bad case did not fail on the missing SPEF"; exit 1; }
	@! grep -q "=== period timing session" $(PERIOD_BAD_OUT)/result.txt || \
	  { echo "the bad case started a session"; exit 1; }
	@echo "the period timing rejects the missing SPEF folder as it should"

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
	    --pin-order $(FLOW_DIR)/pin_order.txt --settings tests/cases/floorplan_bad_settings.tcl --stitched \
	    > $(FLOW_BUILD)/bad_case/check.txt 2>&1; then \
	  cat $(FLOW_BUILD)/bad_case/check.txt; echo "the floorplan check passed a bad case"; exit 1; \
	fi
	@cat $(FLOW_BUILD)/bad_case/check.txt
	@for item in outline notch_cells notch_rows notch_power macro_placement macro_columns pin_sides pin_order \
	    routing_layers supply_layers lane_boxes slvt_share scan_flops scan_chains port_buffers spares spare_distance; do \
	  grep -q "FAIL $$item" $(FLOW_BUILD)/bad_case/check.txt || { echo "the bad case did not fail $$item"; exit 1; }; \
	done
	@grep -q "^FAIL spare_distance: .*over the limit: u_regs at u_regs.u_port.req_q_reg" $(FLOW_BUILD)/bad_case/check.txt || \
	  { echo "the bad case did not fail the register far from the spare group"; exit 1; }
	@echo "the floorplan check rejects the bad case as it should"

flow-clean:
	rm -rf $(FLOW_BUILD)

FORCE:
