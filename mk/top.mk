# Top-level lint, smoke test and the CI sequence

TOP_SIM_MODELS := tb/models/ecp5_sim.v tb/unit/dp16kd_model.v
LINT_FLAGS := -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-SYNCASYNCNET --timescale 1ns/1ps

.PHONY: lint top-smoke ci

lint:
	@echo "lint: verilator on $(words $(TOP_RTL)) files under dfl_top"
	verilator --lint-only $(LINT_FLAGS) --top-module dfl_top flow/lint.vlt $(TOP_RTL) $(addprefix -v ,$(TOP_SIM_MODELS))
	@echo "lint: clean"

top-smoke:
	python3 tb/top_smoke/run_smoke.py --build $(BUILD)/top_smoke

# Each step must pass. A step whose target is not defined yet fails too,
# except the top-level testbench, which is listed as not run until it lands.
CI_STEPS := lint model-test unit-tb-short trace-tb mac-host-test top-tb-short top-smoke synth held-data-list pack pins lpf-compare check-constraints check-flow cdc-test mutants

# Short top-level tests run three at a time in CI
CI_TOP_TB_JOBS ?= 3

ci:
	@start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    if ! $(MAKE) -n --no-print-directory $$step >/dev/null 2>&1; then \
	        echo "ci: $$step FAILED, no such target"; exit 1; \
	    fi; \
	    echo "ci: $$step starts at $$(( $$(date +%s) - start )) s"; \
	    $(MAKE) --no-print-directory TOP_TB_JOBS=$(CI_TOP_TB_JOBS) $$step || { echo "ci: $$step FAILED"; exit 1; }; \
	done; \
	echo "ci: all steps passed in $$(( $$(date +%s) - start )) s"
