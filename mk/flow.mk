# Synthesis, packing, place and route and bitstream of the whole design

FLOW_DIR := $(BUILD)/flow
TOP_RTL := $(sort $(wildcard rtl/top/*.v rtl/shell/*.v rtl/engine/*.v rtl/wrappers/fpga/*.v))
TOP_LPF := constraints/dfl_top.lpf
TOP_NETLIST := $(FLOW_DIR)/synth/dfl_top.json
NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8

# The committed seed, the three others run beside it, and the floorplan script
PNR_SEED := 3
PNR_OTHER_SEEDS := 1 2 4
PNR_FLOORPLAN :=

.PHONY: synth pack pins sides pnr pnr-seeds bitstream check-constraints check-flow cdc-test held-data-list lpf-compare utilization-growth

# Synthesize, redone when the sources or their hash change
SOURCE_HASH := $(shell python3 flow/source_hash.py)

$(eval $(call stamp,synth,$(TOP_RTL) flow/synth.sh flow/check_report.py flow/source_hash.py,$(TOP_RTL) hash $(SOURCE_HASH)))

$(TOP_NETLIST): $(BUILD)/stamps/synth.sha
	SOURCE_HASH=$(SOURCE_HASH) flow/synth.sh $(@D) $(TOP_RTL) || { rm -f $@; exit 1; }

synth: $(TOP_NETLIST)

# Pack for the device
$(eval $(call stamp,pack,$(TOP_LPF) flow/check_report.py,$(NEXTPNR)))

$(FLOW_DIR)/pack/report.json: $(TOP_NETLIST) $(BUILD)/stamps/pack.sha
	@mkdir -p $(@D)
	@echo "pack: packing $(TOP_NETLIST), log in $(@D)/pack.log"
	$(NEXTPNR) --json $(TOP_NETLIST) --lpf $(TOP_LPF) --pack-only --report $@.new --log $(@D)/pack.log -q
	python3 flow/check_report.py --report $@.new --log $(@D)/pack.log
	mv $@.new $@

pack: $(FLOW_DIR)/pack/report.json

# Check pins against the package and the board plan
pins: $(TOP_NETLIST)
	python3 flow/check_pins.py $(TOP_LPF) --plan doc/pins.rst --netlist $(TOP_NETLIST)
	python3 flow/test_check_pins.py

check-constraints:
	python3 flow/check_pins.py $(TOP_LPF) --plan doc/pins.rst
	python3 flow/test_check_pins.py

check-flow:
	python3 flow/check_flow.py

cdc-test:
	python3 flow/test_cdc_report.py

# Held-data crossings of the netlist against the word checks of the top-level
# testbench, then again with the response checks left out, which must fail
HELD_CHECKER := tb/top/held_data_check.v

held-data-list: $(TOP_NETLIST)
	@mkdir -p $(FLOW_DIR)/held
	sed '/^bind dfl_cdc_handshake [a-z_]* #(.WIDTH(RSP_WIDTH))/,/^);/d' $(HELD_CHECKER) > $(FLOW_DIR)/held/one_left_out.v
	python3 flow/held_crossings.py --netlist $(TOP_NETLIST) --lpf $(TOP_LPF) --checker $(HELD_CHECKER) \
	    --refuse $(FLOW_DIR)/held/one_left_out.v

# Check that every same-clock signal between the MAC, the SDRAM side and the
# bridge runs register to register or through a crossing. The three units
# keep their hierarchy in a netlist of their own, so that their ports show.
$(FLOW_DIR)/sides/dfl_top.json: $(BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_verilog -DFPGA $(TOP_RTL); hierarchy -top dfl_top; \
	    setattr -mod -set keep_hierarchy 1 dfl_top/u_mac %M; setattr -mod -set keep_hierarchy 1 dfl_top/u_sdram %M; \
	    setattr -mod -set keep_hierarchy 1 dfl_top/u_usb %M; synth_ecp5 -nowidelut -top dfl_top -json $@.new"
	mv $@.new $@

sides: $(FLOW_DIR)/sides/dfl_top.json
	python3 flow/side_paths.py $< --side mac=u_mac --side sdram=u_sdram --side bridge=u_usb \
	    --list $(FLOW_DIR)/sides/signals.txt

# Place and route on the committed seed
$(eval $(call stamp,pnr,$(TOP_LPF) $(PNR_FLOORPLAN) flow/pnr.sh flow/check_report.py flow/timing_report.py,$(NEXTPNR) $(PNR_FLOORPLAN)))

# A run that misses keeps its report and log, but leaves no passed mark
$(FLOW_DIR)/pnr/passed: $(TOP_NETLIST) $(BUILD)/stamps/pnr.sha
	@rm -f $@
	flow/pnr.sh $(TOP_NETLIST) $(TOP_LPF) $(@D) $(PNR_SEED) $(PNR_FLOORPLAN); status=$$?; \
	python3 flow/cdc_report.py --netlist $(TOP_NETLIST) --report $(@D)/report.json --routed $(@D)/routed.json \
	    --lpf $(TOP_LPF) --list $(@D)/crossings.tsv || status=1; \
	python3 flow/placement_plot.py $(@D)/routed.json $(@D)/placement.png || status=1; \
	python3 flow/utilization.py $(@D)/routed.json --rst $(@D)/utilization.rst || status=1; \
	python3 flow/crossing_table.py $(@D)/crossings.tsv --rst $(@D)/crossings.rst --run "the committed seed" || status=1; \
	exit $$status
	@touch $@

pnr: $(FLOW_DIR)/pnr/passed

# Compare the committed seed with three others, all four at once
$(FLOW_DIR)/seed-%/status: $(TOP_NETLIST) $(BUILD)/stamps/pnr.sha
	@mkdir -p $(@D)
	flow/pnr.sh $(TOP_NETLIST) $(TOP_LPF) $(@D) $* $(PNR_FLOORPLAN) > $(@D)/summary.txt 2>&1; echo $$? > $@
	@echo "pnr-seeds: seed $* finished with status $$(cat $@)"

pnr-seeds:
	$(MAKE) --no-print-directory -j4 $(foreach seed,$(PNR_SEED) $(PNR_OTHER_SEEDS),$(FLOW_DIR)/seed-$(seed)/status)
	python3 flow/seed_table.py --committed $(PNR_SEED) $(foreach seed,$(PNR_SEED) $(PNR_OTHER_SEEDS),$(FLOW_DIR)/seed-$(seed))

# Pack the bitstream
$(FLOW_DIR)/dfl_top.bit: $(FLOW_DIR)/pnr/passed
	ecppack --compress $(FLOW_DIR)/pnr/dfl_top.config $@

bitstream: $(FLOW_DIR)/dfl_top.bit

# Pin, I/O standard and clock lines against release 1.0
LPF_REFERENCE := 3c9eae8c0d6c5aa3f2fbf48dd5abd14e8ea99f58

lpf-compare:
	python3 flow/lpf_compare.py $(TOP_LPF) --commit $(LPF_REFERENCE)

# Growth of each lane and of the trace unit over release 1.0, both designs
# synthesized with those units kept as modules
GROWTH_DIR := $(BUILD)/growth
$(eval $(call stamp,growth,$(TOP_RTL) flow/growth_synth.sh,growth))
$(eval $(call stamp,growth-baseline,flow/growth_synth.sh,$(LPF_REFERENCE)))

$(GROWTH_DIR)/current/dfl_top.json: $(BUILD)/stamps/growth.sha
	flow/growth_synth.sh $(@D) $(TOP_RTL)

$(GROWTH_DIR)/release_1_0/dfl_top.json: $(BUILD)/stamps/growth-baseline.sha
	rm -rf $(@D)/src
	mkdir -p $(@D)/src
	git archive $(LPF_REFERENCE) rtl | tar -x -C $(@D)/src
	flow/growth_synth.sh $(@D) $$(ls $(@D)/src/rtl/top/*.v $(@D)/src/rtl/shell/*.v $(@D)/src/rtl/engine/*.v \
	    $(@D)/src/rtl/wrappers/fpga/*.v | sort)

utilization-growth: $(GROWTH_DIR)/release_1_0/dfl_top.json $(GROWTH_DIR)/current/dfl_top.json
	python3 flow/unit_growth.py $^ --label "release 1.0" --plan flow/baseline_release_1_0.tsv \
	    --rst $(GROWTH_DIR)/growth.rst
