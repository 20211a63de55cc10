# Host tool over a TAP device against the Verilator top level, outside CI

TAP := $(BUILD)/tap
TAP_SOURCES := $(RATE_RTL) tb/top/harness.v tb/models/sdram_model.v tb/models/ecp5_sim.v tb/unit/dp16kd_model.v \
               tb/rate/rate_top.v tb/tap/tap_main.cpp

.PHONY: host-tap host-tap-build

# Build the line-rate top level with the TAP and bridge-socket main, and the
# source hash that a synthesized image of the same sources carries
TAP_DEFINES := "+define+DFL_SOURCE_HASH=32'h$(SOURCE_HASH)"

$(eval $(call stamp,host-tap,$(TAP_SOURCES),$(RATE_VERILATOR) -LDFLAGS -pthread hash $(SOURCE_HASH)))

$(TAP)/obj/tap_sim: $(BUILD)/stamps/host-tap.sha
	@mkdir -p $(TAP)
	@echo "host-tap: building the Verilator model, log in $(TAP)/build.log"
	cd $(TAP) && $(RATE_VERILATOR) -LDFLAGS -pthread $(TAP_DEFINES) -Mdir obj -o tap_sim \
		$(addprefix $(CURDIR)/,tb/rate/rate_top.v tb/top/harness.v tb/models/sdram_model.v tb/tap/tap_main.cpp) \
		> build.log 2>&1 || { tail -n 20 build.log; exit 1; }

host-tap-build: $(TAP)/obj/tap_sim

host-tap: $(DFLC) $(TAP)/obj/tap_sim
	python3 tb/tap/run.py --build $(TAP) --dflc $(DFLC) --source-hash $(SOURCE_HASH) --record $(TAP)/host_tap.rst
