# External interface timing budgets on the last routed design, a release step

IO_TIMING_DIR := $(BUILD)/io_timing
IO_TIMING_ROUTED ?= $(FLOW_DIR)/pnr/routed.json

# Report lines that every run must print, one per budget and per knob sweep
IO_TIMING_LINES := "RGMII receive  " "RGMII transmit  " "SDRAM command and write data  " \
	"SDRAM read capture  " "SDRAM DQ turnaround  " "FIFO bridge input  " "FIFO bridge output  " \
	"MDIO  " "window RGMII receive taps" "window SDRAM phase, capture edge 0" \
	"window SDRAM phase, capture edge 1" "SDRAM reset setting" "round trip covered on capture edge 0" \
	"round trip covered on capture edge 1" "8 budgets, 0 failed" "knob sweeps, 0 failed"

.PHONY: io-timing io-timing-test io-timing-lines

io-timing-test:
	python3 flow/test_io_timing.py

# Never rebuild the routed design from here, so a stale or missing one shows up as a failure
io-timing: io-timing-test
	@mkdir -p $(IO_TIMING_DIR)
	set -o pipefail; python3 flow/io_timing.py --routed $(IO_TIMING_ROUTED) --lpf $(TOP_LPF) \
	    --figures $(IO_TIMING_DIR)/figures.json | tee $(IO_TIMING_DIR)/report.txt
	$(MAKE) --no-print-directory io-timing-lines IO_TIMING_REPORT=$(IO_TIMING_DIR)/report.txt

# Fail on a report that lacks one of the lines
IO_TIMING_REPORT ?= $(IO_TIMING_DIR)/report.txt

io-timing-lines:
	@missing=0; for line in $(IO_TIMING_LINES); do \
	    grep -q "^io-timing: ok   .*$$line" $(IO_TIMING_REPORT) || { echo "io-timing: FAIL no passing line '$$line' in $(IO_TIMING_REPORT)"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] && echo "io-timing: every report line present"
