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
