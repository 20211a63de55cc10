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

# Each step must pass, and a step whose target is not defined fails. The
# steps run in three lanes side by side: the unit simulations and the
# planted faults in the foreground, the top-level simulations in the
# background, and the synthesis steps, which need one core, in the
# background too. A background lane keeps its output in a log that is shown
# when it ends. The model binary, which the unit and top-level lanes both
# read, is built once before the lanes start, so that no two makes build it
# at the same time.
CI_STEPS := model-test unit-tb-short trace-tb knobs-tb knobs-plant io-timing-test mac-host-test engine-smoke \
            engine-lane-plant engine-rewind proofs mutants
CI_TOP_STEPS := lint top-tb-short top-smoke
CI_FLOW_STEPS := synth held-data-list pack pins lpf-compare check-constraints check-flow cdc-test
CI_TOP_LOG := $(BUILD)/ci-top.log
CI_FLOW_LOG := $(BUILD)/ci-flow.log

# The five short top-level tests run side by side in CI
CI_TOP_TB_JOBS ?= 5

# Run the steps of one lane in order: $(call ci_lane,STEPS)
define ci_lane
for step in $(1); do \
    if ! $(MAKE) -n --no-print-directory $$step >/dev/null 2>&1; then \
        echo "ci: $$step FAILED, no such target"; exit 1; \
    fi; \
    echo "ci: $$step starts at $$(( $$(date +%s) - start )) s"; \
    $(MAKE) --no-print-directory TOP_TB_JOBS=$(CI_TOP_TB_JOBS) $$step || { echo "ci: $$step FAILED"; exit 1; }; \
done
endef

ci:
	@mkdir -p $(BUILD)
	@start=$$(date +%s); export start; \
	echo "ci: building the model binary before the lanes start"; \
	$(MAKE) --no-print-directory $(DFLC) || { echo "ci: model binary FAILED"; exit 1; }; \
	( $(call ci_lane,$(CI_FLOW_STEPS)) ) > $(CI_FLOW_LOG) 2>&1 & flow=$$!; \
	echo "ci: synthesis lane ($(CI_FLOW_STEPS)) runs beside, log in $(CI_FLOW_LOG)"; \
	( $(call ci_lane,$(CI_TOP_STEPS)) ) > $(CI_TOP_LOG) 2>&1 & top=$$!; \
	echo "ci: top-level lane ($(CI_TOP_STEPS)) runs beside, log in $(CI_TOP_LOG)"; \
	( $(call ci_lane,$(CI_STEPS)) ); status=$$?; \
	wait $$top; top_status=$$?; \
	echo "ci: top-level lane output follows"; cat $(CI_TOP_LOG); \
	if [ $$top_status -ne 0 ]; then echo "ci: top-level lane FAILED"; status=1; fi; \
	wait $$flow; flow_status=$$?; \
	echo "ci: synthesis lane output follows"; cat $(CI_FLOW_LOG); \
	if [ $$flow_status -ne 0 ]; then echo "ci: synthesis lane FAILED"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "ci: FAILED after $$(( $$(date +%s) - start )) s"; exit 1; fi; \
	echo "ci: all steps passed in $$(( $$(date +%s) - start )) s"
