# Trace line-up: top-level record, ASIC-view engine replay and capture check

LINEUP_RUN := python3 tb/lineup/lineup.py
export LINEUP_BUILD := $(abspath $(BUILD)/lineup)

.PHONY: lineup-build lineup-test lineup-replay

# The script rebuilds only when a source changes
lineup-build:
	$(LINEUP_RUN) build --out $(LINEUP_BUILD)

lineup-test: model-bin top-tb-build lineup-build
	DFLC=$(abspath $(DFLC)) python3 tb/top/run.py run --tests trace_lines_up --build $(BUILD)/top_tb/verilator --results results_lineup --jobs 1

# Replay a record of an earlier run, for example
# make lineup-replay RECORD=build/top_tb/results_lineup/trace_lines_up/engine_record.txt
lineup-replay: lineup-build
	@test -n "$(RECORD)" || { echo "lineup-replay: set RECORD to an engine_record.txt"; exit 1; }
	$(LINEUP_RUN) replay --record $(RECORD) --events $(LINEUP_BUILD)/replay_events.txt --input-delay $(or $(INPUT_DELAY),0)
