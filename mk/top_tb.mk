# Top-level testbench and the release simulation checks

TOP_TB := $(BUILD)/top_tb
TOP_TB_RUN := python3 tb/top/run.py
TOP_TB_RTL := $(sort $(wildcard rtl/top/*.v rtl/shell/*.v rtl/engine/*.v rtl/wrappers/fpga/*.v))
TOP_TB_MODELS := tb/top/harness.v tb/top/engine_recorder.v tb/top/held_data_check.v tb/models/sdram_model.v tb/models/ecp5_sim.v tb/unit/dp16kd_model.v
TOP_TB_SOURCES := $(TOP_TB_RTL) $(TOP_TB_MODELS) tb/top/run.py
TOP_TB_JOBS ?= 2

# Wall-clock limit of one test of the full set. The longest tests simulate
# several milliseconds and run for close to an hour in the coverage build
# when six share the machine.
TOP_TB_TIMEOUT ?= 5400

# Simulation values of top-level parameters, also synthesized into the netlist,
# and the board trace delay of the harness
TOP_TB_PARAMETERS := LOSS_CYCLES=250 STABLE_CYCLES=500 PARTIAL_TIMEOUT_MS=2
TOP_TB_BOARD := BOARD_DELAY_NS=0.5
TOP_TB_BUILD := $(TOP_TB_RUN) build $(foreach p,$(TOP_TB_PARAMETERS) $(TOP_TB_BOARD),--parameter $(p))

.PHONY: top-tb-build top-tb-short top-tb-full top-coverage netlist-smoke four-state four-state-plant

# Verilator builds
$(eval $(call stamp,top-tb,$(TOP_TB_SOURCES),$(TOP_TB_BUILD)))

$(TOP_TB)/verilator/simulator: $(BUILD)/stamps/top-tb.sha
	$(TOP_TB_BUILD) --out $(@D)

$(TOP_TB)/coverage/simulator: $(BUILD)/stamps/top-tb.sha
	$(TOP_TB_BUILD) --coverage --out $(@D)

top-tb-build: $(TOP_TB)/verilator/simulator

# Test sets
top-tb-short: $(DFLC) $(TOP_TB)/verilator/simulator
	$(TOP_TB_RUN) run --set short --build $(TOP_TB)/verilator --jobs $(TOP_TB_JOBS) --timeout 600

top-tb-full: $(DFLC) $(TOP_TB)/verilator/simulator
	$(TOP_TB_RUN) run --set full --build $(TOP_TB)/verilator --jobs $(TOP_TB_JOBS) --timeout $(TOP_TB_TIMEOUT)

# Line coverage of the RTL over the full set
top-coverage: $(DFLC) $(TOP_TB)/coverage/simulator
	rm -rf $(TOP_TB)/results_coverage
	$(TOP_TB_RUN) run --set full --build $(TOP_TB)/coverage --results results_coverage --jobs $(TOP_TB_JOBS) --timeout $(TOP_TB_TIMEOUT); \
	status=$$?; \
	$(TOP_TB_RUN) coverage --results $(TOP_TB)/results_coverage --record $(TOP_TB)/coverage.tsv \
	    --gaps $(TOP_TB)/coverage_gaps.rst && exit $$status

# Basic test on the synthesized netlist
$(eval $(call stamp,top-tb-netlist,$(TOP_TB_RTL) mk/top_tb.mk,$(TOP_TB_PARAMETERS)))

$(TOP_TB)/netlist/dfl_top.v: $(BUILD)/stamps/top-tb-netlist.sha
	@mkdir -p $(@D)
	@echo "netlist-smoke: synthesizing dfl_top with $(TOP_TB_PARAMETERS), log in $(@D)/synth.log"
	yosys -q -l $(@D)/synth.log -p "read_verilog -DFPGA $(TOP_TB_RTL); \
		chparam $(foreach p,$(TOP_TB_PARAMETERS),-set $(subst =, ,$(p))) dfl_top; \
		synth_ecp5 -nowidelut -top dfl_top; write_verilog -noattr $@.new"
	mv $@.new $@

TOP_TB_NETLIST_SOURCES := tb/top/harness.v tb/models/sdram_model.v tb/top/netlist_cells.v tb/top/netlist_io.v \
                          tb/top/netlist_public.vlt tb/models/ecp5_sim.v tb/unit/dp16kd_model.v tb/top/run.py

$(TOP_TB)/netlist_sim/simulator: $(TOP_TB)/netlist/dfl_top.v $(TOP_TB_NETLIST_SOURCES)
	$(TOP_TB_RUN) build --netlist $< --parameter $(TOP_TB_BOARD) --out $(@D)

netlist-smoke: $(DFLC) $(TOP_TB)/netlist_sim/simulator
	$(TOP_TB_RUN) run --tests basic --netlist --build $(TOP_TB)/netlist_sim --results results_netlist --jobs 1 --timeout 14400

# Unknown outputs after reset, in Icarus
$(TOP_TB)/four_state/four_state.vvp: $(TOP_TB_SOURCES) tb/top/four_state.v mk/top_tb.mk
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s four_state $(foreach p,$(TOP_TB_PARAMETERS) $(TOP_TB_BOARD),-P four_state.$(p)) $(foreach library,rtl/top rtl/shell rtl/engine rtl/wrappers/fpga,-y $(library)) \
		-l tb/models/ecp5_sim.v -l tb/unit/dp16kd_model.v tb/top/harness.v tb/models/sdram_model.v tb/top/four_state.v

four-state: $(TOP_TB)/four_state/four_state.vvp
	@echo "four-state: Icarus run of the top level, log in $(TOP_TB)/four_state/run.log"
	vvp -n $< > $(TOP_TB)/four_state/run.log; status=$$?; \
	grep -v "^sdram_model" $(TOP_TB)/four_state/run.log | tail -n 25; \
	grep -q "^[0-9]* passed, 0 failed" $(TOP_TB)/four_state/run.log && exit $$status || exit 1

# The same run with an unknown forced onto usb_wr_n, which must fail
four-state-plant: $(TOP_TB)/four_state/four_state.vvp
	@echo "four-state-plant: Icarus run with +plant, log in $(TOP_TB)/four_state/plant.log"
	vvp -n $< +plant > $(TOP_TB)/four_state/plant.log; status=$$?; \
	grep -v "^sdram_model" $(TOP_TB)/four_state/plant.log | tail -n 6; \
	if [ $$status -ne 0 ] && grep -q "^four_state: usb_wr_n unknown" $(TOP_TB)/four_state/plant.log; then \
	    echo "four-state-plant: the planted unknown was found"; \
	else \
	    echo "four-state-plant: FAILED, the planted unknown was not found"; exit 1; \
	fi
