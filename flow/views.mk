ifndef ROUTE_LEFS
include flow/route.mk
endif

# SETTINGS
VIEWS_DIR = $(PNR_DIR)/views
VIEWS_SIGNOFF_SDC = /opt/signoff/sdc.tcl
VIEWS_MODEL = $(addprefix $(VIEWS_DIR)/model/,rdo_model.c rdo_model.h)
VIEWS = $(addprefix $(VIEWS_DIR)/rdo_estimator,.lef .v _pwr.v .spef _ss.lib _ff.lib .sdc .gds) \
  $(VIEWS_DIR)/README.md $(VIEWS_MODEL)

# STAGE INPUTS
# The stamps and the stage recipe are those of pnr.mk. The hand-off SDC is resolved from the func SDC at SS with the
# extracted SPEF, and each Liberty model is written in its own session with one corner loaded, from that SDC.
pnr_inputs_7_1_views = flow/views.tcl flow/views.mk $(PNR_DIR)/6_final.odb
pnr_inputs_7_2_sdc = flow/views.tcl flow/timing_corners.tcl flow/views.mk $(PNR_DIR)/6_final.odb \
  $(VIEWS_DIR)/rdo_estimator.spef constraints/rdo_estimator_func.sdc $(VIEWS_SIGNOFF_SDC)
pnr_inputs_7_3_model_ss = flow/views.tcl flow/timing_corners.tcl flow/views.mk $(PNR_DIR)/6_final.odb \
  $(VIEWS_DIR)/rdo_estimator.spef $(VIEWS_DIR)/rdo_estimator.sdc
pnr_inputs_7_4_model_ff = $(pnr_inputs_7_3_model_ss)

# STAGES
# Abstract LEF, netlists and SPEF; the SPEF is written last.
$(VIEWS_DIR)/rdo_estimator.spef: private PNR_ENV += PNR_VIEWS_STEP=physical
$(VIEWS_DIR)/rdo_estimator.spef: $(PNR_DIR)/stamps/7_1_views.hash
	$(call pnr_run,views,7_1_views)

$(VIEWS_DIR)/rdo_estimator.lef $(VIEWS_DIR)/rdo_estimator.v $(VIEWS_DIR)/rdo_estimator_pwr.v: \
  $(VIEWS_DIR)/rdo_estimator.spef

$(VIEWS_DIR)/rdo_estimator.sdc: private PNR_ENV += PNR_VIEWS_STEP=sdc PNR_VIEWS_SIGNOFF_SDC=$(VIEWS_SIGNOFF_SDC)
$(VIEWS_DIR)/rdo_estimator.sdc: $(PNR_DIR)/stamps/7_2_sdc.hash
	$(call pnr_run,views,7_2_sdc)

$(VIEWS_DIR)/rdo_estimator_ss.lib: private PNR_ENV += PNR_VIEWS_STEP=slow
$(VIEWS_DIR)/rdo_estimator_ss.lib: $(PNR_DIR)/stamps/7_3_model_ss.hash
	$(call pnr_run,views,7_3_model_ss)

$(VIEWS_DIR)/rdo_estimator_ff.lib: private PNR_ENV += PNR_VIEWS_STEP=fast
$(VIEWS_DIR)/rdo_estimator_ff.lib: $(PNR_DIR)/stamps/7_4_model_ff.hash
	$(call pnr_run,views,7_4_model_ff)

# The GDS streamed by the gds stage, with the SRAMs as empty cells (views/README.md).
$(VIEWS_DIR)/rdo_estimator.gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The integration notes and the C model's source, as the integrator gets them.
$(VIEWS_DIR)/README.md: views/README.md
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/model/%: model/%
	@mkdir -p $(@D)
	cp $< $@

# COMMITTED VIEWS
# The LEF and both Liberty models are kept under views/ too, and sign-off compares them with the rebuilt ones.
# This copies the built ones there, after a change of the layout or of the view stages.
VIEWS_COMMITTED = $(addprefix rdo_estimator,.lef _ss.lib _ff.lib)

.PHONY: views views-commit
views: $(VIEWS) model

views-commit: $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED))
	cp $^ views/

# READBACK CHECKS
# Each view is read back by a tool other than the one that wrote it where one exists, and each check is run once
# more on a bad copy by views-check-fault, which passes only when the check rejects it.
VIEWS_CHECK_DIR = $(PNR_DIR)/views_check
VIEWS_FAULT_DIR = $(PNR_DIR)/views_fault
VIEWS_PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STA ?= sta
YOSYS ?= yosys
VIEWS_CHECKS = views-check-gds views-check-lef views-check-lib views-check-sdc views-check-netlist views-check-model

