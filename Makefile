# Quanah-IRC build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/quanah_irc.toml
ECO_CONFIG = signoff/quanah_irc_eco1.toml
ECO2_CONFIG = signoff/quanah_irc_eco2.toml

include tools/tools.mk
-include tools/eco1.mk
-include tools/eco1_sim.mk
-include tools/regs_unit.mk
-include tools/eco2.mk

.PHONY: help cases model-test residue-scenes script-test elab-neighbors range-bench early floorplan-check route-check congestion-map utilization-final exception-report own-checks views signoff ci

help:
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make model-test     the reference model's own tests"
	@echo "make residue-scenes pulse residue in the reference model with isolated and nearby pulses"
	@echo "make script-test    tests of the project's own check scripts"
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
	@echo "make patched-sources  releases 1.2 and 2.1: the copy of rtl/ and tb/ with eco/ and patches/ applied"
	@echo "make patched-synth  releases 1.2 and 2.1: synthesis of that copy"
	@echo "make patched-bench  releases 1.2 and 2.1: the patched testbench on the patched RTL, every run"
	@echo "make patched-tests  releases 1.2 and 2.1: staging register testbench and random starts with assertions"
	@echo "make unit-regs-patched  releases 1.2 and 2.1: register unit testbench on their copy"
	@echo "make eco2-final     release 1.2: the ECO on release 1.1's final database, fill and GDS"
	@echo "make eco2-own-checks  own checks of the release 1.2 layout"
	@echo "make eco2-equiv     equivalence of release 1.2's netlist with the patched RTL"
	@echo "make eco2-views     hand-off views of release 1.2"
	@echo "make narrow-final   release 2.0: layout narrow to GDS"
	@echo "make narrow-early   early sign-off on layout narrow's placed design"
	@echo "make narrow-floorplan-check  floorplan and scan check of layout narrow"
	@echo "make narrow-eco2-final  release 2.1: the ECO on release 2.0's final database, fill and GDS"
	@echo "make narrow-eco2-route-check  route check of release 2.1 against signoff/pending"
	@echo "make narrow-eco2-equiv  equivalence of release 2.1's netlist with the patched RTL"
	@echo "make narrow-eco2-own-checks  own checks of the release 2.1 layout"
	@echo "make narrow-eco2-views  hand-off views of release 2.1, named after its level"
	@echo "make release-checksums  DEF and GDS of the rebuilt releases 1.0, 1.1 and 2.0 against recorded checksums"
	@echo "make signoff        everything from a clean checkout, the sign-off command, own checks, views"
	@echo "make ci             what CI runs on every landing"

# reference model and cases
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_reset_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# Residue of every pulse in scenes of isolated and nearby pulses, in the reference model only. It
# measures and does not judge, so it exits non-zero only when it cannot run.
residue-scenes:
	$(PYTHON) model/residue_scenes.py

script-test:
	$(PYTHON) -m pytest -q tests/scripts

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

# Everything from a clean checkout: releases 1.2 and 2.1, which are handed off. They start from the
# layouts of releases 1.1 and 2.0, which are built again and must match their recorded checksums,
# as must release 1.0's. Releases 1.0, 1.1 and 2.0 are signed off by make signoff at commit 9eb317c.
# SIGNOFF_FLAGS passes --record, to renew runs/signoff.csv, or --release, which allows nothing open.
SIGNOFF_FLAGS ?=
# An open sign-off run exits 0 but is not signed off, so only SIGNOFF PASS passes here. The own
# checks and views run whatever the verdict, so that one run shows every miss.
SIGNOFF_FAILED = $(OWN_DIR)/signoff.failed
signoff:
	$(MAKE) synth
	$(MAKE) layout-final
	$(MAKE) eco1-final
	$(MAKE) narrow-final
	$(MAKE) patched-synth
	@mkdir -p $(OWN_DIR) $(ECO2_DIR) $(NARROW2_DIR); rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory release-checksums || echo "release 1.0, 1.1 and 2.0 checksums" >> $(SIGNOFF_FAILED)
	@echo "signoff: release 1.2, $(ECO2_CONFIG)"
	@$(MAKE) --no-print-directory eco2-final || echo "release 1.2 layout" >> $(SIGNOFF_FAILED)
	@$(SIGNOFF) run $(ECO2_CONFIG) -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO2_DIR)/signoff.log; \
	tail -n 1 $(ECO2_DIR)/signoff.log | grep -q '^SIGNOFF PASS' || echo "release 1.2 sign-off" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory eco2-own-checks || echo "release 1.2 own checks" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory eco2-equiv || echo "release 1.2 equivalence" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory eco2-views || echo "release 1.2 views" >> $(SIGNOFF_FAILED)
	@echo "signoff: release 2.1, $(NARROW_CONFIG)"
	@$(MAKE) --no-print-directory narrow-eco2-final || echo "release 2.1 layout" >> $(SIGNOFF_FAILED)
	@$(SIGNOFF) run $(NARROW_CONFIG) -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee $(NARROW2_DIR)/signoff.log; \
	tail -n 1 $(NARROW2_DIR)/signoff.log | grep -q '^SIGNOFF PASS' || echo "release 2.1 sign-off" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory narrow-eco2-own-checks || echo "release 2.1 own checks" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory narrow-eco2-equiv || echo "release 2.1 equivalence" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory narrow-eco2-views || echo "release 2.1 views" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory patched-tests || echo "release 1.2 and 2.1 tests" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL in $$(paste -s -d ',' $(SIGNOFF_FAILED))"; exit 1; fi; \
	echo "signoff: PASS, release 1.2 and release 2.1"

