# RGMII MAC, framing and host tool: unit tests, lint, testbench and out-of-context timing

MAC_RTL := $(sort $(wildcard rtl/shell/dfl_mac*.v rtl/shell/dfl_rgmii*.v rtl/shell/dfl_mdio*.v \
	rtl/shell/dfl_crc32*.v rtl/shell/dfl_ring_*.v))
MAC_CDC_RTL := rtl/shell/dfl_cdc_sync.v rtl/shell/dfl_cdc_pair.v rtl/shell/dfl_cdc_gray.v \
	rtl/shell/dfl_cdc_handshake.v rtl/shell/dfl_cdc_pulse.v rtl/shell/dfl_trace_cross.v
MAC_FREQ ?= 167
MAC_CORE_FREQ ?= 67
MAC_SEED ?= 1
MAC_OUT := $(BUILD)/mac

.PHONY: mac-host-test mac-lint mac-tb mac-test mac-ooc mac-ooc-seeds

test: mac-test
lint: mac-lint

mac-test: mac-host-test mac-lint mac-tb

mac-host-test:
	python3 host/tests/test_dflhost.py

mac-lint:
	verilator --lint-only -Wall --top-module dfl_mac_top $(MAC_RTL) $(MAC_CDC_RTL) rtl/shell/dfl_cdc_fifo.v
	@echo "mac-lint: clean"

mac-tb:
	python3 tb/mac/run.py --out $(MAC_OUT)/tb

# The I/O cells are left out of the out-of-context run, as they need pads
MAC_OOC_RTL := $(filter-out rtl/shell/dfl_mac_top.v rtl/shell/dfl_rgmii_pins.v rtl/shell/dfl_rgmii_oddr.v,$(MAC_RTL)) \
	$(MAC_CDC_RTL) rtl/shell/dfl_cdc_fifo.v

$(eval $(call stamp,mac-ooc,$(MAC_OOC_RTL) flow/ooc.sh,$(MAC_FREQ) $(MAC_SEED)))

# ooc.sh judges every clock at one frequency, and core needs only 67 MHz, so
# its verdict is replaced by the check below; a run that writes no report
# still fails there
$(MAC_OUT)/ooc/report.json: $(BUILD)/stamps/mac-ooc.sha
	rm -f $@
	-flow/ooc.sh dfl_mac_core $(@D) $(MAC_FREQ) $(MAC_SEED) $(MAC_OOC_RTL)

mac-ooc: $(MAC_OUT)/ooc/report.json
	python3 flow/timing_report.py $< --target $(MAC_FREQ) --target clk_core=$(MAC_CORE_FREQ) --paths 3

# Four seeds side by side, each clock judged at its own target
MAC_SEEDS ?= 1 2 3 4

mac-ooc-seeds:
	flow/ooc_seeds.sh dfl_mac_core $(MAC_OUT)/seeds $(MAC_FREQ) "$(MAC_SEEDS)" \
	    "clk_rx=$(MAC_FREQ) clk_mem125=$(MAC_FREQ) clk_txc=$(MAC_FREQ) clk_core=$(MAC_CORE_FREQ)" $(MAC_OOC_RTL)
