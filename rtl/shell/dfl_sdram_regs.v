// SDRAM registers and access port

`default_nettype none

module dfl_sdram_regs #(
    parameter PORTS = 7
) (
    input  wire             clk,
    input  wire             rst_n,

    // Register bus target
    input  wire             rb_req_valid,
    output wire             rb_req_ready,
    input  wire             rb_req_write,
    input  wire [15:0]      rb_req_addr,
    input  wire [31:0]      rb_req_wdata,
    output reg              rb_rsp_valid,
    output reg  [31:0]      rb_rsp_rdata,
    output reg              rb_rsp_error,

    // Status from the controller and arbiter
    input  wire             running,
    input  wire             cold,
    input  wire [PORTS-1:0] port_up,
    input  wire             refresh_strobe,
    input  wire             refresh_late,
    input  wire [1:0]       beats,
    input  wire [PORTS-1:0] granted,
    input  wire [PORTS-1:0] lost,

    // Access port, one burst at a time
    output reg              access_valid,
    output reg              access_write,
    output wire [20:0]      access_addr,
    input  wire             access_pop,
    input  wire             beat_pop,
    output wire [63:0]      beat_data,
    output wire [7:0]       beat_mask,
    input  wire             read_push,
    input  wire [63:0]      read_data,
    input  wire             ack
);

    localparam [11:0] REG_ERRORS      = 12'h008;
    localparam [11:0] REG_ACCESS_ADDR = 12'h040;
    localparam [11:0] REG_ACCESS_LOW  = 12'h044;
    localparam [11:0] REG_ACCESS_HIGH = 12'h048;
    localparam [11:0] REG_ACCESS_CMD  = 12'h04C;
    localparam COUNTERS = PORTS + 3;
    localparam [3:0] REFRESH_COUNTER = PORTS;
    localparam [3:0] CYCLE_COUNTER   = PORTS + 1;
    localparam [3:0] BEAT_COUNTER    = PORTS + 2;

    integer p;

    reg         alive;
    reg         error_refresh;
    reg [PORTS-1:0] error_lost;
    reg [23:0]  word_addr;
    reg [63:0]  word;
    reg         busy;
    reg [2:0]   beat_index;

    // Register each request and answer it one cycle later
    reg         take;
    reg         req_write;
    reg  [15:0] req_addr;
    reg  [31:0] req_wdata;
    reg         command_known;
    reg  [3:0]  host_index;
    reg         take_counter;

    // Map a register address to its counter as the request is taken, so
    // that the decode drives only flops
    reg  [3:0]  counter_index;
    reg         counter_hit;

    always @(*) begin
        counter_hit   = 1'b1;
        counter_index = {1'b0, rb_req_addr[4:2]};
        case (rb_req_addr[11:0])
            12'h004: counter_index = REFRESH_COUNTER;
            12'h010: counter_index = CYCLE_COUNTER;
            12'h014: counter_index = BEAT_COUNTER;
            default: counter_hit = rb_req_addr[11:5] == 7'd1 && rb_req_addr[4:2] < PORTS && rb_req_addr[1:0] == 2'd0;
        endcase
        if (rb_req_write || rb_req_addr[15:12] != 4'h3)
            counter_hit = 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take          <= 1'b0;
            req_write     <= 1'b0;
            req_addr      <= 16'd0;
            req_wdata     <= 32'd0;
            command_known <= 1'b0;
            host_index    <= 4'd0;
            take_counter  <= 1'b0;
        end else begin
            take         <= rb_req_valid && alive;
            take_counter <= rb_req_valid && alive && counter_hit;
            if (rb_req_valid) begin
                req_write     <= rb_req_write;
                req_addr      <= rb_req_addr;
                req_wdata     <= rb_req_wdata;
                command_known <= rb_req_wdata == 32'd1 || rb_req_wdata == 32'd2;
                host_index    <= counter_index;
            end
        end
    end

    wire [11:0] offset = req_addr[11:0];
    wire        mine   = req_addr[15:12] == 4'h3;

    // Refuse a write to the access registers while an access runs, and a
    // command other than read (1) or write (2)
    wire access_register = offset == REG_ACCESS_ADDR || offset == REG_ACCESS_LOW ||
                           offset == REG_ACCESS_HIGH || offset == REG_ACCESS_CMD;
    wire write_done      = offset == REG_ERRORS ||
                           (access_register && !busy && (offset != REG_ACCESS_CMD || command_known));
    wire write_now       = take && mine && req_write && write_done;
    wire start           = write_now && offset == REG_ACCESS_CMD;

    assign rb_req_ready = alive;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            alive <= 1'b0;
        else
            alive <= 1'b1;
    end

    // Keep the event counters in distributed RAM. Each event sets a pending
    // bit one cycle later, through a register, and the lowest pending
    // counter is picked, read and written back stepped over three cycles.
    // Grants come at most every third cycle and a host read delays a pick by
    // one cycle, so no count is lost. Cycles and beats are counted in units
    // of 256 through 8-bit prescalers. The pick clears the lowest pending
    // bit by a two's-complement mask rather than by decoding its index.
    reg  [31:0]         counter_ram [0:15];
    reg  [COUNTERS-1:0] pending;
    reg  [7:0]          cycle_low;
    reg  [7:0]          beat_low;
    reg  [4:0]          sweep;
    reg  [3:0]          serve;
    reg                 host_read;
    reg  [3:0]          host_read_index;
    reg                 picked;
    reg  [3:0]          pick_index;
    reg                 stepping;
    reg  [3:0]          step_index;
    reg  [31:0]         step_value;
    wire [8:0]          beat_sum = {1'b0, beat_low} + {7'd0, beats};
    wire [COUNTERS-1:0] events = {beat_sum[8], cycle_low == 8'hFF, refresh_strobe, granted};
    wire                sweeping = !sweep[4];
    wire [COUNTERS-1:0] one = {{(COUNTERS-1){1'b0}}, 1'b1};
    reg  [COUNTERS-1:0] events_q;
    wire [COUNTERS-1:0] lowest = pending & (~pending + one);
    wire                pick_now = pending != 0 && !sweeping && !take_counter;
    wire [3:0]          read_index = host_read ? host_read_index : pick_index;
    wire [31:0]         counter_out = counter_ram[read_index];

    // Pick the lowest pending counter. The port counters come first, so a
    // grant's count is written back before the next grant of that port.
    always @(*) begin
        serve = 4'd0;
        for (p = COUNTERS - 1; p >= 0; p = p - 1)
            if (pending[p])
                serve = p[3:0];
    end

    // Clear the counters after each mem reset, then pick, read, and write back stepped
    always @(posedge clk) begin
        if (sweeping)
            counter_ram[sweep[3:0]] <= 32'd0;
        else if (stepping)
            counter_ram[step_index] <= step_value + 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            picked          <= 1'b0;
            pick_index      <= 4'd0;
            stepping        <= 1'b0;
            step_index      <= 4'd0;
            step_value      <= 32'd0;
            host_read       <= 1'b0;
            host_read_index <= 4'd0;
        end else begin
            picked          <= pick_now;
            pick_index      <= serve;
            stepping        <= picked;
            step_index      <= pick_index;
            step_value      <= counter_out;
            host_read       <= take_counter;
            host_read_index <= host_index;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending   <= {COUNTERS{1'b0}};
            events_q  <= {COUNTERS{1'b0}};
            cycle_low <= 8'd0;
            beat_low  <= 8'd0;
            sweep     <= 5'd0;
        end else begin
            if (sweeping)
                sweep <= sweep + 1'b1;
            cycle_low <= cycle_low + 1'b1;
            beat_low <= beat_sum[7:0];
            events_q <= events;
            pending  <= (pending & ~(pick_now ? lowest : {COUNTERS{1'b0}})) | events_q;
        end
    end

    // Keep error flags until written with 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_refresh <= 1'b0;
            error_lost    <= {PORTS{1'b0}};
        end else begin
            if (write_now && offset == REG_ERRORS) begin
                error_refresh <= (error_refresh & ~req_wdata[0]) | refresh_late;
                error_lost    <= (error_lost & ~req_wdata[8 +: PORTS]) | lost;
            end else begin
                error_refresh <= error_refresh | refresh_late;
                error_lost    <= error_lost | lost;
            end
        end
    end

    // Run one burst for a word access
    assign access_addr = word_addr[23:3];
    assign beat_data   = word;
    reg [7:0] beat_mask_q;

    // Present each beat's mask one cycle after its pop, as the block RAM ports do
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            beat_mask_q <= 8'd0;
        else
            beat_mask_q <= (beat_pop && beat_index == word_addr[2:0]) ? 8'hFF : 8'h00;

    assign beat_mask   = beat_mask_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_addr    <= 24'd0;
            word         <= 64'd0;
            busy         <= 1'b0;
            access_valid <= 1'b0;
            access_write <= 1'b0;
            beat_index   <= 3'd0;
        end else begin
            if (write_now) begin
                if (offset == REG_ACCESS_ADDR)
                    word_addr <= req_wdata[23:0];
                if (offset == REG_ACCESS_LOW)
                    word[31:0] <= req_wdata;
                if (offset == REG_ACCESS_HIGH)
                    word[63:32] <= req_wdata;
            end
            if (start) begin
                busy         <= 1'b1;
                access_valid <= 1'b1;
                access_write <= req_wdata[1];
                beat_index   <= 3'd0;
            end
            if (access_pop)
                access_valid <= 1'b0;
            if (beat_pop || read_push)
                beat_index <= beat_index + 1'b1;
            if (read_push && beat_index == word_addr[2:0])
                word <= read_data;
            if ((ack && access_write) || (read_push && !access_write && beat_index == 3'd7))
                busy <= 1'b0;
        end
    end

    // Show the port flags from a register, because they come through the
    // crossings' reset logic from all over the unit
    reg [PORTS-1:0] port_up_q;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            port_up_q <= {PORTS{1'b0}};
        else
            port_up_q <= port_up;

    // Select the read word
    reg [31:0] read_word;
    reg        read_known;

    always @(*) begin
        read_word  = 32'd0;
        read_known = 1'b1;
        case (offset[6:2])
            5'h00: read_word = {15'd0, busy, {(8 - PORTS){1'b0}}, port_up_q, 6'd0, cold, running};
            5'h01: read_word = counter_out;
            5'h02: read_word = {{(24 - PORTS){1'b0}}, error_lost, 7'd0, error_refresh};
            5'h04, 5'h05, 5'h08, 5'h09, 5'h0A, 5'h0B, 5'h0C, 5'h0D, 5'h0E:
                   read_word = counter_out;
            5'h10: read_word = {8'd0, word_addr};
            5'h11: read_word = word[31:0];
            5'h12: read_word = word[63:32];
            5'h13: read_word = {31'd0, busy};
            default: read_known = 1'b0;
        endcase
        if (offset[11:7] != 5'd0 || offset[1:0] != 2'd0)
            read_known = 1'b0;
    end

    // Answer one cycle after the counter read. A write is judged when it is
    // taken, because the access it starts sets busy before the answer.
    reg answer;
    reg refused;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer       <= 1'b0;
            refused      <= 1'b0;
            rb_rsp_valid <= 1'b0;
            rb_rsp_rdata <= 32'd0;
            rb_rsp_error <= 1'b0;
        end else begin
            answer       <= take;
            refused      <= !write_done;
            rb_rsp_valid <= answer;
            rb_rsp_rdata <= (answer && mine && !req_write && read_known) ? read_word : 32'd0;
            rb_rsp_error <= answer && (!mine || (req_write ? refused : !read_known));
        end
    end

endmodule

`default_nettype wire
