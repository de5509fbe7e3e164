# SOURCES OF RELEASE 1.2
# The frozen RTL, testbench, C model and cases are copied and the patches under eco/ applied to the copy. The copy
# is made again on every call, which takes well under a second, so it never lags a patch or a frozen file.
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_CONFIG := signoff/rdo_estimator_eco1.toml

.PHONY: eco1-src eco1-model-check eco1-cases-check eco1-sim eco1-signoff-ci

# Each call patches a folder of its own, so that two makes at once do not meet.
eco1-src:
	@mkdir -p $(ECO1_DIR); copy=$$(mktemp -d $(ECO1_DIR)/src.XXXXXX); mkdir -p $$copy/tests; \
	cp -r rtl tb model $$copy/ && cp -r tests/cases $$copy/tests/ || exit 1; \
	for patch_file in $(ECO1_PATCHES); do \
	  patch -p1 -s -N -d $$copy < $$patch_file || { echo "patch $$patch_file does not apply"; exit 1; }; \
	done; \
	if find $$copy -name '*.orig' -o -name '*.rej' | grep -q .; then echo "patch left .orig or .rej files"; exit 1; fi; \
	if [ -d $(ECO1_SRC) ] && diff -r -q $$copy $(ECO1_SRC) >/dev/null; then rm -rf $$copy; \
	else rm -rf $(ECO1_SRC).old; [ ! -d $(ECO1_SRC) ] || mv $(ECO1_SRC) $(ECO1_SRC).old; mv $$copy $(ECO1_SRC); rm -rf $(ECO1_SRC).old; fi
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

# CI runs the patched bench, its mutants and coverage beside the base's.
ECO1_CI_CHECKS ?= lock,design,bench,mutants,coverage

eco1-signoff-ci: eco1-src
	signoff run $(ECO1_CONFIG) --only $(ECO1_CI_CHECKS)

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

# ECO STAGE
# The metal-only change on the released 1.1 final database. It starts only when every stage of the base equals
# the released one (runs/release_digests.txt). ECO1_ROUTE chooses the route: changed (only the changed nets) or
# full (every signal net), and the stamp hashes it and the thread count.
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_ROUTE ?= changed
ECO1_ENV = PNR_RESULTS_DIR=$(PNR_DIR) ECO1_RESULTS_DIR=$(ECO1_FLOW) ECO1_ROUTE=$(ECO1_ROUTE)
ECO1_INPUTS = flow/eco1.tcl flow/pnr_settings.tcl $(PNR_DIR)/6_final.odb

$(ECO1_FLOW)/stamps/eco1.hash: pnr_force $(ECO1_INPUTS)
	@mkdir -p $(@D)
	@{ sha256sum $(ECO1_INPUTS); echo "threads $(ROUTE_THREADS) route $(ECO1_ROUTE)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The base's rules make the GDS and views with the ECO's folder as their flow folder, and this rule is then left
# out, since they never make the ECO's database.
ifneq ($(PNR_DIR),$(ECO1_FLOW))
$(ECO1_FLOW)/6_final.odb: $(ECO1_FLOW)/stamps/eco1.hash
	$(MAKE) --no-print-directory digests digests-check
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports
	cp $(PNR_DIR)/reports/scan_chains.txt $(PNR_DIR)/reports/5_1_overflow.txt $(ECO1_FLOW)/reports/
	@echo "pnr: eco1"
	@rm -f $(ECO1_FLOW)/reports/access_pins.txt; start=$$(date +%s); \
	for round in 1 2 3 4; do \
	  $(ECO1_ENV) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/eco1.tcl > $(ECO1_FLOW)/logs/eco1.log 2>&1; \
	  status=$$?; cp $(ECO1_FLOW)/logs/eco1.log $(ECO1_FLOW)/logs/eco1_round$$round.log; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(ECO1_FLOW)/logs/eco1.log | head -1); \
	  [ $$status -eq 3 ] && [ -n "$$pin" ] || break; \
	  echo "eco1 round $$round: $$pin has no access point, routed again with its net"; \
	  echo "$$pin" >> $(ECO1_FLOW)/reports/access_pins.txt; \
	done; \
	[ $$status -eq 0 ] || { tail -30 $(ECO1_FLOW)/logs/eco1.log; exit 1; }; \
	echo "eco1 $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_FLOW)/logs/eco1.log
endif

# The GDS, the picture and the hand-off views of 1.2 come from the ECO's database by the base's own rules, with
# the ECO's folder as the flow folder. Its final database is made here and never by those rules.
ECO1_MAKE = $(MAKE) --no-print-directory -o $(ECO1_FLOW)/6_final.odb PNR_DIR=$(ECO1_FLOW)

# The patched C model, by explicit rules, which take precedence over the base's pattern rule.
$(ECO1_FLOW)/views/model/rdo_model.c: $(ECO1_SRC)/model/rdo_model.c
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_FLOW)/views/model/rdo_model.h: $(ECO1_SRC)/model/rdo_model.h
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco1 eco1-gds eco1-views eco1-paths-before eco1-paths-after
eco1: eco1-src $(ECO1_FLOW)/6_final.odb

eco1-gds: eco1
	$(ECO1_MAKE) gds

eco1-views: eco1-gds
	$(ECO1_MAKE) views

# Slack of the changed paths, before on the 1.1 final database and after on the ECO's.
eco1-paths-before:
	$(PNR_ENV) PATHS_DB=$(PNR_DIR)/6_final.odb PATHS_REPORT=$(ECO1_FLOW)/reports/eco1_paths_before.txt \
	  $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) scripts/eco1_paths.tcl > $(ECO1_FLOW)/logs/eco1_paths_before.log 2>&1 \
	  || { tail -20 $(ECO1_FLOW)/logs/eco1_paths_before.log; exit 1; }
	cat $(ECO1_FLOW)/reports/eco1_paths_before.txt | head -12

