# Quanah-IRC build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/quanah_irc.toml
ECO_CONFIG = signoff/quanah_irc_eco1.toml

include tools/tools.mk
-include tools/eco1.mk
-include tools/eco1_sim.mk
-include tools/regs_unit.mk

.PHONY: help cases model-test elab-neighbors range-bench early floorplan-check route-check congestion-map utilization-final exception-report own-checks views signoff ci

help:
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make model-test     the reference model's own tests"
	@echo "make elab-neighbors elaboration of the RTL at NEIGHBORS 1 to 7"
	@echo "make bench          the top-level testbench, every run"
	@echo "make range-bench    the top-level testbench at NEIGHBORS 2, 3, 5 and 6, on copies"
	@echo "make synth          synthesis of the full design"
	@echo "make layout-route   floorplan, placement, clock tree and routing"
	@echo "make layout-eco     post-route ECO on the extracted wires"
	@echo "make layout-final   fill and GDS"
	@echo "make equiv          equivalence of the last netlist with the RTL"
	@echo "make early          early sign-off on the placed design"
	@echo "make exception-report  endpoints under each timing exception, both modes at ss"
	@echo "make own-checks     scan chains, netlist reset, clocks, lanes, utilization, routing"
	@echo "make views          hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC, and their read-back"
	@echo "make rx-lanes-table receive lane table of both corners for the run named in RX_RUN"
	@echo "make pin-table      pin table of the final layout for the run named in RX_RUN"
	@echo "make eco1-sources   release 1.1: the patched copy of rtl/ and tb/"
	@echo "make eco1-final     release 1.1: the ECO on release 1.0's final database, fill and GDS"
	@echo "make eco1-tests     release 1.1: staging register testbench and random starts with assertions"
	@echo "make eco1-own-checks  own checks of the release 1.1 layout"
	@echo "make eco1-equiv     equivalence of the ECO's netlist with the patched RTL"
	@echo "make eco1-views     hand-off views of release 1.1"
	@echo "make unit-regs      register unit testbench on release 1.1's patched copy"
	@echo "make unit-regs-release  the same on release 1.0's RTL (fails, a listed miss)"
	@echo "make narrow-final   release 2.0: the narrow derivative's layout to GDS"
	@echo "make narrow-early   early sign-off on the derivative's placed design"
	@echo "make narrow-floorplan-check  floorplan and scan check of the derivative"
	@echo "make narrow-route-check  route check of the derivative against signoff/pending"
	@echo "make narrow-equiv   equivalence of the derivative's routed netlist with the patched RTL"
	@echo "make narrow-own-checks  own checks of the derivative's layout"
	@echo "make narrow-views   hand-off views of the derivative, named after its level"
	@echo "make release-checksums  DEF and GDS of the rebuilt releases 1.0 and 1.1 against recorded checksums"
	@echo "make signoff        everything from a clean checkout, the sign-off command, own checks, views"
	@echo "make ci             what CI runs on every landing"

# reference model and cases
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_reset_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# the package's NEIGHBORS at every value, the supported ones elaborating and the others refused
elab-neighbors:
	scripts/elab_neighbors.sh

# early sign-off on the placed design
early: layout-place
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_RESULTS)/3_place.def -j 4 --out build/signoff/early

# floorplan and scan targets on the placed design
floorplan-check: layout-place
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_RESULTS)/3_place.def --config flow/config.mk

# routed layout against the flow's own reports and the open items
route-check: layout-final
	$(PYTHON) scripts/check_route.py --logs $(LAYOUT_LOGS) --route-log $(LAYOUT_LOGS)/5_2_route.log \
	  --congestion $(LAYOUT_REPORTS)/congestion_final.rpt --eco-log $(LAYOUT_LOGS)/5_4_eco.log

