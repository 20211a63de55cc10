// MDIO master

`default_nettype none

module dfl_mdio (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        park,

    input  wire        start,
    input  wire        write,
    input  wire [4:0]  phy,
    input  wire [4:0]  register_address,
    input  wire [15:0] write_data,
    output wire        busy,
    output reg  [15:0] read_data,

    input  wire        poll_enable,
    input  wire        tick_ms,
    input  wire        interrupt,
    output reg         poll_link,
    output reg         poll_valid,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_enable,
    input  wire        mdio_in
);

    localparam [3:0] POLL_MS = 4'd10;

    reg        active;
    reg        polling;
    reg        command_pending;
    reg        command_write;
    reg  [4:0] command_register;
    reg [15:0] command_data;
    reg [15:0] shift;
    reg  [5:0] divide;
    reg  [6:0] bit_index;
    reg [63:0] frame;
    reg        reading;
    reg  [3:0] poll_wait;
    reg        poll_due;
    reg        poll_again;

    assign busy = command_pending || (active && !polling);

    // A command that meets a poll waits for it
    wire       falling = divide == 6'd63;
    wire       sample = divide == 6'd31;
    wire       launch = !active && (command_pending || poll_due);
    wire       launch_write = command_pending && command_write;
    wire [4:0] launch_phy = phy;
    wire [4:0] launch_register = command_pending ? command_register : 5'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            polling    <= 1'b0;
            divide     <= 6'd0;
            bit_index  <= 7'd0;
            frame      <= 64'd0;
            reading    <= 1'b0;
            read_data  <= 16'd0;
            poll_wait  <= 4'd0;
            poll_due   <= 1'b0;
            poll_again <= 1'b0;
            poll_link  <= 1'b0;
            poll_valid <= 1'b0;
            command_pending  <= 1'b0;
            command_write    <= 1'b0;
            command_register <= 5'd0;
            command_data     <= 16'd0;
            shift            <= 16'd0;
        end else begin
            if (start && !busy) begin
                command_pending  <= 1'b1;
                command_write    <= write;
                command_register <= register_address;
                command_data     <= write_data;
            end

            // Poll the link bit of the status register every 10 ms
            if (!poll_enable) begin
                poll_due   <= 1'b0;
                poll_again <= 1'b0;
                poll_valid <= 1'b0;
            end else if (tick_ms) begin
                poll_wait <= poll_wait == POLL_MS - 1'b1 ? 4'd0 : poll_wait + 1'b1;
                if (poll_wait == 4'd0)
                    poll_due <= 1'b1;
            end

            // Build the frame: preamble, start, opcode, addresses, turnaround, data
            if (launch) begin
                active    <= 1'b1;
                polling   <= !command_pending;
                poll_due  <= command_pending ? poll_due : 1'b0;
                command_pending <= 1'b0;
                divide    <= 6'd0;
                bit_index <= 7'd0;
                reading   <= !launch_write;
                frame     <= {32'hFFFF_FFFF, 2'b01, launch_write ? 2'b01 : 2'b10, launch_phy, launch_register,
                              2'b10, launch_write ? command_data : 16'd0};
            end else if (active) begin
                divide <= divide + 1'b1;
                if (sample && reading && bit_index > 7'd47)
                    shift <= {shift[14:0], mdio_in};
                if (falling) begin
                    frame     <= {frame[62:0], 1'b0};
                    bit_index <= bit_index + 1'b1;
                    if (bit_index == 7'd63) begin
                        active <= 1'b0;

                        // Read the status again after a cleared link bit,
                        // because the PHY latches a loss that may have ended
                        if (polling && !shift[2] && !poll_again && poll_enable) begin
                            poll_again <= 1'b1;
                            poll_due   <= 1'b1;
                        end else if (polling) begin
                            poll_again <= 1'b0;
                            poll_link  <= shift[2];
                            poll_valid <= 1'b1;
                        end else if (reading) begin
                            read_data <= shift;
                        end
                    end
                end
            end

            // Poll at once on a PHY interrupt
            if (interrupt && poll_enable)
                poll_due <= 1'b1;
        end
    end

    // Pin registers, idle on park
    always @(posedge clk) begin
        if (park) begin
            mdc         <= 1'b0;
            mdio_out    <= 1'b1;
            mdio_enable <= 1'b0;
        end else begin
            mdc         <= active && divide[5];
            mdio_out    <= frame[63];
            mdio_enable <= active && !(reading && bit_index > 7'd45);
        end
    end

endmodule

`default_nettype wire
