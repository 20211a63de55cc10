# Knob controllers against the DELAYF and PLL models

KNOBS_RTL := rtl/shell/dfl_knobs.v rtl/shell/dfl_reset.v rtl/shell/dfl_reset_sync.v rtl/shell/dfl_cdc_sync.v \
	rtl/shell/dfl_rgmii_delay.v rtl/top/dfl_pll.v
KNOBS_TB := tb/knobs/tb_knobs.v tb/models/ecp5_sim.v
KNOBS_OUT := $(BUILD)/knobs

.PHONY: knobs-tb knobs-plant

knobs-tb:
	@mkdir -p $(KNOBS_OUT)
	iverilog -g2012 -o $(KNOBS_OUT)/tb_knobs $(KNOBS_TB) $(KNOBS_RTL)
	vvp -n $(KNOBS_OUT)/tb_knobs | tee $(KNOBS_OUT)/tb_knobs.log
	@grep -q "^tb_knobs: PASS" $(KNOBS_OUT)/tb_knobs.log

# Each planted fault must stop the testbench short of its PASS line
knobs-plant:
	@mkdir -p $(KNOBS_OUT)/plant
	@missed=0; \
	for plant in "phase_cycle == 5'd4) begin/phase_cycle == 5'd3) begin" \
	             "delay_direction <= delay_target < delay_reached;/delay_direction <= delay_target > delay_reached;" \
	             "|| (ports_held \&\& (maintenance || sdram_cold || mem_hold));/|| (ports_held \&\& maintenance);" \
	             "sdram_cold_late <= sdram_cold \&\& cold_timer == {HOLD_BITS{1'b0}};/sdram_cold_late <= sdram_cold;"; do \
	    sed "s/$$plant/" rtl/shell/dfl_knobs.v > $(KNOBS_OUT)/plant/dfl_knobs.v; \
	    if cmp -s rtl/shell/dfl_knobs.v $(KNOBS_OUT)/plant/dfl_knobs.v; then echo "knobs-plant: '$$plant' not applied"; missed=1; continue; fi; \
	    iverilog -g2012 -o $(KNOBS_OUT)/plant/tb_knobs $(KNOBS_TB) $(KNOBS_OUT)/plant/dfl_knobs.v \
	        $(filter-out rtl/shell/dfl_knobs.v,$(KNOBS_RTL)) || { missed=1; continue; }; \
	    if vvp -n $(KNOBS_OUT)/plant/tb_knobs > $(KNOBS_OUT)/plant/tb_knobs.log 2>&1 && grep -q "^tb_knobs: PASS" $(KNOBS_OUT)/plant/tb_knobs.log; then \
	        echo "knobs-plant: '$$plant' NOT caught"; missed=1; \
	    else \
	        echo "knobs-plant: '$$plant' caught: $$(grep -m1 -E 'ERROR|dfl_knobs:|FAIL' $(KNOBS_OUT)/plant/tb_knobs.log)"; \
	    fi; \
	done; exit $$missed
