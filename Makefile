# Matlockite-RDO build: model, simulation, flow stages and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD := build
SIGNOFF_CONFIG := signoff/rdo_estimator.toml
THREADS ?= 4

RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := sim/fakeram_256x64.sv sim/icg_cells.v
BENCH_RUNS := $(shell python3 -c "import json;print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: all model cases cases-check model-check sim xcheck lint test signoff signoff-ci early check-global check-fault \
  placed-checks clean scan-sim-final vt-share check-final check-spares clock-final digests digests-check reroute-probe decap-droop

all: model sim

# MODEL
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

model-check: model
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model check

cases: model
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model cases

# The committed cases must equal what the generator writes now.
cases-check: model-check
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(BUILD)/model/rdo_gen $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

# SIMULATION
$(BUILD)/sim/Vrdo_estimator_tb: $(RTL) $(SIM_MODELS) tb/rdo_estimator_tb.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module rdo_estimator_tb \
	  --Mdir $(BUILD)/sim tb/rdo_estimator_tb.sv $(RTL) $(SIM_MODELS) -o Vrdo_estimator_tb >$(BUILD)/sim/build.log

sim: $(BUILD)/sim/Vrdo_estimator_tb
	@status=0; for run in $(BENCH_RUNS); do \
	  $(BUILD)/sim/Vrdo_estimator_tb +test=$$run +period_ns=0.941 >$(BUILD)/sim/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- Verilator' $(BUILD)/sim/$$run.log | grep -E '^BENCH (PASS|FAIL)' | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BUILD)/sim/$$run.log; then echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	  grep -h '^FIGURE' $(BUILD)/sim/$$run.log || true; \
	done; exit $$status

xcheck:
	tb/xcheck.sh

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module rdo_estimator $(RTL) $(SIM_MODELS)

# FLOW
include flow/synth.mk
include flow/pnr.mk
include flow/cts.mk
include flow/route.mk
include flow/views.mk
include flow/eco1.mk

# ORFS synthesis runs serially even under make -j, because its rule names 1_2_yosys.v and 1_2_yosys.sdc as
# separate targets, and Yosys then ran twice at once on the same outputs.
SYNTH_ORFS += -j 1

# SIGN-OFF
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

early: $(BUILD)/flow/3_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_1_global_place.odb

# Floorplan and scan targets on the globally placed database, then once on a copy with a turned SRAM,
# which must fail. Neither builds the database, so that a sign-off fault's copy never starts a stage, and a
# missing database fails the check.
PLACED_DB := $(BUILD)/flow/3_1_global_place.odb

check-global:
	CHECK_DB=$(PLACED_DB) openroad -exit -no_init scripts/check_floorplan.tcl

check-fault:
	CHECK_SOURCE_DB=$(PLACED_DB) CHECK_BAD_DB=$(BUILD)/flow/check_fault.odb openroad -exit -no_init scripts/rotate_macro.tcl \
	  > $(BUILD)/flow/logs/check_fault.log 2>&1
	if CHECK_DB=$(BUILD)/flow/check_fault.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  >> $(BUILD)/flow/logs/check_fault.log 2>&1; then echo "the floorplan check passed a turned SRAM"; exit 1; fi
	grep -q '^FAIL  SRAM orientations' $(BUILD)/flow/logs/check_fault.log
	@echo "floorplan check rejects a turned SRAM"

# The full run rebuilds the layout and the hand-off views of 1.1 and of the ECO of 1.2, runs the sign-off command
# on both configurations side by side and then the project's own checks of each. Every check runs even after a
# failure, and make fails if any did.
FINAL_DIR := $(PNR_DIR)/reports/final
ECO1_FINAL_DIR := $(ECO1_FLOW)/reports/final
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 7

signoff: gds views eco1-views eco1-synth
	@mkdir -p $(FINAL_DIR) $(ECO1_FINAL_DIR); status=0; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(ECO1_FINAL_DIR)/signoff.txt 2>&1 & eco_run=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(FINAL_DIR)/signoff.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	wait $$eco_run || status=1; \
	cat $(ECO1_FINAL_DIR)/signoff.txt; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(FINAL_DIR)/$$check.txt 2>&1; then echo "PASS  $$check"; \
	  else echo "FAIL  $$check (see $(FINAL_DIR)/$$check.txt)"; status=1; fi; \
	done; \
	for check in $(ECO1_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(ECO1_FINAL_DIR)/$$check.txt 2>&1; then echo "PASS  $$check"; \
	  else echo "FAIL  $$check (see $(ECO1_FINAL_DIR)/$$check.txt)"; status=1; fi; \
	done; exit $$status

# OWN CHECKS
# These read the final files without building them, since 'make signoff' has built them first. Their bad inputs
# are [[fault]] entries of the sign-off configuration, which the faults check plants in a copy.
OWN_CHECKS := scan-sim-final xcheck vt-share check-final check-spares clock-final check_overflow views-check \
  views-check-fault

scan-sim-final:
	SCAN_SIM_DIR=$(BUILD)/scan_sim_final scripts/scan_shift_sim.sh $(PNR_DIR)/6_final.v $(PNR_DIR)/reports/scan_chains.txt

vt-share:
	tclsh scripts/vt_share.tcl $(PNR_DIR)/6_final.v

check-final:
	CHECK_DB=$(PNR_DIR)/6_final.odb $(OPENROAD) -exit -no_init scripts/check_final.tcl

check-spares:
	CHECK_DB=$(PNR_DIR)/6_final.odb $(OPENROAD) -exit -no_init scripts/check_spares.tcl

clock-final: views
	@mkdir -p $(FINAL_DIR)
	$(PNR_ENV) CLOCK_DB=$(PNR_DIR)/6_final.odb CLOCK_SPEF=$(PNR_DIR)/views/rdo_estimator.spef \
	  CLOCK_REPORT=$(FINAL_DIR)/clock_tree_final.txt \
	  $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) scripts/clock_report.tcl
	cat $(FINAL_DIR)/clock_tree_final.txt

# STAGE DIGESTS
# A content digest of every stage's database (DEF sections and global-route guides), to compare a rebuild with
# the released base stage by stage. The committed file is written by 'make digests' on the release build.
DIGEST_STAGES := 1_scan 2_1_floorplan 2_2_macros_pins 2_3_tapcells 2_4_pdn 3_1_global_place 3_2_detail_place \
  3_3_scan_stitch 4_1_cts 4_2_cts_repair 5_1_global_route 5_2_detail_route 5_3_eco 6_final
RELEASE_DIGESTS := runs/release_digests.txt

digests:
	@mkdir -p $(PNR_DIR)/reports; set -o pipefail; \
	{ echo "# generated by make digests (scripts/db_digest.sh); do not edit"; \
	  for stage in $(DIGEST_STAGES); do \
	    scripts/db_digest.sh $(PNR_DIR)/$$stage.odb $(BUILD)/digest_work/$$stage | sed "s/^/$$stage /" || exit 1; \
	  done; } > $(PNR_DIR)/reports/digests.txt
	@cat $(PNR_DIR)/reports/digests.txt

digests-check:
	@test -s $(PNR_DIR)/reports/digests.txt || { echo "DIGESTS FAIL no digests of this build"; exit 1; }
	@if diff <(grep -v '^#' $(RELEASE_DIGESTS)) <(grep -v '^#' $(PNR_DIR)/reports/digests.txt); then \
	  echo "DIGESTS PASS every stage equals the released base"; else echo "DIGESTS FAIL"; exit 1; fi

# CI
# The two checks on the placed database name no prerequisite, so they are started here once placement is done.
test: model-check cases-check signoff-ci eco1-cases-check eco1-signoff-ci eco1-xcheck xcheck early placed-checks

placed-checks: place_global
	$(MAKE) --no-print-directory check-global check-fault

clean:
	rm -rf $(BUILD)/*

# REROUTE PROBE
# The ECO's full reroute on the final database with no repair, at the routing thread count. Not part of sign-off.
reroute-probe:
	$(PNR_ENV) PROBE_DB=$(PNR_DIR)/6_final.odb $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) \
	  scripts/reroute_probe.tcl > $(PNR_DIR)/logs/reroute_probe.log 2>&1 || { tail -20 $(PNR_DIR)/logs/reroute_probe.log; exit 1; }
	cat $(PNR_DIR)/reroute_probe/reroute_probe.rpt

# DECAP DROOP
# The supply droop in one cycle that the decaps hold, by region, from sign-off's power run. An estimate only.
decap-droop:
	python3 scripts/decap_droop.py $(PNR_DIR)/6_final.def $(BUILD)/signoff/rdo_estimator/power/instances.tsv \
	  $(PNR_DIR)/reports/decap_droop.txt