# Map of the overflow that the first and the last global route left, with the macros outlined
congestion-map: layout-route $(LAYOUT_RESULTS)/3_place.def
	@for report in congestion congestion_final; do \
	  $(PYTHON) scripts/congestion_map.py $(LAYOUT_REPORTS)/$$report.rpt --def $(LAYOUT_RESULTS)/3_place.def \
	    --macro-lef $(LAYOUT_MACRO_LEF) --png $(LAYOUT_REPORTS)/$$report.png || exit 1; \
	done

# Utilization of the final layout
utilization-final:
	$(PYTHON) scripts/utilization.py $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_LEFS)

# Endpoints under each timing exception, each mode at ss on the final netlist and its parasitics
EXCEPTION_DIR = build/exceptions
EXCEPTION_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(LAYOUT_VIEWS)/$(notdir $(LAYOUT_MACRO_LIB))
exception-report:
	@mkdir -p $(EXCEPTION_DIR); set -o pipefail; failed=0; \
	for mode in func shift; do \
	  EXCEPTION_MODE=$$mode EXCEPTION_SDC=constraints/$$mode.sdc EXCEPTION_ROOT=. EXCEPTION_TOP=quanah_irc \
	  EXCEPTION_LIBS="$(EXCEPTION_LIBS)" EXCEPTION_NETLIST=$(LAYOUT_RESULTS)/6_final.v \
	  EXCEPTION_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	  sta -no_init -no_splash -threads 4 -exit scripts/exception_report.tcl 2>&1 | tee $(EXCEPTION_DIR)/$$mode.txt || failed=1; \
	done; exit $$failed

# Checks that the sign-off command leaves to the project, on the final layout as it stands
# Each check runs even when an earlier one fails. The layout is marked as made, so that no check
# starts a layout run of its own.
OWN_CHECKS = scan-flush reset-x-netlist clock-report rx-lanes-final utilization-final route-check
own-checks:
	@passed=0; failed=0; missed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check -o $(LAYOUT_RESULTS)/6_final.gds; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	[ -z "$$missed" ] || echo "own-checks: failed:$$missed"; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Everything from a clean checkout
# SIGNOFF_FLAGS passes --record, to renew runs/signoff.csv, or --release, which allows nothing open.
SIGNOFF_FLAGS ?=
# An open sign-off run exits 0 but is not signed off, so only SIGNOFF PASS passes here. The own
# checks and views run whatever the verdict, so that one run shows every miss.
signoff:
	$(MAKE) synth
	$(MAKE) layout-final
	@mkdir -p $(OWN_DIR) $(ECO_DIR); rm -f $(OWN_DIR)/signoff.failed
	@echo "signoff: release 1.0, $(CONFIG)"
	@$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee $(OWN_DIR)/signoff.log; \
	tail -n 1 $(OWN_DIR)/signoff.log | grep -q '^SIGNOFF PASS' || echo "release 1.0 sign-off" >> $(OWN_DIR)/signoff.failed
	@$(MAKE) --no-print-directory own-checks || echo "release 1.0 own checks" >> $(OWN_DIR)/signoff.failed
	@echo "signoff: release 1.1, $(ECO_CONFIG)"
	@$(MAKE) --no-print-directory eco1-final || echo "release 1.1 layout" >> $(OWN_DIR)/signoff.failed
	@$(SIGNOFF) run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_DIR)/signoff.log; \
	tail -n 1 $(ECO_DIR)/signoff.log | grep -q '^SIGNOFF PASS' || echo "release 1.1 sign-off" >> $(OWN_DIR)/signoff.failed
	@$(MAKE) --no-print-directory eco1-own-checks || echo "release 1.1 own checks" >> $(OWN_DIR)/signoff.failed
	@$(MAKE) --no-print-directory eco1-tests || echo "release 1.1 tests" >> $(OWN_DIR)/signoff.failed
	@$(MAKE) --no-print-directory eco1-views || echo "release 1.1 views" >> $(OWN_DIR)/signoff.failed
	@$(MAKE) --no-print-directory release-checksums || echo "release checksums" >> $(OWN_DIR)/signoff.failed
	@echo "signoff: release 2.0, $(NARROW_CONFIG)"
	@mkdir -p $(NARROW_DIR)
	@$(MAKE) --no-print-directory narrow-final || echo "release 2.0 layout" >> $(OWN_DIR)/signoff.failed
	@$(SIGNOFF) run $(NARROW_CONFIG) -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee $(NARROW_DIR)/signoff.log; \
	tail -n 1 $(NARROW_DIR)/signoff.log | grep -q '^SIGNOFF PASS' || echo "release 2.0 sign-off" >> $(OWN_DIR)/signoff.failed
	@$(MAKE) --no-print-directory narrow-own-checks || echo "release 2.0 own checks" >> $(OWN_DIR)/signoff.failed
	@$(MAKE) --no-print-directory narrow-equiv || echo "release 2.0 equivalence" >> $(OWN_DIR)/signoff.failed
	@$(MAKE) --no-print-directory narrow-views || echo "release 2.0 views" >> $(OWN_DIR)/signoff.failed
	@if [ -s $(OWN_DIR)/signoff.failed ]; then echo "signoff: FAIL in $$(paste -s -d ',' $(OWN_DIR)/signoff.failed)"; exit 1; fi; \
	echo "signoff: PASS, release 1.0, release 1.1 and release 2.0"

