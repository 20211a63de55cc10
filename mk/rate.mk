# Full-length line-rate runs of the top level, outside CI

RATE := $(BUILD)/rate
RATE_JOBS ?= 3
RATE_RTL := $(sort $(wildcard rtl/top/*.v rtl/shell/*.v rtl/engine/*.v rtl/wrappers/fpga/*.v))
RATE_SOURCES := $(RATE_RTL) tb/top/harness.v tb/models/sdram_model.v tb/models/ecp5_sim.v tb/unit/dp16kd_model.v \
                tb/rate/rate_top.v tb/rate/rate_main.cpp

# The top-level testbench's clock-loss values and board delay, with the
# product's 100 ms partial-block timeout, because a host that waits for
# credit leaves a partial block open for some milliseconds
RATE_PARAMETERS := $(foreach p,LOSS_CYCLES=250 STABLE_CYCLES=500 BOARD_DELAY_NS=0.5,-G$(p))

# Verilator with --timing, because the SDRAM model's output delays set the
# read capture cycle and the PLL model makes the clocks from the reference
RATE_VERILATOR := verilator --cc --exe --build --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	--x-assign fast --x-initial unique +libext+.v --timescale 1ns/1ps -j $(RATE_JOBS) -O3 \
	--top-module rate_top $(RATE_PARAMETERS) -CFLAGS "-O2 -std=c++17" -LDFLAGS -lz \
	$(foreach library,rtl/top rtl/shell rtl/engine rtl/wrappers/fpga,-y $(CURDIR)/$(library)) \
	-v $(CURDIR)/tb/models/ecp5_sim.v -v $(CURDIR)/tb/unit/dp16kd_model.v

.PHONY: top-rate top-rate-disturb top-rate-drain top-rate-build

$(eval $(call stamp,top-rate,$(RATE_SOURCES),$(RATE_VERILATOR)))

$(RATE)/obj/rate_sim: $(BUILD)/stamps/top-rate.sha
	@mkdir -p $(RATE)
	@echo "top-rate: building the Verilator model, log in $(RATE)/build.log"
	cd $(RATE) && $(RATE_VERILATOR) -Mdir obj -o rate_sim \
		$(addprefix $(CURDIR)/,tb/rate/rate_top.v tb/top/harness.v tb/models/sdram_model.v tb/rate/rate_main.cpp) \
		> build.log 2>&1 || { tail -n 20 build.log; exit 1; }

top-rate-build: $(RATE)/obj/rate_sim

top-rate: $(DFLC) $(RATE)/obj/rate_sim
	python3 tb/rate/run.py --set corpus --build $(RATE) --dflc $(DFLC) --jobs $(RATE_JOBS) --record $(RATE)/top_rate.rst

top-rate-disturb: $(DFLC) $(RATE)/obj/rate_sim
	python3 tb/rate/run.py --set disturb --build $(RATE) --dflc $(DFLC) --jobs $(RATE_JOBS) --record $(RATE)/top_rate_disturb.rst

# One run on one core, about 560 ms of simulated time, because filling the
# 32 MiB input ring takes 280 ms of line rate and draining it about as long
top-rate-drain: $(DFLC) $(RATE)/obj/rate_sim
	python3 tb/rate/run.py --set drain --build $(RATE) --dflc $(DFLC) --jobs 1 --record $(RATE)/top_rate_drain.rst
