// Reset sequencer

`default_nettype none

module dfl_reset #(
    parameter POWER_ON_CYCLES = 255,
    parameter LOCK_CYCLES = 250,
    parameter PULSE_CYCLES = 64,
    parameter CONTENTS_CYCLES = 1000,
    parameter POWER_WAIT_CYCLES = 1365
) (
    input  wire       clk_ref,
    input  wire       reset_pin_n,

    output wire       ref_rst,
    output wire       pll_reset,
    input  wire       pll_lock,

    input  wire       rx_clock_lost,
    input  wire       rx_clock_stable,
    input  wire       usb_clock_lost,
    input  wire       usb_clock_stable,

    // One toggle per domain from the host port: core, mem, tx, rx, usb
    input  wire [4:0] request_toggle,

    output wire [4:0] hold,
    output wire [4:0] stopped,
    output wire [4:0] in_reset,
    output reg        pll_locked,

    // SDRAM contents lost, until the controller has initialized the memory,
    // and the power-up wait that the controller's next start must include
    output reg        sdram_cold,
    output reg        power_wait,
    input  wire       sdram_initialized,
    output wire       initialized_ref,

    // Maintenance mode and the knobs' hold of mem
    input  wire       maintenance,
    input  wire       mem_hold,

    // Event toggles for the host port counters
    input  wire       rx_lost_event,
    output reg        rx_loss_toggle,
    output reg        pll_loss_toggle
);

    localparam CORE = 0;
    localparam MEM = 1;
    localparam TX = 2;
    localparam RX = 3;
    localparam USB = 4;

    localparam POWER_BITS = $clog2(POWER_ON_CYCLES + 1);
    localparam LOCK_BITS = $clog2(LOCK_CYCLES + 1);
    localparam PULSE_BITS = $clog2(PULSE_CYCLES + 1);

    // Synchronize the reset pin
    reg pin_cdc_meta;
    reg pin_sync_n;

    initial begin
        pin_cdc_meta = 1'b0;
        pin_sync_n = 1'b0;
    end

    always @(posedge clk_ref) begin
        pin_cdc_meta <= reset_pin_n;
        pin_sync_n   <= pin_cdc_meta;
    end

    // Stretch the pin and power-up into the ref reset
    reg [POWER_BITS-1:0] power_count;
    reg ref_rst_q;

    initial begin
        power_count = {POWER_BITS{1'b0}};
        ref_rst_q = 1'b1;
    end

    always @(posedge clk_ref) begin
        if (!pin_sync_n)
            power_count <= {POWER_BITS{1'b0}};
        else if (power_count != POWER_ON_CYCLES[POWER_BITS-1:0])
            power_count <= power_count + 1'b1;
        ref_rst_q <= !pin_sync_n || power_count != POWER_ON_CYCLES[POWER_BITS-1:0];
    end

    assign ref_rst = ref_rst_q;
    assign pll_reset = ref_rst_q;

    // Wait for a settled PLL lock
    reg lock_cdc_meta;
    reg lock_sync;
    reg pll_down;
    reg [LOCK_BITS-1:0] lock_count;

    initial begin
        lock_cdc_meta = 1'b0;
        lock_sync = 1'b0;
        pll_down = 1'b1;
        lock_count = {LOCK_BITS{1'b0}};
    end

    always @(posedge clk_ref) begin
        lock_cdc_meta <= pll_lock;
        lock_sync     <= lock_cdc_meta;
        pll_down      <= ref_rst_q || !lock_sync;
        if (ref_rst_q || !lock_sync)
            lock_count <= {LOCK_BITS{1'b0}};
        else if (lock_count != LOCK_CYCLES[LOCK_BITS-1:0])
            lock_count <= lock_count + 1'b1;
    end

    wire pll_settled = lock_count == LOCK_CYCLES[LOCK_BITS-1:0];

    initial pll_locked = 1'b0;

    always @(posedge clk_ref)
        pll_locked <= pll_settled;

    // Time the outage of LOCK. An outage of CONTENTS_CYCLES or more
    // postpones too many refreshes, so the SDRAM contents count as lost. An
    // outage of POWER_WAIT_CYCLES or more stops the SDRAM clock for eight
    // refresh intervals after the last refresh, and the controller then
    // repeats its power-up wait. The reset pin stops LOCK too, so its
    // outage is timed the same way.
    localparam OUTAGE_BITS = $clog2(POWER_WAIT_CYCLES + 1);

    reg [OUTAGE_BITS-1:0] outage_count;
    reg initialized_cdc_meta;
    reg initialized_sync;

    initial begin
        outage_count = {OUTAGE_BITS{1'b0}};
        initialized_cdc_meta = 1'b0;
        initialized_sync = 1'b0;
        sdram_cold = 1'b1;
        power_wait = 1'b1;
    end

    wire contents_lost = outage_count >= CONTENTS_CYCLES[OUTAGE_BITS-1:0];
    wire clock_stopped_long = outage_count == POWER_WAIT_CYCLES[OUTAGE_BITS-1:0];

    always @(posedge clk_ref) begin
        initialized_cdc_meta <= sdram_initialized;
        initialized_sync     <= initialized_cdc_meta;
        if (lock_sync)
            outage_count <= {OUTAGE_BITS{1'b0}};
        else if (!clock_stopped_long)
            outage_count <= outage_count + 1'b1;
        if (ref_rst_q || contents_lost || maintenance || mem_hold)
            sdram_cold <= 1'b1;
        else if (initialized_sync)
            sdram_cold <= 1'b0;

        // Every other start meets a memory that is still initialized and may
        // have a row open, so it skips the wait to close the row within
        // tRAS max
        if (clock_stopped_long)
            power_wait <= 1'b1;
        else if (initialized_sync)
            power_wait <= 1'b0;
    end

    assign initialized_ref = initialized_sync;

    // Count each loss of lock and of the receive clock
    reg settled_last;

    initial begin
        settled_last = 1'b0;
        rx_loss_toggle = 1'b0;
        pll_loss_toggle = 1'b0;
    end

    always @(posedge clk_ref) begin
        settled_last <= pll_settled;
        if (settled_last && !pll_settled)
            pll_loss_toggle <= !pll_loss_toggle;
        if (rx_lost_event)
            rx_loss_toggle <= !rx_loss_toggle;
    end

    // Detect host requests
    reg [4:0] request_cdc_meta;
    reg [4:0] request_sync;
    reg [4:0] request_last;

    initial begin
        request_cdc_meta = 5'd0;
        request_sync = 5'd0;
        request_last = 5'd0;
    end

    always @(posedge clk_ref) begin
        request_cdc_meta <= request_toggle;
        request_sync     <= request_cdc_meta;
        request_last     <= request_sync;
    end

    wire [4:0] request = request_sync ^ request_last;

    // Time one fixed pulse per domain
    reg [5*PULSE_BITS-1:0] pulse_count;
    reg [4:0] pulse_active;
    integer domain;

    initial begin
        pulse_count = {5*PULSE_BITS{1'b0}};
        pulse_active = 5'd0;
    end

    always @(posedge clk_ref) begin
        for (domain = 0; domain < 5; domain = domain + 1) begin
            if (ref_rst_q || request[domain])
                pulse_count[domain*PULSE_BITS +: PULSE_BITS] <= PULSE_CYCLES[PULSE_BITS-1:0];
            else if (pulse_count[domain*PULSE_BITS +: PULSE_BITS] != {PULSE_BITS{1'b0}})
                pulse_count[domain*PULSE_BITS +: PULSE_BITS] <= pulse_count[domain*PULSE_BITS +: PULSE_BITS] - 1'b1;
            pulse_active[domain] <= ref_rst_q || request[domain]
                                    || pulse_count[domain*PULSE_BITS +: PULSE_BITS] > 1;
        end
    end

    // Combine the causes of each domain
    wire [4:0] hold_next = {
        pulse_active[USB] || !usb_clock_stable,
        pulse_active[RX]  || !rx_clock_stable,
        pulse_active[TX]  || !pll_settled,
        pulse_active[MEM] || !pll_settled || mem_hold,
        pulse_active[CORE] || !pll_settled
    };
    wire [4:0] stopped_next = {usb_clock_lost, rx_clock_lost, pll_down, pll_down, pll_down};

    // Keep a registered copy of either cause for the status registers,
    // because a gate between two flops must not feed a synchronizer
    reg [4:0] hold_q;
    reg [4:0] stopped_q;
    reg [4:0] in_reset_q;

    initial begin
        hold_q = 5'h1F;
        stopped_q = 5'h1F;
        in_reset_q = 5'h1F;
    end

    always @(posedge clk_ref) begin
        hold_q     <= hold_next;
        stopped_q  <= stopped_next;
        in_reset_q <= hold_next | stopped_next;
    end

    assign hold = hold_q;
    assign stopped = stopped_q;
    assign in_reset = in_reset_q;

endmodule

`default_nettype wire