# CI: the sign-off command's source checks, the model, and the full flow to GDS with its own checks
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	@echo "ci: sign-off checks $(CI_SIGNOFF_CHECKS)"
	$(SIGNOFF) run $(CONFIG) --only $(CI_SIGNOFF_CHECKS) -j 8 --out build/signoff/ci
	@echo "ci: reference model"
	$(MAKE) model-test
	@echo "ci: synthesis and layout of release 1.0 and the derivative, side by side after both floorplans"
	$(MAKE) synth
	$(MAKE) eco1-synth
	$(MAKE) layout-floorplan
	$(MAKE) narrow-floorplan
	$(MAKE) -j 2 layout-final narrow-final
	@echo "ci: early sign-off on the placed design"
	$(MAKE) early
	@echo "ci: floorplan and scan targets"
	$(MAKE) floorplan-check
	@echo "ci: routed layout"
	$(MAKE) route-check
	@echo "ci: equivalence of the routed netlist with the RTL"
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_RESULTS)/6_final.v
	@echo "ci: release 1.1, sign-off checks $(CI_SIGNOFF_CHECKS) on the patched copy"
	$(MAKE) eco1-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j 8 --out build/signoff/ci_eco1
	@echo "ci: release 1.1, the ECO on the routed database"
	$(MAKE) eco1-final
	$(MAKE) eco1-route-check
	@echo "ci: release 1.1, equivalence of the ECO's netlist with the patched RTL"
	$(MAKE) eco1-equiv
	@echo "ci: release 2.0, early sign-off, floorplan and scan targets, routed layout, equivalence"
	$(MAKE) narrow-early
	$(MAKE) narrow-floorplan-check
	$(MAKE) narrow-route-check
	$(MAKE) narrow-equiv
	@echo "ci: passed"

# Release 1.1: a functional ECO on release 1.0's routed database
# Release 1.0's RTL and testbench stay as they are. Each change is a patch in eco/, applied in name
# order to a copy of rtl/ and tb/ under build/eco1/src, which is made again only when the content
# of the sources or the patches changes.
ECO_DIR     = build/eco1
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL     = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SYNTH_SOURCES))
ECO_STAMP   = $(ECO_DIR)/src.sum
ECO_APPLIED = $(ECO_SRC)/applied.txt

.PHONY: eco1-sources eco1-force
eco1-sources: $(ECO_APPLIED)
eco1-force:

