// MAC transmit registers

`default_nettype none

module dfl_mac_tx_regs (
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

    output reg         host_override,
    output reg         poll_enable,
    output reg  [4:0]  phy_address,
    output reg  [47:0] host_mac_set,

    output reg         mdio_start,
    output reg         mdio_write,
    output reg  [4:0]  mdio_register,
    output reg  [15:0] mdio_data,
    input  wire        mdio_busy,
    input  wire [15:0] mdio_read_data,
    input  wire        mdio_link,
    input  wire        mdio_link_valid,
    input  wire [15:0] slot_errors,
    input  wire [31:0] error_block,

    input  wire [7:0]  status,
    input  wire [19:0] out_free,
    input  wire [19:0] send_unit,
    input  wire [19:0] out_done,
    input  wire [31:0] unacked_block,
    input  wire        count_output,
    input  wire        count_credit,
    input  wire        count_status,
    input  wire        count_restart
);

    reg [31:0] output_frames;
    reg [31:0] credit_frames;
    reg [31:0] status_frames;
    reg [31:0] restarts;
    reg [31:0] read_value;
    reg        read_known;

    reg        alive;
    wire       mine = rb_req_addr[15:12] == 4'h4 && rb_req_addr[11:6] == 6'd0 && rb_req_addr[1:0] == 2'd0;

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
            4'h0: read_value = {24'd0, status};
            4'h1: read_value = {19'd0, phy_address, 6'd0, poll_enable, host_override};
            4'h2: read_value = {16'd0, host_mac_set[47:32]};
            4'h3: read_value = host_mac_set[31:0];
            4'h4: read_value = output_frames;
            4'h5: read_value = credit_frames;
            4'h6: read_value = status_frames;
            4'h7: read_value = restarts;
            4'h8: read_value = {12'd0, out_free};
            4'h9: read_value = {12'd0, send_unit};
            4'hA: read_value = {12'd0, out_done};
            4'hB: read_value = unacked_block;
            4'hC: read_value = {mdio_busy, 15'd0, mdio_read_data};
            4'hD: read_value = {30'd0, mdio_link_valid, mdio_link};
            4'hE: read_value = {16'd0, slot_errors};
            default: read_value = error_block;
        endcase
    end

    wire [3:0] word = rb_req_addr[5:2];
    wire       writable = mine && (word >= 4'h1 && word <= 4'h3 || word == 4'hC && !mdio_busy);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_rsp_valid  <= 1'b0;
            rb_rsp_rdata  <= 32'd0;
            rb_rsp_error  <= 1'b0;
            host_override <= 1'b0;
            poll_enable   <= 1'b0;
            phy_address   <= 5'd0;
            host_mac_set  <= 48'hFFFF_FFFF_FFFF;
            mdio_start    <= 1'b0;
            mdio_write    <= 1'b0;
            mdio_register <= 5'd0;
            mdio_data     <= 16'd0;
            output_frames <= 32'd0;
            credit_frames <= 32'd0;
            status_frames <= 32'd0;
            restarts      <= 32'd0;
        end else begin
            rb_rsp_valid <= rb_req_valid && alive;
            rb_rsp_rdata <= 32'd0;
            rb_rsp_error <= 1'b0;
            mdio_start   <= 1'b0;

            // Answer one access per cycle; an MDIO command while one runs is refused
            if (rb_req_valid && alive && rb_req_write) begin
                rb_rsp_error <= !writable;
                if (writable) begin
                    case (word)
                        4'h1: begin
                            host_override <= rb_req_wdata[0];
                            poll_enable   <= rb_req_wdata[1];
                            phy_address   <= rb_req_wdata[12:8];
                        end
                        4'h2: host_mac_set[47:32] <= rb_req_wdata[15:0];
                        4'h3: host_mac_set[31:0] <= rb_req_wdata;
                        default: begin
                            mdio_start    <= 1'b1;
                            mdio_write    <= rb_req_wdata[26];
                            mdio_register <= rb_req_wdata[20:16];
                            mdio_data     <= rb_req_wdata[15:0];
                        end
                    endcase
                end
            end else if (rb_req_valid && alive) begin
                rb_rsp_rdata <= read_known ? read_value : 32'd0;
                rb_rsp_error <= !read_known;
            end

            // Count events
            if (count_output)
                output_frames <= output_frames + 1'b1;
            if (count_credit)
                credit_frames <= credit_frames + 1'b1;
            if (count_status)
                status_frames <= status_frames + 1'b1;
            if (count_restart)
                restarts <= restarts + 1'b1;
        end
    end

endmodule

`default_nettype wire
