# USB bridge out of context

.PHONY: usb-ooc-seeds

USB_OUT := $(BUILD)/usb
USB_FREQ ?= 133.33
USB_CORE_FREQ ?= 66.67
USB_MEM_FREQ ?= 166.67
USB_REF_FREQ ?= 33.33
USB_SEEDS ?= 1 2 3 4
USB_HOST_RTL := rtl/shell/dfl_regbus_host.v rtl/shell/dfl_cdc_sync.v rtl/shell/dfl_cdc_handshake.v \
                rtl/shell/dfl_cdc_pulse.v rtl/shell/dfl_cdc_pair.v

# Time the command decoder and the host port, each on four seeds. The pin
# cells of dfl_usb need top-level pads, so the bridge cannot be placed alone
# as one unit. Targets 1 to 6 of the host port run on core, core, mem, tx,
# rx and ref.
usb-ooc-seeds:
	flow/ooc_seeds.sh dfl_usb_command $(USB_OUT)/seeds/command $(USB_FREQ) "$(USB_SEEDS)" \
	    "clk=$(USB_FREQ)" rtl/shell/dfl_usb_command.v
	flow/ooc_seeds.sh dfl_regbus_host $(USB_OUT)/seeds/host $(USB_FREQ) "$(USB_SEEDS)" \
	    "clk=$(USB_FREQ) target_clk[0]=$(USB_CORE_FREQ) target_clk[1]=$(USB_CORE_FREQ) target_clk[2]=$(USB_MEM_FREQ) target_clk[3]=$(USB_MEM_FREQ) target_clk[4]=$(USB_MEM_FREQ) target_clk[5]=$(USB_REF_FREQ)" \
	    $(USB_HOST_RTL)