eco1-paths-after:
	$(PNR_ENV) PATHS_DB=$(ECO1_FLOW)/6_final.odb PATHS_REPORT=$(ECO1_FLOW)/reports/eco1_paths_after.txt \
	  $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) scripts/eco1_paths.tcl > $(ECO1_FLOW)/logs/eco1_paths_after.log 2>&1 \
	  || { tail -20 $(ECO1_FLOW)/logs/eco1_paths_after.log; exit 1; }
	cat $(ECO1_FLOW)/reports/eco1_paths_after.txt | head -12

# OWN CHECKS OF 1.2
# The base's checks on the ECO's files: the final netlist and database, the views and their readback. The spare
# check takes the list of spares that the ECO uses, and the four-state check runs on the patched RTL.
ECO1_SPARES_USED = $(ECO1_FLOW)/reports/spares_used.txt
ECO1_OWN_CHECKS := eco1-scan-sim-final eco1-xcheck eco1-vt-share eco1-check-final eco1-check-spares eco1-clock-final \
  eco1-check-overflow eco1-views-check eco1-views-check-model eco1-views-check-fault

.PHONY: $(ECO1_OWN_CHECKS) eco1-signoff
eco1-scan-sim-final:
	SCAN_SIM_DIR=$(ECO1_DIR)/scan_sim_final scripts/scan_shift_sim.sh $(ECO1_FLOW)/6_final.v $(ECO1_FLOW)/reports/scan_chains.txt

# The four-state check works in one folder, so it follows the base's under make -j.
eco1-xcheck: eco1-src xcheck
	RTL_DIR=$(ECO1_SRC)/rtl tb/xcheck.sh

eco1-vt-share:
	tclsh scripts/vt_share.tcl $(ECO1_FLOW)/6_final.v

eco1-check-final:
	CHECK_DB=$(ECO1_FLOW)/6_final.odb $(OPENROAD) -exit -no_init scripts/check_final.tcl

eco1-check-spares:
	CHECK_DB=$(ECO1_FLOW)/6_final.odb SPARES_USED=$(ECO1_SPARES_USED) $(OPENROAD) -exit -no_init scripts/check_spares.tcl

eco1-clock-final:
	$(ECO1_MAKE) FINAL_DIR=$(ECO1_FLOW)/reports/final clock-final

eco1-check-overflow:
	tclsh scripts/check_overflow.tcl $(ECO1_FLOW)/reports/5_1_overflow.txt

eco1-views-check:
	$(ECO1_MAKE) VIEWS_CHECKS="views-check-gds views-check-lef views-check-lib views-check-sdc views-check-netlist" views-check

eco1-views-check-fault:
	$(ECO1_MAKE) views-check-fault

# The C model of 1.2 as the integrator gets it must give the results of the patched cases. The base's model check
# compares with the 1.1 cases, whose errored candidates rank.
ECO1_VIEWS_MODEL_DIR ?= $(ECO1_FLOW)/views/model
ECO1_MODEL_CHECK = $(ECO1_FLOW)/views_check_model

eco1-views-check-model:
	@mkdir -p $(ECO1_MODEL_CHECK)
	@$(CC) -O2 -std=c99 -Wall -Wextra -Werror -I$(ECO1_VIEWS_MODEL_DIR) -o $(ECO1_MODEL_CHECK)/views_model_use \
	  scripts/check_views_model.c $(ECO1_VIEWS_MODEL_DIR)/rdo_model.c \
	  || { echo "FAIL  C model view: the use in views/README.md does not compile"; exit 1; }
	@for case in mixed errors; do \
	  cases=$(ECO1_SRC)/tests/cases/$$case; \
	  $(ECO1_MODEL_CHECK)/views_model_use $$cases.cfg.hex $$cases.beats.hex > $(ECO1_MODEL_CHECK)/model_$$case.txt || exit 1; \
	  grep -v '^//' $$cases.results.hex | tail -n +2 | diff -q - $(ECO1_MODEL_CHECK)/model_$$case.txt >/dev/null \
	    || { echo "FAIL  C model view: $$case results differ from the 1.2 cases"; exit 1; }; \
	  echo "PASS  C model view: $$case, $$(wc -l < $(ECO1_MODEL_CHECK)/model_$$case.txt) results equal to the 1.2 cases"; \
	done

# DIGEST OF THE ECO
# The content digest of the ECO's database, committed with release 1.2 (runs/release_1_2_digests.txt), to show
# that the stage repeats at its thread count.
ECO1_DIGESTS := runs/release_1_2_digests.txt

.PHONY: eco1-digests eco1-digests-check
eco1-digests:
	@mkdir -p $(ECO1_FLOW)/reports; set -o pipefail; \
	{ echo "# generated by make eco1-digests (scripts/db_digest.sh); do not edit"; \
	  scripts/db_digest.sh $(ECO1_FLOW)/6_final.odb $(ECO1_DIR)/digest_work | sed "s/^/eco1 /"; } \
	  > $(ECO1_FLOW)/reports/digests.txt
	@cat $(ECO1_FLOW)/reports/digests.txt

eco1-digests-check:
	@test -s $(ECO1_FLOW)/reports/digests.txt || { echo "DIGESTS FAIL no digest of this ECO"; exit 1; }
	@if diff <(grep -v '^#' $(ECO1_DIGESTS)) <(grep -v '^#' $(ECO1_FLOW)/reports/digests.txt); then \
	  echo "DIGESTS PASS the ECO equals the released one"; else echo "DIGESTS FAIL"; exit 1; fi
