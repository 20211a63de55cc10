// MAC receive registers

`default_nettype none

module dfl_mac_rx_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rb_req_valid,
    output wire        rb_req_ready,
    input  wire        rb_req_write,
    input  wire [15:0] rb_req_addr,
    input  wire [31:0] rb_req_wdata,
    output reg         rb_rsp_valid,
    output reg  [31:0] rb_rsp_rdata,
    output reg         rb_rsp_error,

    output reg         inband_off,
    output reg  [1:0]  forced_speed,
    output reg  [47:0] device_mac,

    input  wire [7:0]  link_status,
    input  wire [15:0] stream,
    input  wire        stream_open,
    input  wire        draining,
    input  wire [31:0] committed_block,
    input  wire [7:0]  abort_code,
    input  wire [7:0]  abort_count,
    input  wire [19:0] in_write,
    input  wire [19:0] in_commit,
    input  wire [31:0] credit_total,
    input  wire [47:0] host_mac,
    input  wire        host_mac_known,
    input  wire        count_frame,
    input  wire        count_fcs_error,
    input  wire        count_drop,
    input  wire        count_ack
);

    reg [31:0] frames;
    reg [31:0] fcs_errors;
    reg [31:0] drops;
    reg [31:0] acks;
    reg [31:0] read_value;
    reg        read_known;

    reg        alive;
    wire       mine = rb_req_addr[15:12] == 4'h5 && rb_req_addr[11:6] == 6'd0 && rb_req_addr[1:0] == 2'd0;

    assign rb_req_ready = alive;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            alive <= 1'b0;
        else
            alive <= 1'b1;
    end

    // Decode reads
    always @(*) begin
        read_known = mine;
        case (rb_req_addr[5:2])
            4'h0: read_value = {24'd0, link_status};
            4'h1: read_value = {29'd0, forced_speed, inband_off};
            4'h2: read_value = {16'd0, device_mac[47:32]};
            4'h3: read_value = device_mac[31:0];
            4'h4: read_value = {14'd0, draining, stream_open, stream};
            4'h5: read_value = committed_block;
            4'h6: read_value = {16'd0, abort_count, abort_code};
            4'h7: read_value = frames;
            4'h8: read_value = fcs_errors;
            4'h9: read_value = drops;
            4'hA: read_value = acks;
            4'hB: read_value = {12'd0, in_write};
            4'hC: read_value = {12'd0, in_commit};
            4'hD: read_value = credit_total;
            4'hE: read_value = {15'd0, host_mac_known, host_mac[47:32]};
            default: read_value = host_mac[31:0];
        endcase
    end

    wire writable = mine && rb_req_addr[5:2] >= 4'h1 && rb_req_addr[5:2] <= 4'h3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_rsp_valid <= 1'b0;
            rb_rsp_rdata <= 32'd0;
            rb_rsp_error <= 1'b0;
            inband_off   <= 1'b0;
            forced_speed <= 2'd2;
            device_mac   <= 48'h0200_0000_0001;
            frames       <= 32'd0;
            fcs_errors   <= 32'd0;
            drops        <= 32'd0;
            acks         <= 32'd0;
        end else begin
            rb_rsp_valid <= rb_req_valid && alive;
            rb_rsp_rdata <= 32'd0;
            rb_rsp_error <= 1'b0;

            // Answer one access per cycle
            if (rb_req_valid && alive && rb_req_write) begin
                rb_rsp_error <= !writable;
                if (writable) begin
                    case (rb_req_addr[3:2])
                        2'd1: {forced_speed, inband_off} <= rb_req_wdata[2:0];
                        2'd2: device_mac[47:32] <= rb_req_wdata[15:0];
                        default: device_mac[31:0] <= rb_req_wdata;
                    endcase
                end
            end else if (rb_req_valid && alive) begin
                rb_rsp_rdata <= read_known ? read_value : 32'd0;
                rb_rsp_error <= !read_known;
            end

            // Count events
            if (count_frame)
                frames <= frames + 1'b1;
            if (count_fcs_error)
                fcs_errors <= fcs_errors + 1'b1;
            if (count_drop)
                drops <= drops + 1'b1;
            if (count_ack)
                acks <= acks + 1'b1;
        end
    end

endmodule

`default_nettype wire
