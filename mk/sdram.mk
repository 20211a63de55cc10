# SDRAM spool: lint, crossing and spool testbenches, out-of-context timing

SDRAM_CDC_RTL := $(sort $(wildcard rtl/shell/dfl_cdc_*.v))
SDRAM_CORE_RTL := rtl/shell/dfl_spool.v rtl/shell/dfl_spool_port.v rtl/shell/dfl_spool_arbiter.v \
	rtl/shell/dfl_sdram_ctrl.v rtl/shell/dfl_sdram_regs.v $(SDRAM_CDC_RTL)
SDRAM_RTL := rtl/shell/dfl_sdram.v rtl/shell/dfl_sdram_pins.v $(SDRAM_CORE_RTL)
SDRAM_TB := tb/sdram/tb_spool.v tb/sdram/spool_user.v tb/models/sdram_model.v tb/models/ecp5_sim.v
SDRAM_FREQ ?= 167
SDRAM_SEED ?= 1
SDRAM_OUT := $(BUILD)/sdram

.PHONY: sdram-lint sdram-cdc sdram-tb sdram-tb-verilator sdram-model sdram-ooc sdram-ooc-seeds sdram-test sdram-plant sdram-timing-sweep

test: sdram-test
lint: sdram-lint

sdram-test: sdram-lint sdram-cdc sdram-tb sdram-tb-verilator sdram-arbiter sdram-model

sdram-lint:
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module dfl_sdram flow/lint.vlt $(SDRAM_RTL) -v tb/models/ecp5_sim.v
	@echo "sdram-lint: clean"

sdram-cdc:
	@mkdir -p $(SDRAM_OUT)
	iverilog -g2005 -o $(SDRAM_OUT)/tb_cdc tb/sdram/tb_cdc.v $(SDRAM_CDC_RTL)
	vvp -n $(SDRAM_OUT)/tb_cdc | tee $(SDRAM_OUT)/tb_cdc.log
	@grep -q "^cdc: PASS" $(SDRAM_OUT)/tb_cdc.log
	iverilog -g2005 -DBLOCK_RAM=1 -o $(SDRAM_OUT)/tb_cdc_block tb/sdram/tb_cdc.v $(SDRAM_CDC_RTL)
	vvp -n $(SDRAM_OUT)/tb_cdc_block | tee $(SDRAM_OUT)/tb_cdc_block.log
	@grep -q "^cdc: PASS" $(SDRAM_OUT)/tb_cdc_block.log

sdram-tb:
	@mkdir -p $(SDRAM_OUT)
	iverilog -g2005-sv -s tb_spool -o $(SDRAM_OUT)/tb_spool $(SDRAM_TB) $(SDRAM_RTL)
	vvp -n $(SDRAM_OUT)/tb_spool | tee $(SDRAM_OUT)/tb_spool.log
	@grep -q "^tb_spool: PASS" $(SDRAM_OUT)/tb_spool.log

# The same testbench in Verilator, with DQ as one net
sdram-tb-verilator:
	@mkdir -p $(SDRAM_OUT)/verilator
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module tb_spool -Mdir $(SDRAM_OUT)/verilator flow/lint.vlt $(SDRAM_TB) $(SDRAM_RTL)
	$(SDRAM_OUT)/verilator/Vtb_spool | tee $(SDRAM_OUT)/tb_spool_verilator.log
	@grep -q "^tb_spool: PASS" $(SDRAM_OUT)/tb_spool_verilator.log

# The SDRAM model's own tRAS checks on commands that break them
sdram-model:
	@mkdir -p $(SDRAM_OUT)
	iverilog -g2005-sv -s tb_model_ras -o $(SDRAM_OUT)/tb_model_ras tb/sdram/tb_model_ras.v tb/models/sdram_model.v
	vvp -n $(SDRAM_OUT)/tb_model_ras | tee $(SDRAM_OUT)/tb_model_ras.log
	@grep -q "^tb_model_ras: PASS" $(SDRAM_OUT)/tb_model_ras.log

# The arbiter alone, with two ports that are ready only some of the time
SDRAM_ARBITER_SEED ?= 1

.PHONY: sdram-arbiter

sdram-arbiter:
	@mkdir -p $(SDRAM_OUT)
	iverilog -g2005 -s tb_arbiter -o $(SDRAM_OUT)/tb_arbiter tb/sdram/tb_arbiter.v rtl/shell/dfl_spool_arbiter.v
	vvp -n $(SDRAM_OUT)/tb_arbiter +seed=$(SDRAM_ARBITER_SEED) | tee $(SDRAM_OUT)/tb_arbiter.log
	@grep -q "^tb_arbiter: PASS" $(SDRAM_OUT)/tb_arbiter.log

$(eval $(call stamp,sdram-ooc,$(SDRAM_CORE_RTL) flow/ooc.sh,$(SDRAM_FREQ) $(SDRAM_SEED)))

$(SDRAM_OUT)/ooc/report.json: $(BUILD)/stamps/sdram-ooc.sha
	flow/ooc.sh dfl_spool $(@D) $(SDRAM_FREQ) $(SDRAM_SEED) $(SDRAM_CORE_RTL)

sdram-ooc: $(SDRAM_OUT)/ooc/report.json
	python3 flow/timing_report.py $< --target $(SDRAM_FREQ) --paths 3

# Four seeds side by side, one core each, every seed reported before the verdict
SDRAM_SEEDS ?= 1 2 3 4

sdram-ooc-seeds:
	flow/ooc_seeds.sh dfl_spool $(SDRAM_OUT)/seeds $(SDRAM_FREQ) "$(SDRAM_SEEDS)" - $(SDRAM_CORE_RTL)

sdram-plant:
	tb/sdram/plant.sh $(SDRAM_OUT)/plant

# Reads and commands over clock shifts and board traces against the interface
# budget, a release step
sdram-timing-sweep:
	python3 tb/sdram/timing_sweep.py --out $(SDRAM_OUT)/sweep --jobs 2 --table $(SDRAM_OUT)/sweep/table.rst
