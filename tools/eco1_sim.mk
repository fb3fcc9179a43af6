# Release 1.1 simulation on the patched sources

ECO_SIM_DIR      ?= $(ECO_DIR)/sim
ECO_UNIT_DIR     ?= $(ECO_DIR)/unit
ECO_TB            = $(ECO_SRC)/tb
ECO_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8 9 10

# The patched testbench includes its reset runs by bare name, so both simulators get the copy's tb
# folder as include path. The four-state cache moves into the ECO folder with the runs.
ECO_SIM_VARS = SIM_DIR=$(ECO_SIM_DIR) SIM_RTL="$(ECO_RTL)" SIM_MODELS="$(addprefix $(ECO_SRC)/,$(SIM_MODELS))" \
  BENCH_TOP=$(ECO_TB)/quanah_irc_tb.sv VERILATOR_FLAGS="$(VERILATOR_FLAGS) -I$(ECO_TB)" \
  POPPY_FLAGS="$(patsubst $(SIM_DIR)/%,$(ECO_SIM_DIR)/%,$(POPPY_FLAGS)) -I$(ECO_TB)"

STAGING_TOP = core_regs_reset_tb
STAGING_RTL = irc_pkg.sv irc_sync.sv irc_peer_reset.sv irc_core_regs.sv

# Build and run the staging bench on one RTL folder, in Verilator and in four states: $(1) the RTL
# folder, $(2) the run folder. A failed run lists the bench's error lines.
define ECO_STAGING_RUN
mkdir -p $(2); $(SIM_JUDGE); failed=0; \
echo "staging bench on $(1): Verilator"; start=$$(date +%s); \
verilator $(VERILATOR_FLAGS) --top-module $(STAGING_TOP) --Mdir $(2)/vl -o bench \
  $(addprefix $(1)/,$(STAGING_RTL)) $(ECO_TB)/$(STAGING_TOP).sv > $(2)/vl-build.log 2>&1 \
  || { grep -m 5 '%Error' $(2)/vl-build.log; echo "  FAIL, the staging bench does not build, see $(2)/vl-build.log"; exit 1; }; \
timeout $(SIM_TIMEOUT) $(2)/vl/bench > $(2)/verilator.log 2>&1; rc=$$?; \
judge $(2)/verilator.log $$rc $$(( $$(date +%s) - start )) || { failed=1; grep '^ERROR' $(2)/verilator.log | sed 's/^/    /'; }; \
echo "staging bench on $(1): four-state"; start=$$(date +%s); \
timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --timescale 1ns/1ps --build-threads $(SIM_JOBS) --cache $(2)/poppy-cache \
  --top $(STAGING_TOP) $(addprefix $(1)/,$(STAGING_RTL)) $(ECO_TB)/$(STAGING_TOP).sv > $(2)/four-state.log 2>&1; rc=$$?; \
judge $(2)/four-state.log $$rc $$(( $$(date +%s) - start )) || { failed=1; grep '^ERROR' $(2)/four-state.log | sed 's/^/    /'; }; \
[ $$failed -eq 0 ]
endef

.PHONY: eco1-bench eco1-bench-random eco1-staging eco1-staging-release

eco1-bench: eco1-sources
	@echo "eco1-bench: $(words $(BENCH_RUNS)) runs of the patched testbench on the patched RTL in Verilator"
	@$(MAKE) --no-print-directory bench $(ECO_SIM_VARS)

# Random starts with the RTL's assertions kept, all three resets together and in every order
eco1-bench-random: eco1-sources
	@echo "eco1-bench-random: random starts $(ECO_RANDOM_SEEDS), every reset order, RTL assertions on"
	@$(MAKE) --no-print-directory bench-random $(ECO_SIM_VARS) RANDOM_SEEDS="$(ECO_RANDOM_SEEDS)" \
	  RANDOM_FLAGS="--two-state-module quanah_irc"

eco1-staging: eco1-sources
	@echo "eco1-staging: staging register reset values on the patched RTL"
	@$(call ECO_STAGING_RUN,$(ECO_SRC)/rtl,$(ECO_UNIT_DIR)/patched)

# Release 1.0 resets COH_THR and RES_THR in the staging register to 24 and 16, so this run fails.
eco1-staging-release: eco1-sources
	@echo "eco1-staging-release: the same bench on release 1.0's RTL"
	@$(call ECO_STAGING_RUN,rtl,$(ECO_UNIT_DIR)/release)
