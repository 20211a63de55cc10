// SDRAM trace events

`default_nettype none

module dfl_trace_sdram #(
    parameter WAIT_LIMIT = 1024,
    parameter EVENT_GAP  = 40
) (
    input  wire        mem_clk,
    input  wire        mem_rst_n,
    input  wire        mem_refresh,
    input  wire [6:0]  mem_grants,
    input  wire [6:0]  mem_waiting,

    input  wire        core_clk,
    input  wire        core_rst_n,
    output reg         ev_valid,
    output reg  [3:0]  ev_code,
    output reg  [15:0] ev_data
);

    localparam WAIT_BITS = $clog2(WAIT_LIMIT + 1);
    localparam [WAIT_BITS-1:0] LIMIT = WAIT_LIMIT;

    integer port, timed_port, search_port;

    // Cross the refresh pulse, the grant toggles and the waiting flags
    // The grants of one port are at least three mem125 cycles (24 ns) apart,
    // longer than a core cycle, so no two toggles fall between two samples.
    wire       refresh;
    wire [6:0] grants;
    wire [6:0] waiting;

    dfl_cdc_pulse u_refresh (
        .src_clk   (mem_clk),
        .src_rst_n (mem_rst_n),
        .src_pulse (mem_refresh),
        .dst_clk   (core_clk),
        .dst_rst_n (core_rst_n),
        .dst_pulse (refresh)
    );

    dfl_cdc_sync #(.WIDTH(14), .STAGES(3)) u_ports (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     ({mem_grants, mem_waiting}),
        .q     ({grants, waiting})
    );

    // Time each wait from the head request to its grant
    reg  [6:0]           grants_last;
    reg  [WAIT_BITS-1:0] wait_count [0:6];
    reg  [6:0]           reached;
    reg  [6:0]           pending;
    reg  [15:0]          refreshes;
    wire [6:0]           granted = grants ^ grants_last;

    always @(*)
        for (port = 0; port < 7; port = port + 1)
            reached[port] = waiting[port] && !granted[port] && wait_count[port] == LIMIT - 1'b1;

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            grants_last <= 7'd0;
            for (timed_port = 0; timed_port < 7; timed_port = timed_port + 1)
                wait_count[timed_port] <= {WAIT_BITS{1'b0}};
        end else begin
            grants_last <= grants;
            for (timed_port = 0; timed_port < 7; timed_port = timed_port + 1)
                if (!waiting[timed_port] || granted[timed_port])
                    wait_count[timed_port] <= {WAIT_BITS{1'b0}};
                else if (wait_count[timed_port] != LIMIT)
                    wait_count[timed_port] <= wait_count[timed_port] + 1'b1;
        end

    // Send a refresh at once and a long wait when no refresh is due
    // A wait leaves at least EVENT_GAP cycles after the last event, so the
    // front end never holds more than a wait and a refresh of this source.
    reg [2:0] first;
    reg       any;
    reg [5:0] gap;
    wire      wait_sent = !refresh && any && gap == 6'd0;

    always @(*) begin
        first = 3'd0;
        any = 1'b0;
        for (search_port = 6; search_port >= 0; search_port = search_port - 1)
            if (pending[search_port]) begin
                first = search_port[2:0];
                any = 1'b1;
            end
    end

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            pending   <= 7'd0;
            refreshes <= 16'd0;
            gap       <= 6'd0;
            ev_valid  <= 1'b0;
            ev_code   <= 4'd0;
            ev_data   <= 16'd0;
        end else begin
            ev_valid <= refresh || wait_sent;
            if (gap != 6'd0)
                gap <= gap - 6'd1;
            if (refresh || wait_sent)
                gap <= EVENT_GAP - 1;
            if (refresh) begin
                refreshes <= refreshes + 16'd1;
                ev_code   <= 4'd1;
                ev_data   <= refreshes + 16'd1;
                pending   <= pending | reached;
            end else begin
                ev_code <= 4'd2;
                ev_data <= {13'd0, first};
                pending <= (pending & ~({6'd0, wait_sent} << first)) | reached;
            end
        end

endmodule

`default_nettype wire
