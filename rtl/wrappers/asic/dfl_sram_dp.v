// Two-port SRAM macro, behavioral view

module dfl_sram_dp #(
    parameter WIDTH = 18,
    parameter DEPTH = 1024,
    parameter ABITS = $clog2(DEPTH)
) (
    input  wire             clk,

    input  wire             a_en,
    input  wire             a_we,
    input  wire [ABITS-1:0] a_addr,
    input  wire [WIDTH-1:0] a_wdata,
    output reg  [WIDTH-1:0] a_rdata,

    input  wire             b_en,
    input  wire             b_we,
    input  wire [ABITS-1:0] b_addr,
    input  wire [WIDTH-1:0] b_wdata,
    output reg  [WIDTH-1:0] b_rdata
);

    reg [WIDTH-1:0] mem [0:DEPTH-1];
    reg [WIDTH-1:0] a_array;
    reg [WIDTH-1:0] b_array;

`ifndef SYNTHESIS
    // Fill like a macro at power-up
    integer i;
    /* verilator lint_off UNUSEDSIGNAL */
    integer seed;
    reg [63:0] noise;
    /* verilator lint_on UNUSEDSIGNAL */
    initial begin
        seed = 1;
        if ($value$plusargs("dfl_sram_seed=%d", seed)) ;
        for (i = 0; i < DEPTH; i = i + 1) begin
            noise = {$random(seed), $random(seed)};
`ifdef DFL_SRAM_ZERO
            noise = 64'd0;
`endif
            if ($test$plusargs("dfl_sram_zero"))
                noise = 64'd0;
            mem[i] = noise[WIDTH-1:0];
        end
    end
`endif

    wire same_addr = a_en && b_en && (a_addr == b_addr);

    // Read data is defined only two cycles after an enabled read that is not a
    // write and does not meet a write of the other port. Everything else gives X
    // so that a testbench sees any use of it.
    always @(posedge clk) begin
        if (a_en && a_we)
            mem[a_addr] <= (same_addr && b_we) ? {WIDTH{1'bx}} : a_wdata;
        if (b_en && b_we)
            mem[b_addr] <= (same_addr && a_we) ? {WIDTH{1'bx}} : b_wdata;

        if (a_en && !a_we && !(same_addr && b_we))
            a_array <= mem[a_addr];
        else
            a_array <= {WIDTH{1'bx}};

        if (b_en && !b_we && !(same_addr && a_we))
            b_array <= mem[b_addr];
        else
            b_array <= {WIDTH{1'bx}};

        a_rdata <= a_array;
        b_rdata <= b_array;
    end

endmodule
