# Trace unit: testbench, planted faults and out-of-context timing

TRACE_RTL_DIR ?= rtl/shell
TRACE_RTL := $(addprefix $(TRACE_RTL_DIR)/,dfl_trace_unit.v dfl_trace.v dfl_trace_writer.v) \
	$(sort $(wildcard $(TRACE_RTL_DIR)/dfl_cdc_*.v))
TRACE_TB := tb/trace/tb_trace.v tb/trace/spool_responder.v
TRACE_OUT := $(BUILD)/trace
TRACE_CORE_FREQ ?= 67
TRACE_MEM_FREQ ?= 167
TRACE_OOC_SEED ?= 1

.PHONY: trace-tb trace-faults trace-ooc trace-ooc-seeds trace-coverage trace-snapshot

$(eval $(call stamp,trace-tb,$(TRACE_RTL) $(TRACE_TB),verilator $(TRACE_RTL_DIR)))

$(TRACE_OUT)/verilator/Vtb_trace: $(BUILD)/stamps/trace-tb.sha
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module tb_trace -Mdir $(@D) flow/lint.vlt $(TRACE_TB) $(TRACE_RTL) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

trace-tb: $(TRACE_OUT)/verilator/Vtb_trace
	TRACE_RTL_DIR=$(TRACE_RTL_DIR) tb/trace/run.sh $(TRACE_OUT)

# Line coverage of the units that the trace unit instantiates
TRACE_COVERED := dfl_trace_unit.v dfl_trace.v dfl_trace_writer.v dfl_cdc_fifo.v dfl_cdc_pair.v \
	dfl_cdc_gray.v dfl_cdc_sync.v

$(TRACE_OUT)/coverage/Vtb_trace: $(BUILD)/stamps/trace-tb.sha
	@mkdir -p $(@D)
	verilator --binary --timing --coverage-line -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module tb_trace -Mdir $(@D) flow/lint.vlt $(TRACE_TB) $(TRACE_RTL) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

trace-coverage: $(TRACE_OUT)/coverage/Vtb_trace
	rm -f $(TRACE_OUT)/coverage/seed*.dat
	for seed in 1 2 3; do \
		echo "coverage: seed $$seed"; \
		$< +seed=$$seed +verilator+coverage+file+$(TRACE_OUT)/coverage/seed$$seed.dat > $(TRACE_OUT)/coverage/seed$$seed.log || exit 1; \
	done
	verilator_coverage --write-info $(TRACE_OUT)/coverage/trace.info $(TRACE_OUT)/coverage/seed*.dat
	tb/trace/line_coverage.py $(TRACE_OUT)/coverage/trace.info $(TRACE_COVERED)

trace-faults:
	TRACE_RTL_DIR=$(TRACE_RTL_DIR) tb/trace/plant.sh $(TRACE_OUT)/faults

$(eval $(call stamp,trace-ooc,$(TRACE_RTL) flow/ooc.sh,$(TRACE_MEM_FREQ) $(TRACE_OOC_SEED) $(TRACE_RTL_DIR)))

# ooc.sh judges both clocks at the mem125 target, so its verdict is replaced
# by the per-clock check below; a run that writes no report still fails there
$(TRACE_OUT)/ooc/report.json: $(BUILD)/stamps/trace-ooc.sha
	rm -f $@
	-flow/ooc.sh dfl_trace_unit $(@D) $(TRACE_MEM_FREQ) $(TRACE_OOC_SEED) $(TRACE_RTL)

trace-ooc: $(TRACE_OUT)/ooc/report.json
	-python3 flow/timing_report.py $< --paths 3
	tb/trace/clock_targets.py $< core_clk=$(TRACE_CORE_FREQ) mem_clk=$(TRACE_MEM_FREQ)

# Four seeds side by side, each clock judged at its own target
TRACE_SEEDS ?= 1 2 3 4

trace-ooc-seeds:
	flow/ooc_seeds.sh dfl_trace_unit $(TRACE_OUT)/seeds $(TRACE_MEM_FREQ) "$(TRACE_SEEDS)" \
	    "core_clk=$(TRACE_CORE_FREQ) mem_clk=$(TRACE_MEM_FREQ)" $(TRACE_RTL)

# Export the committed RTL, so that a recorded run names exactly what it measured
trace-snapshot:
	rm -rf $(TRACE_OUT)/snapshot
	mkdir -p $(TRACE_OUT)/snapshot
	git archive HEAD rtl/shell | tar -x -C $(TRACE_OUT)/snapshot
	git rev-parse HEAD > $(TRACE_OUT)/snapshot/COMMIT
	@echo "snapshot of $$(cat $(TRACE_OUT)/snapshot/COMMIT): make <target> TRACE_RTL_DIR=$(TRACE_OUT)/snapshot/rtl/shell"
