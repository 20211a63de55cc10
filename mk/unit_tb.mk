# Match lane and encoder unit testbenches

UNIT_TB := $(BUILD)/unit_tb
UNIT_TB_RUN := python3 tb/unit/run_unit.py
UNIT_TB_RTL ?= rtl
UNIT_TB_COMMON := $(wildcard $(UNIT_TB_RTL)/engine/*.v) tb/unit/tb_unit.sv tb/unit/run_unit.py
UNIT_TB_BUILDS := $(foreach view,asic fpga,$(view)_lane $(view)_encoder $(view)_lane_epoch2)
UNIT_TB_SIMULATORS := $(foreach name,$(UNIT_TB_BUILDS),$(UNIT_TB)/$(name)/simulator)
UNIT_TB_ICARUS := $(foreach view,asic fpga,$(UNIT_TB)/$(view)_lane_icarus/simulator $(UNIT_TB)/$(view)_encoder_icarus/simulator)

.PHONY: unit-tb-snapshot unit-tb-build unit-tb-dp16kd unit-tb-short unit-tb-full unit-tb-icarus lane-rate unit-tb-faults

$(eval $(call stamp,unit-tb-asic,$(UNIT_TB_COMMON) $(wildcard $(UNIT_TB_RTL)/wrappers/asic/*.v),verilator asic $(UNIT_TB_RTL)))
$(eval $(call stamp,unit-tb-fpga,$(UNIT_TB_COMMON) $(wildcard $(UNIT_TB_RTL)/wrappers/fpga/*.v) tb/unit/dp16kd_model.v,verilator fpga $(UNIT_TB_RTL)))

unit_tb_kind = --kind $(if $(findstring encoder,$(1)),encoder,lane) --epoch-bits $(if $(findstring epoch2,$(1)),2,16)

$(UNIT_TB)/asic_%/simulator: $(BUILD)/stamps/unit-tb-asic.sha
	$(UNIT_TB_RUN) build --view asic $(call unit_tb_kind,$*) --rtl $(UNIT_TB_RTL) --out $(@D)

$(UNIT_TB)/fpga_%/simulator: $(BUILD)/stamps/unit-tb-fpga.sha
	$(UNIT_TB_RUN) build --view fpga $(call unit_tb_kind,$*) --rtl $(UNIT_TB_RTL) --out $(@D)

$(UNIT_TB)/asic_%_icarus/simulator: $(BUILD)/stamps/unit-tb-asic.sha
	$(UNIT_TB_RUN) build --view asic $(call unit_tb_kind,$*) --simulator icarus --rtl $(UNIT_TB_RTL) --out $(@D)

$(UNIT_TB)/fpga_%_icarus/simulator: $(BUILD)/stamps/unit-tb-fpga.sha
	$(UNIT_TB_RUN) build --view fpga $(call unit_tb_kind,$*) --simulator icarus --rtl $(UNIT_TB_RTL) --out $(@D)

unit-tb-build: $(UNIT_TB_SIMULATORS)

unit-tb-dp16kd:
	@mkdir -p $(UNIT_TB)
	iverilog -g2012 -o $(UNIT_TB)/tb_dp16kd.vvp tb/unit/tb_dp16kd.sv tb/unit/dp16kd_model.v
	vvp -n $(UNIT_TB)/tb_dp16kd.vvp

unit-tb-short: unit-tb-dp16kd $(DFLC) $(UNIT_TB_SIMULATORS)
	$(UNIT_TB_RUN) short --build $(UNIT_TB) --dflc $(DFLC)

unit-tb-full: $(DFLC) $(UNIT_TB_SIMULATORS)
	$(UNIT_TB_RUN) full --build $(UNIT_TB) --dflc $(DFLC)

unit-tb-icarus: $(DFLC) $(UNIT_TB_ICARUS)
	$(UNIT_TB_RUN) icarus --build $(UNIT_TB) --dflc $(DFLC)

lane-rate: $(DFLC) $(UNIT_TB)/asic_lane/simulator $(UNIT_TB)/fpga_lane/simulator
	$(UNIT_TB_RUN) rate --build $(UNIT_TB) --dflc $(DFLC) --rtl $(UNIT_TB_RTL) --record $(UNIT_TB)/lane_rate_table.rst

unit-tb-faults: $(DFLC)
	python3 tb/unit/faults.py run --rtl $(UNIT_TB_RTL) --build $(UNIT_TB) --dflc $(DFLC)

# Export the committed RTL, so that a recorded run names exactly what it measured
unit-tb-snapshot:
	rm -rf $(UNIT_TB)/snapshot
	mkdir -p $(UNIT_TB)/snapshot
	git archive HEAD rtl | tar -x -C $(UNIT_TB)/snapshot
	git rev-parse HEAD > $(UNIT_TB)/snapshot/rtl/COMMIT
	@echo "snapshot of $$(cat $(UNIT_TB)/snapshot/rtl/COMMIT): make <target> UNIT_TB_RTL=$(UNIT_TB)/snapshot/rtl"
