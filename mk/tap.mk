# Host tool over a TAP device against the Verilator top level, outside CI

TAP := $(BUILD)/tap
TAP_SOURCES := $(RATE_RTL) tb/top/harness.v tb/models/sdram_model.v tb/models/ecp5_sim.v tb/unit/dp16kd_model.v \
               tb/rate/rate_top.v tb/tap/tap_main.cpp

.PHONY: host-tap host-tap-build

# Build the line-rate top level with the TAP and bridge-socket main
$(eval $(call stamp,host-tap,$(TAP_SOURCES),$(RATE_VERILATOR) -LDFLAGS -pthread))

$(TAP)/obj/tap_sim: $(BUILD)/stamps/host-tap.sha
	@mkdir -p $(TAP)
	@echo "host-tap: building the Verilator model, log in $(TAP)/build.log"
	cd $(TAP) && $(RATE_VERILATOR) -LDFLAGS -pthread -Mdir obj -o tap_sim \
		$(addprefix $(CURDIR)/,tb/rate/rate_top.v tb/top/harness.v tb/models/sdram_model.v tb/tap/tap_main.cpp) \
		> build.log 2>&1 || { tail -n 20 build.log; exit 1; }

host-tap-build: $(TAP)/obj/tap_sim

host-tap: $(DFLC) $(TAP)/obj/tap_sim
	python3 tb/tap/run.py --build $(TAP) --dflc $(DFLC) --record $(TAP)/host_tap.rst
