# Deflate encoder and bit packer: smoke test and out-of-context timing

ENCODER_RTL := rtl/engine/dfl_encoder.v rtl/engine/dfl_packer.v
ENCODER_FPGA_WRAPPERS := rtl/wrappers/fpga/dfl_clock_div2.v rtl/wrappers/fpga/dfl_sram_dp.v
ENCODER_FREQ ?= 67
ENCODER_SEED ?= 1

.PHONY: encoder-smoke encoder-smoke-long encoder-ooc

encoder-smoke: $(BUILD)/model/dflc
	python3 tb/encoder_smoke/run.py --dflc $(BUILD)/model/dflc --out $(BUILD)/encoder/smoke

encoder-smoke-long: $(BUILD)/model/dflc
	python3 tb/encoder_smoke/run.py --long --dflc $(BUILD)/model/dflc --out $(BUILD)/encoder/smoke

$(eval $(call stamp,encoder-ooc,$(ENCODER_RTL) $(ENCODER_FPGA_WRAPPERS) flow/ooc.sh,$(ENCODER_FREQ) $(ENCODER_SEED)))

$(BUILD)/encoder/ooc/report.json: $(BUILD)/stamps/encoder-ooc.sha
	flow/ooc.sh dfl_encoder $(@D) $(ENCODER_FREQ) $(ENCODER_SEED) $(ENCODER_RTL) $(ENCODER_FPGA_WRAPPERS)

encoder-ooc: $(BUILD)/encoder/ooc/report.json
	python3 flow/timing_report.py $< --target $(ENCODER_FREQ)
