# Checks that run on every landing, from a clean checkout

include tools/sim.mk

SIGNOFF_CONFIG := signoff/hosta_gpe.toml
PLACED_DEF := $(LAYOUT_RESULTS)/3_place.def

.PHONY: ci ci-function ci-cases ci-reset-x ci-flow ci-early reset-x

# Four-state reset check: no control output unknown after reset
reset-x ci-reset-x:
	$(call run_reset_x,$(RESET_X_DIR)/run.log,) || { grep -E "RESET-X|unknown" $(RESET_X_DIR)/run.log | tail -5; exit 1; }
	tail -1 $(RESET_X_DIR)/run.log

# Every run of the testbench with two IRLS lanes, the most that the requirements accept, built on RTL_FILES
# The sign-off builds the bench with the design's default of one lane. A configuration sets two lanes in the
# design and in the bench's throughput check.
BENCH_LANES_DIR ?= build/bench_lanes
BENCH_LANES_TOP := hosta_gpe_tb_two_lanes
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MACRO_MODELS := rtl/models/fakeregfile_128x64.v rtl/models/fakeram_256x128.v
.PHONY: bench-lanes ci-bench-lanes
bench-lanes ci-bench-lanes:
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_FILES)" || { echo "design.json names no RTL or no bench"; exit 1; }
	rm -rf $(BENCH_LANES_DIR) && mkdir -p $(BENCH_LANES_DIR)
	printf '%s\n' $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/$(BENCH_LANES_TOP).sv > $(BENCH_LANES_DIR)/sources.f
	$(call build_bench,$(BENCH_LANES_DIR)/obj,$(BENCH_LANES_TOP),$(BENCH_LANES_DIR)/sources.f,$(BENCH_LANES_DIR)/build.log)
	python3 scripts/bench_runs.py --bench $(BENCH_LANES_DIR)/obj/bench --design design.json --jobs 4 \
	  --out $(BENCH_LANES_DIR)/runs

# Lock, design, bench, coverage and mutants by the sign-off command
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# The cases equal what the reference model generates
ci-cases:
	rm -rf build/model && mkdir -p build/model
	python3 model/gen_cases.py --out build/model/cases > build/model/gen_cases.log
	diff -r build/model/cases tests/cases

# Flow through placement, its floorplan check and equivalence with the RTL
ci-flow: place check-floorplan equiv

# Constraints and taps of the placed design in every mode and corner
ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/ci-early

# Every check above; a failing one does not stop the others
CI_STEPS := ci-cases ci-reset-x ci-bench-lanes ci-function ci-flow ci-early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
