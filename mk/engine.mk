# Engine top: smoke test with a behavioral spool memory and out-of-context timing

ENGINE_RTL := $(sort $(wildcard rtl/engine/*.v))
ENGINE_FPGA_WRAPPERS := $(sort $(wildcard rtl/wrappers/fpga/*.v))
ENGINE_FREQ ?= 67
ENGINE_SEED ?= 1
ENGINE_SMOKE_JOBS ?= 7

.PHONY: engine-smoke engine-smoke-long engine-smoke-fpga engine-lane-plant engine-rewind engine-ooc engine-ooc-parts

engine-smoke: $(BUILD)/model/dflc
	python3 tb/encoder_smoke/run_engine.py --dflc $(BUILD)/model/dflc --out $(BUILD)/engine/smoke --jobs $(ENGINE_SMOKE_JOBS)

# Each planted fault of the lane events must fail the plain or the lanes run
engine-lane-plant: $(BUILD)/model/dflc
	tb/encoder_smoke/plant.sh $(BUILD)/engine/plant $(BUILD)/model/dflc

# Bad-record rewind swept against the return of the spool ports, in Verilator
engine-rewind: $(BUILD)/model/dflc
	python3 tb/encoder_smoke/run_engine.py --rewind-sweep --dflc $(BUILD)/model/dflc --out $(BUILD)/engine/rewind

engine-smoke-long: $(BUILD)/model/dflc
	python3 tb/encoder_smoke/run_engine.py --long --dflc $(BUILD)/model/dflc --out $(BUILD)/engine/smoke --jobs $(ENGINE_SMOKE_JOBS)

$(eval $(call stamp,engine-ooc,$(ENGINE_RTL) $(ENGINE_FPGA_WRAPPERS) flow/ooc.sh,$(ENGINE_FREQ) $(ENGINE_SEED)))

$(BUILD)/engine/ooc/full/report.json: $(BUILD)/stamps/engine-ooc.sha
	flow/ooc.sh dfl_engine $(@D) $(ENGINE_FREQ) $(ENGINE_SEED) $(ENGINE_RTL) $(ENGINE_FPGA_WRAPPERS)

engine-ooc: $(BUILD)/engine/ooc/full/report.json
	python3 flow/timing_report.py $< --target $(ENGINE_FREQ)

# Time the scheduler and the reassembly alone
engine-ooc-parts:
	flow/ooc.sh dfl_sched $(BUILD)/engine/ooc/sched $(ENGINE_FREQ) $(ENGINE_SEED) rtl/engine/dfl_sched.v rtl/engine/dfl_sched_turn.v rtl/wrappers/fpga/dfl_sram_dp.v
	flow/ooc.sh dfl_reasm $(BUILD)/engine/ooc/reasm $(ENGINE_FREQ) $(ENGINE_SEED) rtl/engine/dfl_reasm.v rtl/engine/dfl_sched_turn.v

engine-smoke-fpga: $(BUILD)/model/dflc
	python3 tb/encoder_smoke/run_engine.py --view fpga --dflc $(BUILD)/model/dflc --out $(BUILD)/engine/smoke_fpga --jobs $(ENGINE_SMOKE_JOBS)
