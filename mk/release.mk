# Full-size runs for a release, outside CI

.PHONY: release release-steps

RELEASE_STEPS := model unit-tb-full unit-tb-icarus unit-tb-faults lane-rate trace-tb trace-faults \
                 sdram-test sdram-plant mac-test top-tb-full top-coverage netlist-smoke four-state \
                 synth sides pnr pnr-seeds io-timing bitstream
RELEASE_JOBS ?= 4

# Run every step as a prerequisite of one make, so that a build product that
# two steps share is made once, and stop at the first failure. Each step may
# use two cores of its own.
release:
	@echo "release: $(words $(RELEASE_STEPS)) steps, $(RELEASE_JOBS) at a time"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(RELEASE_JOBS) release-steps || \
	    { echo "release: FAILED after $$(( $$(date +%s) - start )) s, see the first error above"; exit 1; }; \
	echo "release: every step passed in $$(( $$(date +%s) - start )) s"

release-steps: $(addprefix release-step-,$(RELEASE_STEPS))

release-step-%: %
	@echo "release: $* passed"

# Order the steps that read another step's result without naming it
ifneq ($(filter release-steps,$(MAKECMDGOALS)),)
io-timing: $(FLOW_DIR)/pnr/passed
pnr-seeds: $(TOP_NETLIST)
endif