# Bad inputs may be given for each view; the defaults are the built views.
VIEWS_GDS ?= $(VIEWS_DIR)/rdo_estimator.gds
VIEWS_LEF ?= $(VIEWS_DIR)/rdo_estimator.lef
VIEWS_LIB_SS ?= $(VIEWS_DIR)/rdo_estimator_ss.lib
VIEWS_LIB_FF ?= $(VIEWS_DIR)/rdo_estimator_ff.lib
VIEWS_HANDOFF_SDC ?= $(VIEWS_DIR)/rdo_estimator.sdc
VIEWS_SPEF ?= $(VIEWS_DIR)/rdo_estimator.spef
VIEWS_NETLIST ?= $(VIEWS_DIR)/rdo_estimator.v
VIEWS_NETLIST_PWR ?= $(VIEWS_DIR)/rdo_estimator_pwr.v
VIEWS_MODEL_DIR ?= $(VIEWS_DIR)/model
VIEWS_CHECK_OUT ?= $(VIEWS_CHECK_DIR)

.PHONY: views-check views-check-fault $(VIEWS_CHECKS)

# Every check runs even after a failure, and make fails if any did.
views-check: $(VIEWS)
	@mkdir -p $(VIEWS_CHECK_DIR); status=0; \
	for check in $(VIEWS_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(VIEWS_CHECK_DIR)/$$check.txt 2>&1; then echo "PASS  $$check"; \
	  else echo "FAIL  $$check (see $(VIEWS_CHECK_DIR)/$$check.txt)"; status=1; fi; \
	  grep -h '^FIGURE' $(VIEWS_CHECK_DIR)/$$check.txt || true; \
	done; exit $$status

# GDS: top cell, die outline, the eight SRAM references and the cells that stay empty, read with KLayout.
views-check-gds:
	$(KLAYOUT_PYTHON) scripts/check_views_gds.py $(VIEWS_GDS)

# LEF: read into an empty database next to the final one, pin by pin, supply pins and obstructions.
views-check-lef:
	@mkdir -p $(VIEWS_CHECK_OUT)
	$(PNR_ENV) VIEWS_LEF=$(VIEWS_LEF) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_DB=$(PNR_DIR)/6_final.odb \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/check_views_lef.tcl > $(VIEWS_CHECK_OUT)/lef.log 2>&1 \
	  || { cat $(VIEWS_CHECK_OUT)/lef.log; exit 1; }
	@grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(VIEWS_CHECK_OUT)/lef.log || true
	@! grep -q '^\[\(WARNING\|ERROR\)' $(VIEWS_CHECK_OUT)/lef.log || { echo "FAIL  messages while reading the LEF"; exit 1; }

# Liberty at SS and at FF: ports, arcs and related clocks against the netlist and the scan chains, the port
# budgets, then a wrapper of kit flops around one instance, timed in OpenSTA and elaborated in Yosys.
views-check-lib:
	@mkdir -p $(VIEWS_CHECK_OUT)
	@set -e; for corner in ss ff; do \
	  lib=$$( [ $$corner = ss ] && echo $(VIEWS_LIB_SS) || echo $(VIEWS_LIB_FF) ); \
	  $(VIEWS_PYTHON) scripts/check_views_lib.py --lib $$lib --corner $$corner --netlist $(VIEWS_NETLIST) \
	    --chains $(PNR_DIR)/reports/scan_chains.txt --out $(VIEWS_CHECK_OUT)/lib_$$corner; \
	  $(PNR_ENV) VIEWS_LIB=$$lib VIEWS_CORNER=$$corner VIEWS_WORK=$(VIEWS_CHECK_OUT)/lib_$$corner \
	    $(STA) -no_init -no_splash -exit scripts/check_views_lib.tcl 2>&1 | tee $(VIEWS_CHECK_OUT)/lib_$$corner/sta.log; \
	  grep -q '^PASS  wrapper' $(VIEWS_CHECK_OUT)/lib_$$corner/sta.log; \
	  $(YOSYS) -q -l $(VIEWS_CHECK_OUT)/lib_$$corner/yosys.log -s $(VIEWS_CHECK_OUT)/lib_$$corner/wrapper.ys; \
	  grep -q '^ *1 *rdo_estimator$$' $(VIEWS_CHECK_OUT)/lib_$$corner/yosys.log \
	    || { echo "FAIL  Yosys did not elaborate the wrapper with one rdo_estimator"; exit 1; }; \
	  echo "PASS  $$corner model read by Yosys, wrapper elaborated with hierarchy -check"; \
	done

# SDC: the func SDC as sign-off reads it (OpenROAD, final database, helper) gives the reference; the hand-off SDC
# is then read alone with the netlist and the SPEF in OpenSTA, which also checks the netlist's link and the SPEF's
# annotation.
views-check-sdc:
	@mkdir -p $(VIEWS_CHECK_OUT)
	$(PNR_ENV) VIEWS_CHECK_STEP=text VIEWS_HANDOFF_SDC=$(VIEWS_HANDOFF_SDC) \
	  $(STA) -no_init -no_splash -exit scripts/check_views_sdc.tcl
	$(PNR_ENV) VIEWS_CHECK_STEP=reference VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DB=$(PNR_DIR)/6_final.odb \
	  VIEWS_FIGURES=$(VIEWS_CHECK_OUT)/sdc_reference.txt \
	  $(OPENROAD) -exit -no_init -threads 3 scripts/check_views_sdc.tcl > $(VIEWS_CHECK_OUT)/sdc_reference.log 2>&1 \
	  || { tail -30 $(VIEWS_CHECK_OUT)/sdc_reference.log; exit 1; }
	@grep '^reference' $(VIEWS_CHECK_OUT)/sdc_reference.log
	$(PNR_ENV) VIEWS_CHECK_STEP=handoff VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_NETLIST=$(VIEWS_NETLIST) \
	  VIEWS_HANDOFF_SDC=$(VIEWS_HANDOFF_SDC) VIEWS_FIGURES=$(VIEWS_CHECK_OUT)/sdc_reference.txt \
	  $(STA) -no_init -no_splash -exit scripts/check_views_sdc.tcl 2>&1 | tee $(VIEWS_CHECK_OUT)/sdc_handoff.log
	@grep -q '^PASS  hand-off SDC' $(VIEWS_CHECK_OUT)/sdc_handoff.log

# Netlists: the one with supply pins against the one without, and both against the LEF's pins.
views-check-netlist:
	$(VIEWS_PYTHON) scripts/check_views_netlist.py --netlist $(VIEWS_NETLIST) --pwr $(VIEWS_NETLIST_PWR) \
	  --lef $(VIEWS_LEF)

# C model: the use shown in views/README.md, built from the view's copy of the source, must give the committed
# results of a case.
views-check-model:
	@mkdir -p $(VIEWS_CHECK_OUT)
	$(CC) -O2 -std=c99 -Wall -Wextra -Werror -I$(VIEWS_MODEL_DIR) -o $(VIEWS_CHECK_OUT)/views_model_use \
	  scripts/check_views_model.c $(VIEWS_MODEL_DIR)/rdo_model.c
	@for case in mixed errors; do \
	  $(VIEWS_CHECK_OUT)/views_model_use tests/cases/$$case.cfg.hex tests/cases/$$case.beats.hex \
	    > $(VIEWS_CHECK_OUT)/model_$$case.txt || exit 1; \
	  grep -v '^//' tests/cases/$$case.results.hex | tail -n +2 | diff -q - $(VIEWS_CHECK_OUT)/model_$$case.txt >/dev/null \
	    || { echo "FAIL  C model view: $$case results differ from tests/cases/$$case.results.hex"; exit 1; }; \
	  echo "PASS  C model view: $$case, $$(wc -l < $(VIEWS_CHECK_OUT)/model_$$case.txt) results equal to tests/cases"; \
	done
	@echo "FIGURE model $(VIEWS_MODEL_DIR): the use in views/README.md gives the results of tests/cases mixed and errors"

# Each check must reject its bad input, and must say why.
views-check-fault: $(VIEWS)
	@rm -rf $(VIEWS_FAULT_DIR); mkdir -p $(VIEWS_FAULT_DIR)
	$(VIEWS_PYTHON) scripts/make_views_faults.py --views $(VIEWS_DIR) --out $(VIEWS_FAULT_DIR)
	$(KLAYOUT_PYTHON) scripts/make_views_faults.py --views $(VIEWS_DIR) --out $(VIEWS_FAULT_DIR) --gds
	@status=0; \
	for fault in "views-check-gds VIEWS_GDS=$(VIEWS_FAULT_DIR)/rdo_estimator.gds|FAIL  SRAM references" \
	  "views-check-lef VIEWS_LEF=$(VIEWS_FAULT_DIR)/rdo_estimator.lef|FAIL  pin s_axis_coef_tvalid" \
	  "views-check-lib VIEWS_LIB_SS=$(VIEWS_FAULT_DIR)/rdo_estimator_ss.lib|FAIL  s_axil_awvalid" \
	  "views-check-sdc VIEWS_HANDOFF_SDC=$(VIEWS_FAULT_DIR)/rdo_estimator.sdc|FAIL  helper call left" \
	  "views-check-netlist VIEWS_NETLIST_PWR=$(VIEWS_FAULT_DIR)/rdo_estimator_pwr.v|FAIL  supply ports" \
	  "views-check-model VIEWS_MODEL_DIR=$(VIEWS_FAULT_DIR)/model|FAIL  C model view"; do \
	  target=$${fault%%|*}; says=$${fault#*|}; name=$${target%% *}; \
	  log=$(VIEWS_FAULT_DIR)/$$name.txt; \
	  if $(MAKE) --no-print-directory $$target VIEWS_CHECK_OUT=$(VIEWS_FAULT_DIR)/$$name > $$log 2>&1; then \
	    echo "FAIL  $$name passed its bad input"; status=1; \
	  elif grep -q "^$$says" $$log; then echo "PASS  $$name rejects its bad input: $$(grep -m1 "^$$says" $$log)"; \
	  else echo "FAIL  $$name failed without saying '$$says' (see $$log)"; status=1; fi; \
	done; exit $$status
