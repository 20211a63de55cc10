// SDRAM command sequencer

`default_nettype none

module dfl_sdram_ctrl #(
    parameter INIT_WAIT        = 25000,
    parameter INIT_REFRESHES   = 8,
    parameter REFRESH_INTERVAL = 960,
    parameter CAPTURE_DELAY    = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    // Capture read data one edge after CAPTURE_DELAY
    input  wire        capture_late,

    // Full power-up sequence requested, and finished
    input  wire        cold,
    output reg         initialized,

    // Request from the arbiter
    input  wire        req_valid,
    output wire        req_ready,
    input  wire        req_write,
    input  wire [20:0] req_addr,
    input  wire [2:0]  req_port,

    // Write beats from the granted port
    output wire        wd_pop,
    output wire [2:0]  wd_port,
    output wire [2:0]  data_port,
    input  wire [63:0] wd_data,
    input  wire [7:0]  wd_mask,
    input  wire        wd_drop,

    // Read beats to the granted port
    output reg         rd_push,
    output reg  [2:0]  rd_port,
    output reg  [63:0] rd_data,

    // Write acknowledge
    output wire        ack_valid,
    output wire [2:0]  ack_port,

    // Next pin values
    output reg  [3:0]  pin_command,
    output reg  [12:0] pin_addr,
    output reg  [1:0]  pin_bank,
    output reg  [7:0]  pin_dqm,
    output reg  [63:0] pin_dq,
    output reg         pin_dq_oe,
    input  wire [63:0] pin_dq_in,

    // Status
    output wire        running,
    output wire        refresh_strobe,
    output wire        refresh_late
);

    // Commands as {cs_n, ras_n, cas_n, we_n}
    localparam [3:0] CMD_DESELECT  = 4'b1111;
    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    // Burst of 8, sequential, CAS latency 3, burst writes
    localparam [12:0] MODE_WORD = 13'h033;

    // Timing in 8 ns cycles, each the spacing from one command to the next
    localparam [3:0] T_RCD = 4'd3;
    localparam [3:0] T_RP  = 4'd3;
    localparam [3:0] T_RAS = 4'd6;
    localparam [3:0] T_RC  = 4'd8;
    localparam [3:0] T_RRD = 4'd2;
    localparam [3:0] T_RFC = 4'd9;
    localparam [3:0] T_MRD = 4'd2;
    localparam [3:0] BURST = 4'd8;
    localparam [3:0] READ_TO_PRECHARGE  = BURST;
    localparam [3:0] WRITE_TO_PRECHARGE = BURST + 4'd1;
    // A write waits four cycles after the last read beat so that the
    // memory has released DQ before the pins drive it, one more on the late
    // capture edge
    localparam [3:0] READ_TO_WRITE = 4'd12;
    localparam [3:0] READ_TO_WRITE_LATE = 4'd13;

    localparam READ_DELAY = 4 + CAPTURE_DELAY;

    localparam [2:0] S_POWER     = 3'd0;
    localparam [2:0] S_PRECHARGE = 3'd1;
    localparam [2:0] S_REFRESH   = 3'd2;
    localparam [2:0] S_MODE      = 3'd3;
    localparam [2:0] S_SETTLE    = 3'd4;
    localparam [2:0] S_RUN       = 3'd5;

    localparam WAIT_BITS  = $clog2(INIT_WAIT + 1);
    localparam TIMER_BITS = $clog2(REFRESH_INTERVAL);
    localparam [TIMER_BITS-1:0] TIMER_LAST = REFRESH_INTERVAL - 1;

    integer i;
    integer r;

    reg [2:0]           state;
    reg                 run;
    reg [WAIT_BITS-1:0] init_count;
    reg [3:0]           init_refreshes;

    // Bank state, each wait counter with a flag that it has run out
    reg [3:0]  bank_open;
    reg [12:0] bank_row [0:3];
    reg [3:0]  act_wait [0:3];
    reg [3:0]  pre_wait [0:3];
    reg [3:0]  col_wait [0:3];
    reg [3:0]  act_ready;
    reg [3:0]  pre_ready;
    reg [3:0]  col_ready;
    reg [3:0]  rrd_wait;
    reg [3:0]  read_wait;
    reg [3:0]  write_wait;
    reg        rrd_ready;
    reg        read_ready;
    reg        write_ready;

    // Head request
    reg        head_valid;
    reg        head_known;
    reg        head_write;
    reg [2:0]  head_port;
    reg [1:0]  head_bank;
    reg [12:0] head_row;
    reg [5:0]  head_column;
    reg        head_open;
    reg        head_hit;

    // Refresh debt
    reg [TIMER_BITS-1:0] refresh_timer;
    reg [3:0]  refresh_owed;
    reg        refresh_due;
    reg        refresh_late_q;

    // Command stages ahead of the pins
    reg [3:0]  command_q;
    reg [12:0] address_q;
    reg [1:0]  bank_q;
    reg [3:0]  command_late;
    reg [12:0] address_late;
    reg [1:0]  bank_late;
    reg        wd_take;
    reg        drop_q;
    reg [2:0]  take_port;

    // Beat sequencing
    reg [3:0]  write_beats;
    reg        write_busy;
    reg [2:0]  write_port;
    reg [READ_DELAY:0] read_launch;
    reg [2:0]  read_launch_port [0:READ_DELAY];
    reg [3:0]  read_beats;
    reg [2:0]  ack_delay;
    reg [2:0]  ack_port_q [0:2];

    // Map the burst address with the ring bits folded into the bank
    wire [1:0]  addr_bank   = req_addr[7:6] ^ req_addr[20:19];
    wire [12:0] addr_row    = req_addr[20:8];
    wire [5:0]  addr_column = req_addr[5:0];

    // Decide the command of this cycle from registered flags only. The head
    // bank's own flags are registered a cycle ahead from the next values of
    // the bank flags and the next head, so that no bank multiplexer lies
    // between the head and the command.
    reg  head_column_ok;
    reg  head_pre_ok;
    reg  head_active_ok;

    wire any_open      = bank_open != 4'd0;
    wire all_pre_ready = (pre_ready | ~bank_open) == 4'hF;
    wire all_act_ready = act_ready == 4'hF;

    wire issue_pre_all = run && refresh_due && any_open && all_pre_ready;
    wire issue_refresh = run && refresh_due && !any_open && all_act_ready;
    wire head_turn     = run && !refresh_due && head_valid && head_known;
    wire issue_column  = head_turn && head_hit && head_column_ok;
    wire issue_pre     = head_turn && head_open && !head_hit && head_pre_ok;
    wire issue_active  = head_turn && !head_open && head_active_ok;
    wire issue_write   = issue_column && head_write;
    wire issue_read    = issue_column && !head_write;
    wire init_pre_all  = state == S_PRECHARGE && init_count == {WAIT_BITS{1'b0}};

    assign req_ready      = run && !head_valid;
    assign running        = run;
    assign refresh_strobe = issue_refresh;
    assign refresh_late   = refresh_late_q;

    // Pop the write beats of the burst being issued
    assign wd_pop   = write_busy;
    assign wd_port  = write_port;
    assign data_port = take_port;

    // Sequence power-up, restart and refresh
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= S_POWER;
            run            <= 1'b0;
            initialized    <= 1'b0;
            init_count     <= {WAIT_BITS{1'b0}};
            init_refreshes <= 4'd0;
        end else begin
            case (state)
                // Wait 200 us only while the contents count as lost
                S_POWER: begin
                    init_count <= init_count + 1'b1;
                    if (!cold || init_count == INIT_WAIT[WAIT_BITS-1:0]) begin
                        init_count <= {WAIT_BITS{1'b0}};
                        state      <= S_PRECHARGE;
                    end
                end
                S_PRECHARGE: begin
                    init_count <= init_count + 1'b1;
                    if (init_count == {{(WAIT_BITS - 4){1'b0}}, T_RP - 4'd1}) begin
                        init_count <= {WAIT_BITS{1'b0}};
                        state      <= S_REFRESH;
                    end
                end
                S_REFRESH: begin
                    init_count <= init_count + 1'b1;
                    if (init_count == {{(WAIT_BITS - 4){1'b0}}, T_RFC - 4'd1}) begin
                        init_count     <= {WAIT_BITS{1'b0}};
                        init_refreshes <= init_refreshes + 1'b1;
                        if (init_refreshes == INIT_REFRESHES - 1)
                            state <= S_MODE;
                    end
                end
                S_MODE: begin
                    init_count <= {WAIT_BITS{1'b0}};
                    state      <= S_SETTLE;
                end
                S_SETTLE: begin
                    init_count <= init_count + 1'b1;
                    if (init_count == {{(WAIT_BITS - 4){1'b0}}, T_MRD - 4'd2}) begin
                        state       <= S_RUN;
                        run         <= 1'b1;
                        initialized <= 1'b1;
                    end
                end
                default: ;
            endcase
        end
    end

    // Count refresh debt
    // The wrap of the refresh timer is kept in a register, and the due flag
    // is decided from the old debt, so that the debt adder stays off the path
    // from the refresh issue into the flag.
    reg  timer_last;
    wire owe_more = run && timer_last && !issue_refresh;
    wire owe_less = run && !timer_last && issue_refresh;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_timer  <= {TIMER_BITS{1'b0}};
            timer_last     <= 1'b0;
            refresh_owed   <= 4'd0;
            refresh_due    <= 1'b0;
            refresh_late_q <= 1'b0;
        end else begin
            if (owe_more)
                refresh_owed <= refresh_owed + 1'b1;
            else if (owe_less)
                refresh_owed <= refresh_owed - 1'b1;
            refresh_due    <= owe_more || (owe_less ? refresh_owed > 4'd1 : refresh_owed != 4'd0);
            refresh_late_q <= run && refresh_owed == 4'd8;
            timer_last     <= run ? refresh_timer == TIMER_LAST - 1'b1 : timer_last;
            if (run) begin
                if (timer_last)
                    refresh_timer <= {TIMER_BITS{1'b0}};
                else
                    refresh_timer <= refresh_timer + 1'b1;
            end
        end
    end

    // Compare the head row with every bank's open row, so that the hit flag
    // needs no row multiplexer ahead of the compare
    wire [3:0] row_equal;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_row
            assign row_equal[b] = bank_row[b] == head_row;
        end
    endgenerate

    // Load the head request, then judge its bank in the next cycle. The
    // offer register feeds only flops here, because the bank fold and the row
    // compare behind it did not fit one cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            head_known  <= 1'b0;
            head_write  <= 1'b0;
            head_port   <= 3'd0;
            head_bank   <= 2'd0;
            head_row    <= 13'd0;
            head_column <= 6'd0;
            head_open   <= 1'b0;
            head_hit    <= 1'b0;
        end else begin
            if (req_ready) begin
                head_valid  <= req_valid;
                head_known  <= 1'b0;
                head_write  <= req_write;
                head_port   <= req_port;
                head_bank   <= addr_bank;
                head_row    <= addr_row;
                head_column <= addr_column;
            end else if (!head_known) begin
                head_known <= 1'b1;
                head_open  <= bank_open[head_bank] && !issue_pre_all;
                head_hit   <= bank_open[head_bank] && !issue_pre_all && row_equal[head_bank];
            end else begin
                if (issue_active) begin
                    head_open <= 1'b1;
                    head_hit  <= 1'b1;
                end
                if (issue_pre || issue_pre_all) begin
                    head_open <= 1'b0;
                    head_hit  <= 1'b0;
                end
            end
            if (issue_column)
                head_valid <= 1'b0;
        end
    end

    // Next values of the ready flags, each set when its counter runs out and
    // cleared by the command that restarts the counter
    wire [3:0] act_low;
    wire [3:0] pre_low;
    wire [3:0] col_low;
    wire [3:0] head_select = 4'd1 << head_bank;
    wire [3:0] act_ready_next = act_low & ~{4{init_pre_all || issue_pre_all || issue_refresh}}
                                & ~({4{issue_active || issue_pre}} & head_select);
    wire [3:0] pre_ready_next = pre_low & ~({4{issue_active || issue_column}} & head_select);
    wire [3:0] col_ready_next = col_low & ~({4{issue_active}} & head_select);
    wire       rrd_ready_next   = rrd_wait <= 4'd1 && !issue_active;
    wire       read_ready_next  = read_wait <= 4'd1 && !issue_column;
    wire       write_ready_next = write_wait <= 4'd1 && !issue_column;
    wire [1:0] next_bank  = req_ready ? addr_bank : head_bank;
    wire       next_write = req_ready ? req_write : head_write;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_low
            assign act_low[b] = act_wait[b] <= 4'd1;
            assign pre_low[b] = pre_wait[b] <= 4'd1;
            assign col_low[b] = col_wait[b] <= 4'd1;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_column_ok <= 1'b1;
            head_pre_ok    <= 1'b1;
            head_active_ok <= 1'b1;
        end else begin
            head_column_ok <= col_ready_next[next_bank] && (next_write ? write_ready_next : read_ready_next);
            head_pre_ok    <= pre_ready_next[next_bank];
            head_active_ok <= act_ready_next[next_bank] && rrd_ready_next;
        end
    end

`ifndef SYNTHESIS
    // Stop if a flag registered ahead differs from the flags it stands for
    always @(posedge clk)
        if (head_column_ok != (col_ready[head_bank] && (head_write ? write_ready : read_ready))
            || head_pre_ok != pre_ready[head_bank] || head_active_ok != (act_ready[head_bank] && rrd_ready)) begin
            $display("dfl_sdram_ctrl: a head flag registered ahead differs from the bank flags");
            $stop;
        end
