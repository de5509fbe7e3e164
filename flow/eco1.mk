# SOURCES OF RELEASE 1.2
# The frozen RTL, testbench, C model and cases are copied and the patches under eco/ applied to the copy. The copy
# is made again on every call, which takes well under a second, so it never lags a patch or a frozen file.
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_CONFIG := signoff/rdo_estimator_eco1.toml

.PHONY: eco1-src eco1-model-check eco1-cases-check eco1-sim eco1-signoff-ci

eco1-src:
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new/tests
	@cp -r rtl tb model $(ECO1_SRC).new/ && cp -r tests/cases $(ECO1_SRC).new/tests/
	@for patch_file in $(ECO1_PATCHES); do \
	  patch -p1 -s -N -d $(ECO1_SRC).new < $$patch_file || { echo "patch $$patch_file does not apply"; exit 1; }; \
	done
	@find $(ECO1_SRC).new -name '*.orig' -o -name '*.rej' | grep . && { echo "patch left .orig or .rej files"; exit 1; } || true
	@rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC)
	@echo "eco1 sources in $(ECO1_SRC) ($(words $(ECO1_PATCHES)) patches)"

# MODEL AND CASES
eco1-model-check: eco1-src
	$(MAKE) -C $(ECO1_SRC)/model BUILD=$(abspath $(ECO1_DIR))/model check

# The patched cases must equal what the patched generator writes.
eco1-cases-check: eco1-model-check
	$(MAKE) -C $(ECO1_SRC)/model BUILD=$(abspath $(ECO1_DIR))/model
	rm -rf $(ECO1_DIR)/cases && mkdir -p $(ECO1_DIR)/cases
	$(ECO1_DIR)/model/rdo_gen $(ECO1_DIR)/cases
	diff -r $(ECO1_SRC)/tests/cases $(ECO1_DIR)/cases

# SIMULATION
eco1-sim: eco1-src
	mkdir -p $(ECO1_DIR)/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module rdo_estimator_tb \
	  --Mdir $(ECO1_DIR)/sim $(ECO1_SRC)/tb/rdo_estimator_tb.sv $(ECO1_RTL) $(SIM_MODELS) -o Vrdo_estimator_tb \
	  > $(ECO1_DIR)/sim/build.log
	@status=0; for run in $$(python3 -c "import json;print(' '.join(a.split('=')[1] for a in json.load(open('designs/rdo_estimator_eco1.json'))['bench']['plusargs']))"); do \
	  $(ECO1_DIR)/sim/Vrdo_estimator_tb +test=$$run +period_ns=0.941 > $(ECO1_DIR)/sim/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- Verilator' $(ECO1_DIR)/sim/$$run.log | grep -E '^BENCH (PASS|FAIL)' | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ECO1_DIR)/sim/$$run.log; then echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	  grep -h '^FIGURE' $(ECO1_DIR)/sim/$$run.log || true; \
	done; exit $$status

eco1-signoff-ci: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench

# SYNTHESIS OF THE PATCHED RTL
# The same ORFS synthesis and scan-flop replacement as the base, on the patched copy. Sign-off compares the ECO
# netlist with this one (files.synth of the 1.2 configuration).
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_SYNTH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/eco1_config.mk NUM_CORES=4 \
  DONT_USE_CELLS='$(ORFS_DONT_USE)' -j 1

$(ECO1_SYNTH)/synth.stamp: eco1-src
	@mkdir -p $(@D)
	@{ sha256sum $(ECO1_RTL) $(filter-out $(sort $(wildcard rtl/*.sv)),$(SYNTH_INPUTS)) flow/eco1_config.mk; \
	  yosys -V; echo '$(ORFS_DONT_USE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SYNTH)/1_synth.odb: $(ECO1_SYNTH)/synth.stamp
	$(ECO1_SYNTH_ORFS) clean_synth
	$(ECO1_SYNTH_ORFS) synth

$(ECO1_SYNTH)/1_scan.odb $(ECO1_SYNTH)/1_scan.v &: $(ECO1_SYNTH)/1_synth.odb flow/scan_replace.tcl
	$(ECO1_SYNTH_ORFS) run RUN_SCRIPT=flow/scan_replace.tcl RUN_LOG_NAME_STEM=1_scan

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/1_scan.v
