# Full-size runs for a release, outside CI

.PHONY: release

RELEASE_STEPS := model unit-tb-full unit-tb-icarus unit-tb-faults lane-rate trace-tb trace-faults \
                 sdram-test sdram-plant mac-test top-tb-full top-coverage netlist-smoke four-state \
                 synth sides pnr pnr-seeds io-timing bitstream

release:
	@for step in $(RELEASE_STEPS); do \
	    echo "release: $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "release: $$step FAILED"; exit 1; }; \
	done; \
	echo "release: every step passed"
