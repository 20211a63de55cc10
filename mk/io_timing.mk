# External interface timing budgets on the last routed design, a release step

IO_TIMING_DIR := $(BUILD)/io_timing
IO_TIMING_ROUTED ?= $(FLOW_DIR)/pnr/routed.json

.PHONY: io-timing io-timing-test

io-timing-test:
	python3 flow/test_io_timing.py

# Never rebuild the routed design from here, so a stale or missing one shows up as a failure
io-timing: io-timing-test
	@mkdir -p $(IO_TIMING_DIR)
	python3 flow/io_timing.py --routed $(IO_TIMING_ROUTED) --lpf $(TOP_LPF) \
	    --figures $(IO_TIMING_DIR)/figures.json
