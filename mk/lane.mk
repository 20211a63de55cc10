# Match lane: lint, smoke test and out-of-context timing

LANE_RTL := rtl/engine/dfl_lane.v rtl/engine/dfl_lane_bucket.v rtl/engine/dfl_lane_fetch.v \
	rtl/engine/dfl_lane_history.v rtl/engine/dfl_lane_match.v
LANE_ASIC := rtl/wrappers/asic/dfl_sram_dp.v
LANE_FPGA := rtl/wrappers/fpga/dfl_sram_dp.v
LANE_FREQ ?= 67
LANE_SEED ?= 1

.PHONY: lane-lint lane-smoke lane-smoke-long lane-ooc lane-ooc-seeds

lane-lint:
	verilator --lint-only -Wall --top-module dfl_lane $(LANE_RTL) $(LANE_ASIC)
	yosys -q -p "read_verilog $(LANE_RTL) $(LANE_ASIC); hierarchy -check -top dfl_lane; proc; check -assert"
	yosys -q -p "read_slang --top dfl_lane $(LANE_RTL) $(LANE_ASIC); hierarchy -check -top dfl_lane; proc; check -assert"
	@echo "lane-lint: clean"

lane-smoke: $(BUILD)/model/dflc
	python3 tb/lane_smoke/run.py --dflc $(BUILD)/model/dflc --out $(BUILD)/lane/smoke

lane-smoke-long: $(BUILD)/model/dflc
	python3 tb/lane_smoke/run.py --long --dflc $(BUILD)/model/dflc --out $(BUILD)/lane/smoke

$(eval $(call stamp,lane-ooc,$(LANE_RTL) $(LANE_FPGA) flow/ooc.sh,$(LANE_FREQ) $(LANE_SEED)))

$(BUILD)/lane/ooc/report.json: $(BUILD)/stamps/lane-ooc.sha
	flow/ooc.sh dfl_lane $(@D) $(LANE_FREQ) $(LANE_SEED) $(LANE_RTL) $(LANE_FPGA)

lane-ooc: $(BUILD)/lane/ooc/report.json
	python3 flow/timing_report.py $< --target $(LANE_FREQ)

# Four seeds side by side, each judged at the lane's target
LANE_SEEDS ?= 1 2 3 4

lane-ooc-seeds:
	flow/ooc_seeds.sh dfl_lane $(BUILD)/lane/seeds $(LANE_FREQ) "$(LANE_SEEDS)" - $(LANE_RTL) $(LANE_FPGA)
