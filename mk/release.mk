# Full-size runs for a release, outside CI

.PHONY: release release-steps

RELEASE_STEPS := top-rate-drain model unit-tb-full unit-tb-icarus unit-tb-faults lane-rate trace-tb trace-faults \
                 sdram-test sdram-plant mac-test top-rate top-rate-disturb top-coverage netlist-smoke four-state \
                 synth sides pnr pnr-seeds io-timing bitstream lpf-compare utilization-growth \
                 lane-ooc-seeds trace-ooc-seeds sdram-ooc-seeds mac-ooc-seeds usb-ooc-seeds \
                 knobs-tb knobs-plant io-timing-test proofs mutants mac-host-test host-tap engine-smoke \
                 engine-lane-plant engine-rewind
RELEASE_JOBS ?= 5
RELEASE_TOP_TB_JOBS ?= 6

# The drain of the whole spool is one simulation of about 560 ms on one
# core, the longest step, so it is listed first to start first.

# Run every step as a prerequisite of one make, so that a build product that
# two steps share is made once. The run keeps going after a failed step, so
# that the record gives the result of every step, and fails at the end.
# top-coverage runs the whole top-level set in the coverage build and fails
# when a test fails, so top-tb-full is not run a second time.
release:
	@echo "release: $(words $(RELEASE_STEPS)) steps, $(RELEASE_JOBS) at a time"
	@mkdir -p $(BUILD)/release
	@rm -f $(BUILD)/release/*.passed
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --keep-going -j$(RELEASE_JOBS) TOP_TB_JOBS=$(RELEASE_TOP_TB_JOBS) release-steps; \
	failed=""; \
	for step in $(RELEASE_STEPS); do \
	    [ -f $(BUILD)/release/$$step.passed ] || failed="$$failed $$step"; \
	done; \
	echo "release: finished after $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "release: FAILED or not run:$$failed"; exit 1; fi; \
	echo "release: every step passed"

release-steps: $(addprefix release-step-,$(RELEASE_STEPS))

release-step-%: %
	@touch $(BUILD)/release/$*.passed
	@echo "release: $* passed"

# Order the steps that read another step's result without naming it
ifneq ($(filter release-steps,$(MAKECMDGOALS)),)
io-timing: $(FLOW_DIR)/pnr/passed
pnr-seeds: $(TOP_NETLIST)
endif
