// Ethernet CRC-32, one byte per step

`default_nettype none

module dfl_crc32 (
    input  wire [31:0] crc,
    input  wire [7:0]  data,
    output reg  [31:0] next
);

    integer i;

    // Shift the byte in, least significant bit first
    always @(*) begin
        next = crc;
        for (i = 0; i < 8; i = i + 1)
            next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'd0);
    end

endmodule

`default_nettype wire
