# ECO of releases 1.2 and 2.1 with laypnr

# Release 1.2 by default. Release 2.1 sets the variant, the folder, the layout it starts from and
# the flow settings of layout narrow.
ECO2_VARIANT ?= eco2
ECO2_DIR     ?= build/eco2
ECO2_START   ?= $(ECO_RESULTS)
ECO2_RESULTS = $(LAYOUT_WORK)/results/sky130hd/quanah_irc/$(ECO2_VARIANT)
ECO2_LOGS    = $(LAYOUT_WORK)/logs/sky130hd/quanah_irc/$(ECO2_VARIANT)
ECO2_REPORTS = $(LAYOUT_WORK)/reports/sky130hd/quanah_irc/$(ECO2_VARIANT)
ECO2_STAMPS  = $(LAYOUT_WORK)/stamps/$(ECO2_VARIANT)
ECO2_ORFS    = $(MAKE) --no-print-directory -C $(LAYOUT_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_FLOW)/config.mk WORK_HOME=$(LAYOUT_WORK) \
  FLOW_VARIANT=$(ECO2_VARIANT) OPENROAD_EXE=$(LAYOUT_TOOL) \
  SYNTH_NETLIST_FILES=$(abspath $(PATCHED_NETLIST)) SDC_FILE=$(LAYOUT_SDC)

# Stage inputs: the starting layout's final database and parasitics, and the scripts
ECO2_INPUTS_eco2 = $(ECO2_START)/6_final.odb $(ECO2_START)/6_final.spef \
  $(LAYOUT_PROJECT)/flow/eco2.tcl $(LAYOUT_FLOW)/config.mk $(LAYOUT_FLOW)/global_route.tcl $(LAYOUT_FLOW)/padding.tcl \
  $(LAYOUT_PROJECT)/constraints/flow.sdc $(LAYOUT_PROJECT)/constraints/func.sdc $(LAYOUT_PROJECT)/constraints/shift.sdc
ECO2_INPUTS_final = $(ECO2_RESULTS)/5_5_eco2.odb $(ECO2_RESULTS)/5_5_eco2.sdc $(LAYOUT_FLOW)/config.mk \
  $(LAYOUT_FLOW)/fill_layers.py

.PHONY: eco2-layout eco2-final eco2-equiv
eco2-layout: $(ECO2_RESULTS)/5_5_eco2.odb
eco2-final: $(ECO2_RESULTS)/6_final.gds

# The own checks of the ECO's layout run with LAYOUT_VARIANT set to the ECO's, where the layout's
# rules already name these files.
ifneq ($(LAYOUT_VARIANT),$(ECO2_VARIANT))
$(ECO2_STAMPS)/eco2.sum: $(ECO2_START)/6_final.gds
$(ECO2_STAMPS)/final.sum: $(ECO2_RESULTS)/5_5_eco2.odb

$(ECO2_STAMPS)/%.sum: layout-force
	@mkdir -p $(@D); new=$@.$$$$; sha256sum $(ECO2_INPUTS_$*) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco2: inputs of $* changed"; fi

# The ECO on the starting layout's final database. The script writes 5_5_eco2.odb only when the
# result is routed and clean.
$(ECO2_RESULTS)/5_5_eco2.odb: $(ECO2_STAMPS)/eco2.sum
	@mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	rm -f $@ $(ECO2_RESULTS)/5_5_eco2.sdc $(ECO2_RESULTS)/5_5_eco2-failed.odb
	ECO_START_DB=$(ECO2_START)/6_final.odb ECO_START_SPEF=$(ECO2_START)/6_final.spef \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(LAYOUT_PROJECT)/flow/eco2.tcl RUN_LOG_NAME_STEM=5_5_eco2
	test -s $@

# Fill, the final database, its netlist and parasitics, and the GDS
$(ECO2_RESULTS)/6_final.gds: $(ECO2_STAMPS)/final.sum
	$(LAYOUT_PYTHON) $(LAYOUT_FLOW)/fill_layers.py --lyt $(LAYOUT_PLATFORM)/sky130hd.lyt \
	  --fill $(LAYOUT_PLATFORM)/fill.json --out $(LAYOUT_LYT)
	cp $(ECO2_RESULTS)/5_5_eco2.odb $(ECO2_RESULTS)/5_route.odb
	cp $(ECO2_RESULTS)/5_5_eco2.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_ORFS) KLAYOUT_TECH_FILE=$(LAYOUT_LYT) do-finish do-gds
endif

# Equivalence of the ECO's netlist with the patched RTL. The checker takes the patched copy's
# synthesis stages as hints, whose names follow the patched RTL, as the ECO's netlist does where it
# changed. With the stages of the synthesis that the starting layout grew from, it paired few
# registers and needed 20 minutes (release 1.2) or ran out of 40 (release 2.1).
eco2-equiv: eco2-final patched-synth
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO2_RESULTS)/6_final.v EQUIV_DIR=$(ECO2_DIR)/equiv \
	  EQUIV_SOURCES="$(PATCHED_RTL)" EQUIV_STAGES=$(PATCHED_DIR)/syn/stages
