# Top-level testbench over the NEIGHBORS range

RANGE_VALUES          ?= 2 3 5 6
RANGE_DIR             ?= build/range
RANGE_PATCHES         ?= $(sort $(wildcard tests/range/testbench-*.patch))
RANGE_CASES_NEIGHBORS ?=

# Each value has its own copy of the sources, so the four-state cache moves into its folder. The
# patched testbench finds its reset runs through the include path.
RANGE_FLAGS = $(patsubst $(SIM_DIR)/%,$$dir/%,$(POPPY_FLAGS)) -I$$dir/tb
RANGE_BENCH = $(SIM_TOOL) sim $(RANGE_FLAGS) --top quanah_irc_tb $$dir/rtl/irc_pkg.sv \
  $$(ls $$dir/rtl/*.sv | grep -v '/irc_pkg\.sv$$') $(addprefix $$dir/,$(SIM_MODELS)) $$dir/$(BENCH_TOP) $(SIM_LIBRARY)
RANGE_CASE_ARGS = +case_dir=$$dir/cases +reset_case_dir=$$dir/cases/resets

# Run one entry of the testbench on the copy in $dir and keep its verdict: $(1) run name
define RANGE_RUN
echo "range: NEIGHBORS $$value, bench $(1): $(BENCH_ARGS_$(1))"; \
start=$$(date +%s); \
timeout $(SIM_TIMEOUT) $(RANGE_BENCH) $(BENCH_ARGS_$(1)) $(RANGE_CASE_ARGS) +period_ns=$(SIM_PERIOD) \
  > $$dir/runs/$(1).log 2>&1; \
rc=$$?; \
judge $$dir/runs/$(1).log $$rc $$(( $$(date +%s) - start )) | tee $$dir/runs/$(1).verdict
endef

.PHONY: range-bench

# Every value runs even when an earlier one fails, and the report sets the exit status
range-bench:
	@$(SIM_JUDGE); \
	for value in $(RANGE_VALUES); do \
	  dir=$(RANGE_DIR)/n$$value; \
	  if ! $(PYTHON) scripts/range_prepare.py --neighbors $$value --out $$dir $(addprefix --patch ,$(RANGE_PATCHES)) \
	      $(if $(RANGE_CASES_NEIGHBORS),--cases-neighbors $(RANGE_CASES_NEIGHBORS)); then continue; fi; \
	  mkdir -p $$dir/runs; \
	  $(foreach run,$(BENCH_RUNS),$(call RANGE_RUN,$(run)); ) \
	done; \
	$(PYTHON) scripts/range_report.py --dir $(RANGE_DIR) --values "$(RANGE_VALUES)" --runs "$(BENCH_RUNS)"