$(ECO_STAMP): eco1-force
	@mkdir -p $(@D); sha256sum rtl/*.sv tb/* $(ECO_PATCHES) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: sources or patches changed"; fi

$(ECO_APPLIED): $(ECO_STAMP)
	@rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC); cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --forward --batch --no-backup-if-mismatch -r - < $$patch \
	    > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "eco1: FAIL, $$patch does not apply"; exit 1; }; \
	  echo "$$patch" >> $@.new; \
	done; mv $@.new $@

# Checks of the ECO's layout, as for release 1.0. The route check reads the ECO's own router
# figures, and release 1.0's stage metrics and last global route for what the ECO did not redo.
ECO_OWN_DIR = $(ECO_DIR)/own
ECO_BASE_LOGS = $(LAYOUT_WORK)/logs/sky130hd/quanah_irc/base
ECO_BASE_REPORTS = $(LAYOUT_WORK)/reports/sky130hd/quanah_irc/base
ECO_OWN_CHECKS = scan-flush reset-x-netlist clock-report rx-lanes-final utilization-final eco1-route-check
.PHONY: eco1-route-check eco1-own-checks eco1-tests eco1-views
eco1-route-check:
	$(PYTHON) scripts/check_route.py --logs $(ECO_LOGS) --logs $(ECO_BASE_LOGS) --route-log $(ECO_LOGS)/5_5_eco1.log \
	  --congestion $(ECO_BASE_REPORTS)/congestion_final.rpt --eco-log $(ECO_LOGS)/5_5_eco1.log --eco-prefix eco1

eco1-own-checks: eco1-sources
	@$(MAKE) --no-print-directory own-checks LAYOUT_VARIANT=$(ECO_VARIANT) OWN_DIR=$(ECO_OWN_DIR) \
	  SCAN_TOP=$(ECO_SRC)/tb/scan_flush_tb.sv RESET_X_TOP=$(ECO_SRC)/tb/reset_x_tb.sv OWN_CHECKS="$(ECO_OWN_CHECKS)"

# The patched testbench's own runs: the staging register values after a core reset, and the
# random-start runs with the RTL's assertions on
ECO_TESTS = eco1-staging eco1-bench-random
eco1-tests:
	@passed=0; failed=0; for test in $(ECO_TESTS); do \
	  if $(MAKE) --no-print-directory $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "eco1 tests: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Hand-off views of the ECO's layout
eco1-views: eco1-sources
	@$(MAKE) --no-print-directory views LAYOUT_VARIANT=$(ECO_VARIANT) OWN_DIR=$(ECO_OWN_DIR) VIEWS_DIR=$(ECO_DIR)/views

# Release 2.0: the narrow derivative, release 1.1's design laid out anew
# It takes release 1.1's patched copy and synthesized netlist as they are, and runs the layout
# rules with its own flow settings (flow/narrow), variant and result folders.
NARROW_CONFIG  = signoff/quanah_irc_narrow.toml
NARROW_VARIANT = narrow
NARROW_DIR     = build/narrow
NARROW_OWN_DIR = $(NARROW_DIR)/own
NARROW_RESULTS = $(LAYOUT_WORK)/results/sky130hd/quanah_irc/$(NARROW_VARIANT)
NARROW_LOGS    = $(LAYOUT_WORK)/logs/sky130hd/quanah_irc/$(NARROW_VARIANT)
NARROW_REPORTS = $(LAYOUT_WORK)/reports/sky130hd/quanah_irc/$(NARROW_VARIANT)
NARROW_VARS    = LAYOUT_VARIANT=$(NARROW_VARIANT) LAYOUT_FLOW=$(CURDIR)/flow/narrow \
  LAYOUT_NETLIST=$(CURDIR)/$(ECO_NETLIST)
NARROW_MAKE    = $(MAKE) --no-print-directory $(NARROW_VARS)

.PHONY: narrow-floorplan narrow-place narrow-cts narrow-route narrow-eco narrow-final narrow-picture
narrow-floorplan narrow-place narrow-cts narrow-route narrow-eco narrow-final narrow-picture: eco1-synth
	@$(NARROW_MAKE) $(patsubst narrow-%,layout-%,$@)

.PHONY: narrow-early narrow-floorplan-check narrow-route-check narrow-congestion-map narrow-equiv
.PHONY: narrow-own-checks narrow-views narrow-rx-table narrow-pin-table
narrow-early: narrow-place
	$(SIGNOFF) run $(NARROW_CONFIG) --early $(NARROW_RESULTS)/3_place.def -j 4 --out build/signoff/narrow_early

# Floorplan and scan targets on the placed derivative
narrow-floorplan-check: narrow-place
	$(PYTHON) scripts/check_floorplan_narrow.py --def $(NARROW_RESULTS)/3_place.def --config flow/narrow/config.mk

# The rows of signoff/pending that name layout base are release 1.0's and 1.1's, so the derivative's
# route check reads the others only. The router writes no congestion report when no overflow is
# left, and the log then has to show it.
narrow-route-check:
	@mkdir -p $(NARROW_DIR); grep -v -e '(layout base' signoff/pending > $(NARROW_DIR)/route_pending || true
	$(PYTHON) scripts/grt_final.py --log $(NARROW_LOGS)/5_1_grt.log --report $(NARROW_REPORTS)/congestion_final.rpt \
	  --out $(NARROW_DIR)/congestion_final.rpt
	$(PYTHON) scripts/check_route.py --logs $(NARROW_LOGS) --route-log $(NARROW_LOGS)/5_2_route.log \
	  --congestion $(NARROW_DIR)/congestion_final.rpt --eco-log $(NARROW_LOGS)/5_4_eco.log \
	  --pending $(NARROW_DIR)/route_pending

narrow-congestion-map:
	@$(NARROW_MAKE) congestion-map

narrow-equiv: narrow-final
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(NARROW_RESULTS)/6_final.v EQUIV_DIR=$(NARROW_DIR)/equiv \
	  EQUIV_SOURCES="$(ECO_RTL)" EQUIV_STAGES=$(ECO_SYN_DIR)/stages

# Own checks of the derivative's final layout, with the patched testbench
NARROW_OWN_CHECKS = scan-flush reset-x-netlist clock-report rx-lanes-final utilization-final \
  narrow-route-check narrow-floorplan-check
narrow-own-checks: eco1-sources
	@$(NARROW_MAKE) own-checks OWN_DIR=$(NARROW_OWN_DIR) \
	  SCAN_TOP=$(ECO_SRC)/tb/scan_flush_tb.sv RESET_X_TOP=$(ECO_SRC)/tb/reset_x_tb.sv OWN_CHECKS="$(NARROW_OWN_CHECKS)"

# Hand-off views, named after the level. The views rules name their files after the module, so
# they are written and read back under that name, then copied.
NARROW_VIEWS = $(NARROW_DIR)/views
narrow-views: eco1-sources
	@$(NARROW_MAKE) views OWN_DIR=$(NARROW_OWN_DIR) VIEWS_DIR=$(NARROW_DIR)/views_module
	@rm -rf $(NARROW_VIEWS); mkdir -p $(NARROW_VIEWS); \
	for view in $(NARROW_DIR)/views_module/quanah_irc*; do \
	  name=$$(basename $$view); cp $$view $(NARROW_VIEWS)/quanah_irc_narrow$${name#quanah_irc}; \
	done; ls $(NARROW_VIEWS); echo "narrow views: $$(ls $(NARROW_VIEWS) | wc -l) files in $(NARROW_VIEWS)"

narrow-rx-table:
	@$(NARROW_MAKE) rx-lanes-table OWN_DIR=$(NARROW_OWN_DIR) RX_RUN="$(RX_RUN)" RX_TABLE=$(RX_TABLE)

narrow-pin-table:
	@$(NARROW_MAKE) pin-table OWN_DIR=$(NARROW_OWN_DIR) RX_RUN="$(RX_RUN)" PIN_TABLE=$(PIN_TABLE)

# Checksums of the rebuilt releases 1.0 and 1.1 against the recorded ones
.PHONY: release-checksums
release-checksums:
	$(PYTHON) scripts/layout_checksum.py --record runs/release_checksums.txt
