# Trace unit: testbench, planted faults and out-of-context timing

TRACE_RTL := rtl/shell/dfl_trace_unit.v rtl/shell/dfl_trace.v rtl/shell/dfl_trace_writer.v \
	$(sort $(wildcard rtl/shell/dfl_cdc_*.v))
TRACE_TB := tb/trace/tb_trace.v tb/trace/spool_responder.v
TRACE_OUT := $(BUILD)/trace
TRACE_CORE_FREQ ?= 67
TRACE_MEM_FREQ ?= 167
TRACE_OOC_SEED ?= 1

.PHONY: trace-tb trace-faults trace-ooc

$(eval $(call stamp,trace-tb,$(TRACE_RTL) $(TRACE_TB),verilator))

$(TRACE_OUT)/verilator/Vtb_trace: $(BUILD)/stamps/trace-tb.sha
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module tb_trace -Mdir $(@D) flow/lint.vlt $(TRACE_TB) $(TRACE_RTL) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

trace-tb: $(TRACE_OUT)/verilator/Vtb_trace
	tb/trace/run.sh $(TRACE_OUT)

trace-faults:
	tb/trace/plant.sh $(TRACE_OUT)/faults

$(eval $(call stamp,trace-ooc,$(TRACE_RTL) flow/ooc.sh,$(TRACE_MEM_FREQ) $(TRACE_OOC_SEED)))

# ooc.sh judges both clocks at the mem125 target, so its verdict is replaced
# by the per-clock check below; a run that writes no report still fails there
$(TRACE_OUT)/ooc/report.json: $(BUILD)/stamps/trace-ooc.sha
	rm -f $@
	-flow/ooc.sh dfl_trace_unit $(@D) $(TRACE_MEM_FREQ) $(TRACE_OOC_SEED) $(TRACE_RTL)

trace-ooc: $(TRACE_OUT)/ooc/report.json
	-python3 flow/timing_report.py $< --paths 3
	tb/trace/clock_targets.py $< core_clk=$(TRACE_CORE_FREQ) mem_clk=$(TRACE_MEM_FREQ)
