// RGMII receive

`default_nettype none

module dfl_rgmii_rx (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [4:0] rise,
    input  wire [4:0] fall,

    input  wire       nibble_mode,

    output reg        byte_valid,
    output reg  [7:0] byte_data,
    output reg        frame_end,
    output reg        frame_error,

    output reg        status_link,
    output reg  [1:0] status_speed,
    output reg        status_duplex
);

    wire       data_valid = rise[4];
    wire       data_error = rise[4] ^ fall[4];
    wire [7:0] data_byte = {fall[3:0], rise[3:0]};

    localparam HUNT = 2'd0;
    localparam FRAME = 2'd1;
    localparam SKIP = 2'd2;

    reg [1:0] state;
    reg       high_nibble;
    reg [3:0] low_nibble;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= HUNT;
            high_nibble   <= 1'b0;
            low_nibble    <= 4'd0;
            byte_valid    <= 1'b0;
            byte_data     <= 8'd0;
            frame_end     <= 1'b0;
            frame_error   <= 1'b0;
            status_link   <= 1'b0;
            status_speed  <= 2'd0;
            status_duplex <= 1'b0;
        end else begin
            byte_valid <= 1'b0;
            frame_end  <= 1'b0;

            // Take in-band status between frames
            if (!rise[4] && !fall[4]) begin
                status_link   <= rise[0];
                status_speed  <= rise[2:1];
                status_duplex <= rise[3];
            end

            case (state)
                HUNT: begin
                    frame_error <= 1'b0;
                    high_nibble <= 1'b0;
                    if (data_valid) begin
                        if (nibble_mode) begin
                            if (rise[3:0] == 4'hD)
                                state <= FRAME;
                            else if (rise[3:0] != 4'h5)
                                state <= SKIP;
                        end else begin
                            if (data_byte == 8'hD5)
                                state <= FRAME;
                            else if (data_byte != 8'h55)
                                state <= SKIP;
                        end
                    end
                end
                FRAME: begin
                    if (!data_valid) begin
                        state       <= HUNT;
                        frame_end   <= 1'b1;
                        frame_error <= frame_error || high_nibble;
                    end else begin
                        if (data_error)
                            frame_error <= 1'b1;
                        if (!nibble_mode) begin
                            byte_valid <= 1'b1;
                            byte_data  <= data_byte;
                        end else if (!high_nibble) begin
                            low_nibble  <= rise[3:0];
                            high_nibble <= 1'b1;
                        end else begin
                            byte_valid  <= 1'b1;
                            byte_data   <= {rise[3:0], low_nibble};
                            high_nibble <= 1'b0;
                        end
                    end
                end
                default: begin
                    if (!data_valid)
                        state <= HUNT;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
