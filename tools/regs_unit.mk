# Register unit testbench on both releases

REGS_UNIT_DIR  ?= build/unit_regs
REGS_UNIT_TOP   = regs_tb
REGS_UNIT_BENCH = tests/unit/regs_tb.sv
REGS_UNIT_RTL   = irc_pkg.sv irc_sync.sv irc_peer_reset.sv irc_reset_sync.sv irc_regs.sv irc_core_regs.sv

# Build and run the bench on one RTL folder, in Verilator and in four states: $(1) the RTL folder,
# $(2) the run folder. A failed run lists its first error lines and their count.
define REGS_UNIT_RUN
mkdir -p $(2); $(SIM_JUDGE); failed=0; \
show() { grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$1 | sed 's/^/  /'; }; \
errors() { echo "  $$(grep -c '^ERROR ' $$1) error lines, the first:"; grep -m 8 '^ERROR ' $$1 | sed 's/^/    /'; }; \
echo "register bench on $(1): Verilator"; start=$$(date +%s); \
verilator $(VERILATOR_FLAGS) --assert --top-module $(REGS_UNIT_TOP) --Mdir $(2)/vl -o bench \
  $(addprefix $(1)/,$(REGS_UNIT_RTL)) $(REGS_UNIT_BENCH) > $(2)/vl-build.log 2>&1 \
  || { grep -m 5 '%Error' $(2)/vl-build.log; echo "  FAIL, the register bench does not build, see $(2)/vl-build.log"; exit 1; }; \
timeout $(SIM_TIMEOUT) $(2)/vl/bench > $(2)/verilator.log 2>&1; rc=$$?; show $(2)/verilator.log; \
judge $(2)/verilator.log $$rc $$(( $$(date +%s) - start )) || { failed=1; errors $(2)/verilator.log; }; \
echo "register bench on $(1): four-state"; start=$$(date +%s); \
timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --timescale 1ns/1ps --build-threads $(SIM_JOBS) --cache $(2)/poppy-cache \
  --top $(REGS_UNIT_TOP) $(addprefix $(1)/,$(REGS_UNIT_RTL)) $(REGS_UNIT_BENCH) > $(2)/four-state.log 2>&1; rc=$$?; \
show $(2)/four-state.log; \
judge $(2)/four-state.log $$rc $$(( $$(date +%s) - start )) || { failed=1; errors $(2)/four-state.log; }; \
[ $$failed -eq 0 ]
endef

.PHONY: unit-regs unit-regs-release

unit-regs: eco1-sources
	@echo "unit-regs: register testbench on the patched RTL"
	@$(call REGS_UNIT_RUN,$(ECO_SRC)/rtl,$(REGS_UNIT_DIR)/patched)

# Release 1.0 resets the staged COH_THR and RES_THR to 24 and 16, so this run fails.
unit-regs-release:
	@echo "unit-regs-release: the same testbench on release 1.0's RTL"
	@$(call REGS_UNIT_RUN,rtl,$(REGS_UNIT_DIR)/release)
