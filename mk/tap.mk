# Host tool over a TAP device against the Verilator top level, outside CI

TAP := $(BUILD)/tap
TAP_SOURCES := $(RATE_RTL) tb/top/harness.v tb/models/sdram_model.v tb/models/ecp5_sim.v tb/unit/dp16kd_model.v \
               tb/rate/rate_top.v tb/tap/tap_main.cpp

.PHONY: host-tap host-tap-build

# Build the line-rate top level with the TAP and bridge-socket main, and the
# source hash that a synthesized image of the same sources carries
TAP_DEFINES := "+define+DFL_SOURCE_HASH=32'h$(SOURCE_HASH)"

# Let initial values raise edge events, as an event-driven simulator does.
# Without it a flop whose asynchronous reset is low from time 0 and ends
# before its clock starts keeps its initial value (the MAC's cold_taken_tx
# under ring_rst_n), which the device never does, and the MAC then reports
# a contents loss at power-up.
TAP_OPTIONS := --x-initial-edge -LDFLAGS -pthread

$(eval $(call stamp,host-tap,$(TAP_SOURCES),$(RATE_VERILATOR) $(TAP_OPTIONS) hash $(SOURCE_HASH)))

$(TAP)/obj/tap_sim: $(BUILD)/stamps/host-tap.sha
	@mkdir -p $(TAP)
	@echo "host-tap: building the Verilator model, log in $(TAP)/build.log"
	cd $(TAP) && $(RATE_VERILATOR) $(TAP_OPTIONS) $(TAP_DEFINES) -Mdir obj -o tap_sim \
		$(addprefix $(CURDIR)/,tb/rate/rate_top.v tb/top/harness.v tb/models/sdram_model.v tb/tap/tap_main.cpp) \
		> build.log 2>&1 || { tail -n 20 build.log; exit 1; }

host-tap-build: $(TAP)/obj/tap_sim

host-tap: $(DFLC) $(TAP)/obj/tap_sim
	python3 tb/tap/run.py --build $(TAP) --dflc $(DFLC) --source-hash $(SOURCE_HASH) --record $(TAP)/host_tap.rst
