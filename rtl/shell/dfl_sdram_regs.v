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
    input  wire [PORTS-1:0] port_up,
    input  wire             refresh_strobe,
    input  wire             refresh_late,
    input  wire             beat_strobe,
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
    localparam [11:0] REG_CONTROL     = 12'h00C;
    localparam [11:0] REG_ACCESS_ADDR = 12'h040;
    localparam [11:0] REG_ACCESS_LOW  = 12'h044;
    localparam [11:0] REG_ACCESS_HIGH = 12'h048;
    localparam [11:0] REG_ACCESS_CMD  = 12'h04C;

    integer p;

    reg         alive;
    reg [31:0]  refreshes;
    reg [31:0]  cycles;
    reg [31:0]  beats;
    reg [31:0]  requests [0:PORTS-1];
    reg         error_refresh;
    reg [PORTS-1:0] error_lost;
    reg [23:0]  word_addr;
    reg [63:0]  word;
    reg         busy;
    reg [2:0]   beat_index;

    wire [11:0] offset = rb_req_addr[11:0];
    wire        take   = rb_req_valid && alive;
    wire        mine   = rb_req_addr[15:12] == 4'h3;
    wire        clear  = take && mine && rb_req_write && offset == REG_CONTROL && rb_req_wdata[0];
    wire        start  = take && mine && rb_req_write && offset == REG_ACCESS_CMD && !busy &&
                         rb_req_wdata[1:0] != 2'b00;

    assign rb_req_ready = alive;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            alive <= 1'b0;
        else
            alive <= 1'b1;
    end

    // Count refreshes, cycles, bus beats and grants
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refreshes <= 32'd0;
            cycles    <= 32'd0;
            beats     <= 32'd0;
            for (p = 0; p < PORTS; p = p + 1)
                requests[p] <= 32'd0;
        end else begin
            if (refresh_strobe)
                refreshes <= refreshes + 1'b1;
            if (clear) begin
                cycles <= 32'd0;
                beats  <= 32'd0;
                for (p = 0; p < PORTS; p = p + 1)
                    requests[p] <= 32'd0;
            end else begin
                cycles <= cycles + 1'b1;
                if (beat_strobe)
                    beats <= beats + 1'b1;
                for (p = 0; p < PORTS; p = p + 1)
                    if (granted[p])
                        requests[p] <= requests[p] + 1'b1;
            end
        end
    end

    // Keep error flags until written with 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_refresh <= 1'b0;
            error_lost    <= {PORTS{1'b0}};
        end else begin
            if (take && mine && rb_req_write && offset == REG_ERRORS) begin
                error_refresh <= error_refresh & ~rb_req_wdata[0];
                error_lost    <= error_lost & ~rb_req_wdata[8 +: PORTS];
            end
            if (refresh_late)
                error_refresh <= 1'b1;
            error_lost <= error_lost | lost;
        end
    end

    // Run one burst for a word access
    assign access_addr = word_addr[23:3];
    assign beat_data   = word;
    assign beat_mask   = beat_index == word_addr[2:0] ? 8'hFF : 8'h00;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_addr    <= 24'd0;
            word         <= 64'd0;
            busy         <= 1'b0;
            access_valid <= 1'b0;
            access_write <= 1'b0;
            beat_index   <= 3'd0;
        end else begin
            if (take && mine && rb_req_write && !busy) begin
                if (offset == REG_ACCESS_ADDR)
                    word_addr <= rb_req_wdata[23:0];
                if (offset == REG_ACCESS_LOW)
                    word[31:0] <= rb_req_wdata;
                if (offset == REG_ACCESS_HIGH)
                    word[63:32] <= rb_req_wdata;
            end
            if (start) begin
                busy         <= 1'b1;
                access_valid <= 1'b1;
                access_write <= rb_req_wdata[1];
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

    // Select the read word
    reg [31:0] read_word;
    reg        read_known;

    always @(*) begin
        read_word  = 32'd0;
        read_known = 1'b1;
        case (offset[6:2])
            5'h00: read_word = {15'd0, busy, {(8 - PORTS){1'b0}}, port_up, 7'd0, running};
            5'h01: read_word = refreshes;
            5'h02: read_word = {{(24 - PORTS){1'b0}}, error_lost, 7'd0, error_refresh};
            5'h04: read_word = cycles;
            5'h05: read_word = beats;
            5'h08: read_word = requests[0];
            5'h09: read_word = requests[1];
            5'h0A: read_word = requests[2];
            5'h0B: read_word = requests[3];
            5'h0C: read_word = requests[4];
            5'h0D: read_word = requests[5];
            5'h0E: read_word = requests[6];
            5'h10: read_word = {8'd0, word_addr};
            5'h11: read_word = word[31:0];
            5'h12: read_word = word[63:32];
            5'h13: read_word = {31'd0, busy};
            default: read_known = 1'b0;
        endcase
        if (offset[11:7] != 5'd0 || offset[1:0] != 2'd0)
            read_known = 1'b0;
    end

    // Writable registers
    wire write_known = offset == REG_ERRORS || offset == REG_CONTROL || offset == REG_ACCESS_ADDR ||
                       offset == REG_ACCESS_LOW || offset == REG_ACCESS_HIGH || offset == REG_ACCESS_CMD;

    // Answer in the next cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_rsp_valid <= 1'b0;
            rb_rsp_rdata <= 32'd0;
            rb_rsp_error <= 1'b0;
        end else begin
            rb_rsp_valid <= take;
            rb_rsp_rdata <= (take && mine && !rb_req_write && read_known) ? read_word : 32'd0;
            rb_rsp_error <= take && (!mine || (rb_req_write ? !write_known : !read_known));
        end
    end

endmodule

`default_nettype wire
