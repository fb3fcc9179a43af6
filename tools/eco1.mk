# Release 1.1 ECO with gatesyn and laypnr

ECO_VARIANT   = eco1
ECO_SYN_DIR   = $(ECO_DIR)/syn
ECO_NETLIST   = $(ECO_SYN_DIR)/quanah_irc.v
ECO_BASE      = $(LAYOUT_WORK)/results/sky130hd/quanah_irc/base
ECO_RESULTS   = $(LAYOUT_WORK)/results/sky130hd/quanah_irc/$(ECO_VARIANT)
ECO_LOGS      = $(LAYOUT_WORK)/logs/sky130hd/quanah_irc/$(ECO_VARIANT)
ECO_STAMPS    = $(LAYOUT_WORK)/stamps/$(ECO_VARIANT)
ECO_ORFS      = $(MAKE) --no-print-directory -C $(LAYOUT_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_FLOW)/config.mk WORK_HOME=$(LAYOUT_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) OPENROAD_EXE=$(LAYOUT_TOOL) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) SDC_FILE=$(LAYOUT_SDC)

# Stage inputs: release 1.0's final database and parasitics, the patched synthesis and the scripts
ECO_INPUTS_eco1 = $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(ECO_NETLIST) \
  $(LAYOUT_FLOW)/eco1.tcl $(LAYOUT_FLOW)/config.mk $(LAYOUT_FLOW)/global_route.tcl $(LAYOUT_FLOW)/padding.tcl \
  $(LAYOUT_PROJECT)/constraints/flow.sdc $(LAYOUT_PROJECT)/constraints/func.sdc $(LAYOUT_PROJECT)/constraints/shift.sdc
ECO_INPUTS_final = $(ECO_RESULTS)/5_5_eco1.odb $(ECO_RESULTS)/5_5_eco1.sdc $(LAYOUT_FLOW)/config.mk \
  $(LAYOUT_FLOW)/fill_layers.py

.PHONY: eco1-synth eco1-layout eco1-final
eco1-synth: eco1-sources
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYN_DIR) SYNTH_SOURCES="$(ECO_RTL)"

eco1-layout: $(ECO_RESULTS)/5_5_eco1.odb
eco1-final: $(ECO_RESULTS)/6_final.gds

# The own checks of the ECO's layout run with LAYOUT_VARIANT set to the ECO's, where the layout's
# rules already name these files.
ifneq ($(LAYOUT_VARIANT),$(ECO_VARIANT))
$(ECO_STAMPS)/eco1.sum: $(ECO_BASE)/6_final.gds eco1-synth
$(ECO_STAMPS)/final.sum: $(ECO_RESULTS)/5_5_eco1.odb

# A stamp changes only when the hash of a stage's inputs does.
$(ECO_STAMPS)/%.sum: layout-force
	@mkdir -p $(@D); new=$@.$$$$; sha256sum $(ECO_INPUTS_$*) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco1: inputs of $* changed"; fi

# The ECO on release 1.0's final database, a run of its own on the flow's variables
# The script writes 5_5_eco1.odb only when the result is routed and clean.
$(ECO_RESULTS)/5_5_eco1.odb: $(ECO_STAMPS)/eco1.sum
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $@ $(ECO_RESULTS)/5_5_eco1.sdc $(ECO_RESULTS)/5_5_eco1-failed.odb
	ECO_START_DB=$(ECO_BASE)/6_final.odb ECO_START_SPEF=$(ECO_BASE)/6_final.spef \
	  ECO_SYNTH_NETLIST=$(abspath $(ECO_NETLIST)) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(LAYOUT_FLOW)/eco1.tcl RUN_LOG_NAME_STEM=5_5_eco1
	test -s $@

# Fill, the final database, its netlist and parasitics, and the GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/final.sum
	$(LAYOUT_PYTHON) $(LAYOUT_FLOW)/fill_layers.py --lyt $(LAYOUT_PLATFORM)/sky130hd.lyt \
	  --fill $(LAYOUT_PLATFORM)/fill.json --out $(LAYOUT_LYT)
	cp $(ECO_RESULTS)/5_5_eco1.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_5_eco1.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) KLAYOUT_TECH_FILE=$(LAYOUT_LYT) do-finish do-gds
endif

# Equivalence of the ECO's netlist with the patched RTL. The netlist grew from release 1.0's
# synthesis, so the checker takes that run's stages as hints.
.PHONY: eco1-equiv
eco1-equiv: eco1-final
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_RESULTS)/6_final.v EQUIV_DIR=$(ECO_DIR)/equiv \
	  EQUIV_SOURCES="$(ECO_RTL)" EQUIV_STAGES=$(SYNTH_DIR)/stages