`endif

    // Track banks and timing. A wait counter set to N - 1 allows the next
    // command N cycles later, and its flag is the registered "counter is zero".
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_open   <= 4'd0;
            act_ready   <= 4'hF;
            pre_ready   <= 4'hF;
            col_ready   <= 4'hF;
            rrd_wait    <= 4'd0;
            read_wait   <= 4'd0;
            write_wait  <= 4'd0;
            rrd_ready   <= 1'b1;
            read_ready  <= 1'b1;
            write_ready <= 1'b1;
            for (i = 0; i < 4; i = i + 1) begin
                bank_row[i] <= 13'd0;
                act_wait[i] <= 4'd0;
                pre_wait[i] <= 4'd0;
                col_wait[i] <= 4'd0;
            end
        end else begin
            if (rrd_wait != 4'd0)
                rrd_wait <= rrd_wait - 1'b1;
            if (read_wait != 4'd0)
                read_wait <= read_wait - 1'b1;
            if (write_wait != 4'd0)
                write_wait <= write_wait - 1'b1;
            rrd_ready   <= rrd_ready_next;
            read_ready  <= read_ready_next;
            write_ready <= write_ready_next;
            act_ready   <= act_ready_next;
            pre_ready   <= pre_ready_next;
            col_ready   <= col_ready_next;
            for (i = 0; i < 4; i = i + 1) begin
                if (act_wait[i] != 4'd0)
                    act_wait[i] <= act_wait[i] - 1'b1;
                if (pre_wait[i] != 4'd0)
                    pre_wait[i] <= pre_wait[i] - 1'b1;
                if (col_wait[i] != 4'd0)
                    col_wait[i] <= col_wait[i] - 1'b1;
            end

            // Start from idle banks after the restart sequence
            if (init_pre_all || issue_pre_all) begin
                bank_open <= 4'd0;
                for (i = 0; i < 4; i = i + 1) begin
                    act_wait[i]  <= T_RP - 1'b1;
                end
            end
            if (issue_refresh) begin
                for (i = 0; i < 4; i = i + 1) begin
                    act_wait[i]  <= T_RFC - 1'b1;
                end
            end
            if (issue_active) begin
                bank_open[head_bank] <= 1'b1;
                bank_row[head_bank]  <= head_row;
                act_wait[head_bank]  <= T_RC - 1'b1;
                pre_wait[head_bank]  <= T_RAS - 1'b1;
                col_wait[head_bank]  <= T_RCD - 1'b1;
                rrd_wait             <= T_RRD - 1'b1;
            end
            if (issue_pre) begin
                bank_open[head_bank] <= 1'b0;
                act_wait[head_bank]  <= T_RP - 1'b1;
            end
            if (issue_read) begin
                pre_wait[head_bank]  <= READ_TO_PRECHARGE - 1'b1;
                read_wait            <= BURST - 1'b1;
                write_wait           <= (capture_late ? READ_TO_WRITE_LATE : READ_TO_WRITE) - 1'b1;
            end
            if (issue_write) begin
                pre_wait[head_bank]  <= WRITE_TO_PRECHARGE - 1'b1;
                read_wait            <= BURST - 1'b1;
                write_wait           <= BURST - 1'b1;
            end
        end
    end

    // Drive the command, address and write data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_q    <= CMD_DESELECT;
            address_q    <= 13'd0;
            bank_q       <= 2'd0;
            command_late <= CMD_DESELECT;
            address_late <= 13'd0;
            bank_late    <= 2'd0;
            pin_command <= CMD_DESELECT;
            pin_addr    <= 13'd0;
            pin_bank    <= 2'd0;
            pin_dqm     <= 8'hFF;
            pin_dq      <= 64'd0;
            pin_dq_oe   <= 1'b0;
        end else begin
            // Hold the command two more cycles so that it meets its beats,
            // which are popped one cycle after the decision and leave the
            // block RAM one cycle after the pop
            command_late <= command_q;
            address_late <= address_q;
            bank_late    <= bank_q;
            pin_command  <= command_late;
            pin_addr     <= address_late;
            pin_bank     <= bank_late;
            pin_dq_oe    <= wd_take;
            pin_dqm      <= wd_take ? (drop_q ? 8'hFF : ~wd_mask) : {8{state != S_RUN}};
            if (wd_take)
                pin_dq <= wd_data;

            command_q <= CMD_NOP;

            case (state)
                S_POWER: begin
                    command_q <= CMD_NOP;
                end
                S_PRECHARGE: begin
                    if (init_count == {WAIT_BITS{1'b0}}) begin
                        command_q <= CMD_PRECHARGE;
                        address_q <= 13'h0400;
                    end
                end
                S_REFRESH: begin
                    if (init_count == {WAIT_BITS{1'b0}})
                        command_q <= CMD_REFRESH;
                end
                S_MODE: begin
                    command_q <= CMD_MODE;
                    address_q <= MODE_WORD;
                    bank_q    <= 2'd0;
                end
                S_RUN: begin
                    if (issue_pre_all) begin
                        command_q <= CMD_PRECHARGE;
                        address_q <= 13'h0400;
                    end else if (issue_refresh) begin
                        command_q <= CMD_REFRESH;
                    end else if (issue_column) begin
                        command_q <= head_write ? CMD_WRITE : CMD_READ;
                        address_q <= {4'd0, head_column, 3'd0};
                        bank_q    <= head_bank;
                    end else if (issue_pre) begin
                        command_q <= CMD_PRECHARGE;
                        address_q <= 13'h0000;
                        bank_q    <= head_bank;
                    end else if (issue_active) begin
                        command_q <= CMD_ACTIVE;
                        address_q <= head_row;
                        bank_q    <= head_bank;
                    end
                end
                default: ;
            endcase
        end
    end

    // Count the write beats and acknowledge after the last one is on the pins
    assign ack_valid = ack_delay[2];
    assign ack_port  = ack_port_q[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_beats   <= 4'd0;
            write_busy    <= 1'b0;
            write_port    <= 3'd0;
            wd_take       <= 1'b0;
            drop_q        <= 1'b0;
            take_port     <= 3'd0;
            ack_delay     <= 3'd0;
            ack_port_q[0] <= 3'd0;
            ack_port_q[1] <= 3'd0;
            ack_port_q[2] <= 3'd0;
        end else begin
            if (issue_write) begin
                write_beats <= BURST;
                write_busy  <= 1'b1;
                write_port  <= head_port;
            end else if (write_beats != 4'd0) begin
                write_beats <= write_beats - 1'b1;
                write_busy  <= write_beats != 4'd1;
            end
            wd_take       <= write_busy;
            drop_q        <= wd_drop;
            take_port     <= write_port;
            ack_delay[0]  <= write_beats == 4'd1;
            ack_port_q[0] <= write_port;
            ack_delay[1]  <= ack_delay[0];
            ack_port_q[1] <= ack_port_q[0];
            ack_delay[2]  <= ack_delay[1];
            ack_port_q[2] <= ack_port_q[1];
        end
    end

    // Return read beats once CAS latency and the capture registers have passed
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_launch <= {(READ_DELAY + 1){1'b0}};
            read_beats  <= 4'd0;
            rd_push     <= 1'b0;
            rd_port     <= 3'd0;
            rd_data     <= 64'd0;
            for (r = 0; r <= READ_DELAY; r = r + 1)
                read_launch_port[r] <= 3'd0;
        end else begin
            read_launch         <= {read_launch[READ_DELAY-1:0], issue_read};
            read_launch_port[0] <= head_port;
            for (r = 1; r <= READ_DELAY; r = r + 1)
                read_launch_port[r] <= read_launch_port[r-1];

            rd_data <= pin_dq_in;
            rd_push <= 1'b0;
            if (read_launch[capture_late ? READ_DELAY : READ_DELAY - 1]) begin
                read_beats <= BURST - 1'b1;
                rd_push    <= 1'b1;
                rd_port    <= read_launch_port[capture_late ? READ_DELAY : READ_DELAY - 1];
            end else if (read_beats != 4'd0) begin
                read_beats <= read_beats - 1'b1;
                rd_push    <= 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    // Stop if the capture edge changes while a read is in flight
    reg capture_last;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            capture_last <= capture_late;
        end else begin
            capture_last <= capture_late;
            if (capture_late != capture_last && (read_launch != {(READ_DELAY + 1){1'b0}} || read_beats != 4'd0)) begin
                $display("dfl_sdram_ctrl: capture edge changed with a read in flight");
                $stop;
            end
        end
`endif

endmodule

`default_nettype wire