# CI: the sign-off command's source checks, the model and script tests, and every layout to GDS
# with its own checks
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	@echo "ci: sign-off checks $(CI_SIGNOFF_CHECKS) on the RTL and testbench of releases 1.2 and 2.1"
	$(MAKE) patched-sources
	$(SIGNOFF) run $(NARROW_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j 8 --out build/signoff/ci
	@echo "ci: reference model and check scripts"
	$(MAKE) model-test
	$(MAKE) script-test
	@echo "ci: synthesis, and layouts base and narrow side by side after both floorplans"
	$(MAKE) synth
	$(MAKE) eco1-synth
	$(MAKE) patched-synth
	$(MAKE) layout-floorplan
	$(MAKE) narrow-floorplan
	$(MAKE) -j 2 layout-final narrow-final
	@echo "ci: release 1.0, routed layout"
	$(MAKE) route-check
	@echo "ci: release 1.1, the ECO on release 1.0's routed database, and releases 1.0, 1.1 and 2.0 against their checksums"
	$(MAKE) eco1-final
	$(MAKE) eco1-route-check
	$(MAKE) release-checksums
	@echo "ci: release 1.2, the ECO on release 1.1's routed database, routed layout, equivalence"
	$(MAKE) eco2-final
	$(MAKE) eco2-route-check
	$(MAKE) eco2-equiv
	@echo "ci: release 2.0, early sign-off and floorplan and scan targets on layout narrow"
	$(MAKE) narrow-early
	$(MAKE) narrow-floorplan-check
	@echo "ci: release 2.1, the ECO on release 2.0's routed database, routed layout, equivalence"
	$(MAKE) narrow-eco2-final
	$(MAKE) narrow-eco2-route-check
	$(MAKE) narrow-eco2-equiv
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

# Checks of release 1.2's layout, as for release 1.1. The route check reads the ECO's own router
# figures, and release 1.0's stage metrics and last global route for what neither ECO redid.
ECO2_OWN_DIR = $(ECO2_DIR)/own
ECO2_OWN_CHECKS = scan-flush reset-x-netlist clock-report rx-lanes-final utilization-final eco2-route-check
.PHONY: eco2-route-check eco2-own-checks eco2-views
eco2-route-check:
	$(PYTHON) scripts/check_route.py --logs $(ECO2_LOGS) --logs $(ECO_BASE_LOGS) --route-log $(ECO2_LOGS)/5_5_eco2.log \
	  --congestion $(ECO_BASE_REPORTS)/congestion_final.rpt --eco-log $(ECO2_LOGS)/5_5_eco2.log --eco-prefix eco2

eco2-own-checks: patched-sources
	@$(MAKE) --no-print-directory own-checks LAYOUT_VARIANT=$(ECO2_VARIANT) OWN_DIR=$(ECO2_OWN_DIR) \
	  SCAN_TOP=$(PATCHED_SRC)/tb/scan_flush_tb.sv RESET_X_TOP=$(PATCHED_SRC)/tb/reset_x_tb.sv OWN_CHECKS="$(ECO2_OWN_CHECKS)"

eco2-views: patched-sources
	@$(MAKE) --no-print-directory views LAYOUT_VARIANT=$(ECO2_VARIANT) OWN_DIR=$(ECO2_OWN_DIR) VIEWS_DIR=$(ECO2_DIR)/views

# Releases 1.2 and 2.1: release 1.1's copy with the mends in patches/
# Their copy applies eco/ and then patches/ under build/patched, by the rules of release 1.1's copy
# with the folder and patch list changed. Releases 1.2 and 2.1 are ECOs on the final layouts of
# releases 1.1 and 2.0, and their sign-off and equivalence take this copy's synthesis.
PATCHED_DIR     = build/patched
PATCHED_SRC     = $(PATCHED_DIR)/src
PATCHED_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard patches/*.patch))
PATCHED_RTL     = $(patsubst rtl/%,$(PATCHED_SRC)/rtl/%,$(SYNTH_SOURCES))
PATCHED_NETLIST = $(PATCHED_DIR)/syn/quanah_irc.v
PATCHED_VARS    = ECO_DIR=$(PATCHED_DIR) ECO_PATCHES="$(PATCHED_PATCHES)"

.PHONY: patched-sources patched-synth patched-bench patched-bench-random patched-staging patched-tests
.PHONY: unit-regs-patched
patched-sources patched-synth patched-bench patched-bench-random patched-staging patched-tests:
	@$(MAKE) --no-print-directory $(PATCHED_VARS) $(patsubst patched-%,eco1-%,$@)

unit-regs-patched:
	@$(MAKE) --no-print-directory $(PATCHED_VARS) unit-regs REGS_UNIT_DIR=build/unit_regs_patched

# Layout narrow of release 2.0, for a slot at most 2,400 um wide
# It takes release 1.1's synthesis, and runs the layout rules with its own flow settings
# (flow/narrow), variant and result folders. Release 2.1 is an ECO on it.
NARROW_CONFIG  = signoff/quanah_irc_narrow.toml
NARROW_VARIANT = narrow
NARROW_DIR     = build/narrow
NARROW_RESULTS = $(LAYOUT_WORK)/results/sky130hd/quanah_irc/$(NARROW_VARIANT)
NARROW_LOGS    = $(LAYOUT_WORK)/logs/sky130hd/quanah_irc/$(NARROW_VARIANT)
NARROW_REPORTS = $(LAYOUT_WORK)/reports/sky130hd/quanah_irc/$(NARROW_VARIANT)
NARROW_VARS    = LAYOUT_VARIANT=$(NARROW_VARIANT) LAYOUT_FLOW=$(CURDIR)/flow/narrow \
  LAYOUT_NETLIST=$(CURDIR)/$(ECO_NETLIST)
NARROW_MAKE    = $(MAKE) --no-print-directory $(NARROW_VARS)

.PHONY: narrow-floorplan narrow-place narrow-cts narrow-route narrow-eco narrow-final narrow-picture
narrow-floorplan narrow-place narrow-cts narrow-route narrow-eco narrow-final narrow-picture: eco1-synth
	@$(NARROW_MAKE) $(patsubst narrow-%,layout-%,$@)

.PHONY: narrow-early narrow-floorplan-check narrow-congestion-map
narrow-early: narrow-place
	$(SIGNOFF) run $(NARROW_CONFIG) --early $(NARROW_RESULTS)/3_place.def -j 4 --out build/signoff/narrow_early

# Floorplan and scan targets on the placed layout
narrow-floorplan-check: narrow-place
	$(PYTHON) scripts/check_floorplan_narrow.py --def $(NARROW_RESULTS)/3_place.def --config flow/narrow/config.mk

narrow-congestion-map:
	@$(NARROW_MAKE) congestion-map

# Release 2.1: the ECO of release 1.2 on layout narrow of release 2.0
NARROW2_VARIANT = narrow_eco2
NARROW2_DIR     = build/narrow_eco2
NARROW2_OWN_DIR = $(NARROW2_DIR)/own
NARROW2_RESULTS = $(LAYOUT_WORK)/results/sky130hd/quanah_irc/$(NARROW2_VARIANT)
NARROW2_LOGS    = $(LAYOUT_WORK)/logs/sky130hd/quanah_irc/$(NARROW2_VARIANT)
NARROW2_ECO     = ECO2_VARIANT=$(NARROW2_VARIANT) ECO2_DIR=$(NARROW2_DIR) ECO2_START=$(NARROW_RESULTS) \
  LAYOUT_FLOW=$(CURDIR)/flow/narrow
NARROW2_MAKE    = $(MAKE) --no-print-directory LAYOUT_VARIANT=$(NARROW2_VARIANT) LAYOUT_FLOW=$(CURDIR)/flow/narrow

.PHONY: narrow-eco2-final narrow-eco2-equiv narrow-eco2-route-check
.PHONY: narrow-eco2-own-checks narrow-eco2-views narrow-rx-table narrow-pin-table
narrow-eco2-final: narrow-final patched-synth
	@$(MAKE) --no-print-directory $(NARROW2_ECO) eco2-final

narrow-eco2-equiv: narrow-eco2-final
	@$(MAKE) --no-print-directory $(NARROW2_ECO) eco2-equiv

# The rows of signoff/pending that name layout base are that layout's, so layout narrow's route
# check reads the others only. The ECO's own router figures are read, and release 2.0's stage
# metrics and last global route for what the ECO did not redo. The router writes no congestion
# report when no overflow is left, and the log then has to show it.
narrow-eco2-route-check:
	@mkdir -p $(NARROW2_DIR); grep -v -e '(layout base' signoff/pending > $(NARROW2_DIR)/route_pending || true
	$(PYTHON) scripts/grt_final.py --log $(NARROW_LOGS)/5_1_grt.log --report $(NARROW_REPORTS)/congestion_final.rpt \
	  --out $(NARROW2_DIR)/congestion_final.rpt
	$(PYTHON) scripts/check_route.py --logs $(NARROW2_LOGS) --logs $(NARROW_LOGS) --route-log $(NARROW2_LOGS)/5_5_eco2.log \
	  --congestion $(NARROW2_DIR)/congestion_final.rpt --eco-log $(NARROW2_LOGS)/5_5_eco2.log --eco-prefix eco2 \
	  --pending $(NARROW2_DIR)/route_pending

# Own checks of the final layout, with the patched testbench. The floorplan and scan targets are
# judged on release 2.0's placed layout, whose placement and chains the ECO keeps.
NARROW2_OWN_CHECKS = scan-flush reset-x-netlist clock-report rx-lanes-final utilization-final \
  narrow-eco2-route-check narrow-floorplan-check
narrow-eco2-own-checks: patched-sources
	@$(NARROW2_MAKE) own-checks OWN_DIR=$(NARROW2_OWN_DIR) \
	  SCAN_TOP=$(PATCHED_SRC)/tb/scan_flush_tb.sv RESET_X_TOP=$(PATCHED_SRC)/tb/reset_x_tb.sv OWN_CHECKS="$(NARROW2_OWN_CHECKS)"

# Hand-off views, named after the level. The views rules name their files after the module, so
# they are written and read back under that name, then copied.
NARROW2_VIEWS = $(NARROW2_DIR)/views
narrow-eco2-views: patched-sources
	@$(NARROW2_MAKE) views OWN_DIR=$(NARROW2_OWN_DIR) VIEWS_DIR=$(NARROW2_DIR)/views_module
	@rm -rf $(NARROW2_VIEWS); mkdir -p $(NARROW2_VIEWS); \
	for view in $(NARROW2_DIR)/views_module/quanah_irc*; do \
	  name=$$(basename $$view); cp $$view $(NARROW2_VIEWS)/quanah_irc_narrow$${name#quanah_irc}; \
	done; ls $(NARROW2_VIEWS); echo "narrow views: $$(ls $(NARROW2_VIEWS) | wc -l) files in $(NARROW2_VIEWS)"

narrow-rx-table:
	@$(NARROW2_MAKE) rx-lanes-table OWN_DIR=$(NARROW2_OWN_DIR) RX_RUN="$(RX_RUN)" RX_TABLE=$(RX_TABLE)

narrow-pin-table:
	@$(NARROW2_MAKE) pin-table OWN_DIR=$(NARROW2_OWN_DIR) RX_RUN="$(RX_RUN)" PIN_TABLE=$(PIN_TABLE)

# Checksums of the rebuilt releases 1.0, 1.1 and 2.0 against the recorded ones
.PHONY: release-checksums
release-checksums:
	$(PYTHON) scripts/layout_checksum.py --record runs/release_checksums.txt
