// SDR SDRAM model, four x16 chips

`timescale 1ns / 1ps

module sdram_model #(
    parameter real T_POWER   = 100000.0,
    parameter      INIT_REFRESHES = 2,
    parameter real T_CK_MIN  = 7.0,
    parameter real T_RCD     = 20.0,
    parameter real T_RP      = 20.0,
    parameter real T_RAS     = 42.0,
    parameter real T_RAS_MAX = 100000.0,
    parameter real T_RC      = 63.0,
    parameter real T_RRD     = 14.0,
    parameter real T_WR      = 14.0,
    parameter real T_RFC     = 66.0,
    parameter      T_MRD_CK  = 2,
    parameter real T_REFI    = 7812.5,
    parameter real T_AC      = 5.4,
    parameter real T_OH      = 2.7,
    parameter real T_IS      = 1.5,
    parameter real T_IH      = 0.8,
    parameter      HASH_BITS = 17,
    parameter      STOP_ON_ERROR = 0,
    parameter real T_OUTAGE  = 1000.0,

    // Spread of the paths between the ports and the chips, and the read
    // capture flop of the FPGA, all zero for a model wired to its chips
    parameter real T_CLOCK_EARLY   = 0.0,
    parameter real T_CLOCK_LATE    = 0.0,
    parameter real T_INPUT_EARLY   = 0.0,
    parameter real T_WRITE_DATA    = 0.0,
    parameter real T_RETURN_MIN    = 0.0,
    parameter real T_RETURN_MAX    = 0.0,
    parameter real T_CAPTURE_SETUP = 0.0,
    parameter real T_CAPTURE_HOLD  = 0.0,

    // Latest delay from the FPGA's command pins to the chips, so that a
    // hold violation is known at the edge that it spoils
    parameter real T_INPUT_LATE    = 0.0
) (
    input  wire        clk,
    input  wire [31:0] launches,
    input  wire        capture_clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [7:0]  dqm,
    inout  wire [63:0] dq
);

    localparam CL = 3;
    localparam BL = 8;
    localparam SIZE = 1 << HASH_BITS;
    localparam [12:0] MODE_EXPECTED = 13'h033;

    // Error reporting
    integer errors;
    integer commands;
    integer columns;
    integer refreshes;

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            $display("sdram_model: ERROR at %0t: %0s", $realtime, message);
            if (STOP_ON_ERROR)
                $fatal(1, "sdram_model: stopping at the first error");
        end
    endtask

    // Sparse storage, open addressing on the 24-bit word address
    reg [23:0] keys [0:SIZE-1];
    reg [63:0] words [0:SIZE-1];
    reg        used [0:SIZE-1];
    integer    stored;
    integer    n;

    // Write hook of the testbench. Once armed, the first written word whose
    // bits under hook_mask equal hook_value is found, and the word
    // hook_offset words further on has hook_flip applied as it is written.
    reg        hook_armed;
    reg [63:0] hook_mask;
    reg [63:0] hook_value;
    reg [63:0] hook_flip;
    reg [2:0]  hook_offset;
    reg        hook_found;
    reg [23:0] hook_key;
    integer    hook_hits;

    initial begin
        errors = 0;
        commands = 0;
        columns = 0;
        refreshes = 0;
        stored = 0;
        for (n = 0; n < SIZE; n = n + 1)
            used[n] = 1'b0;
        hook_armed = 1'b0;
        hook_found = 1'b0;
        hook_mask = 64'd0;
        hook_value = 64'd0;
        hook_flip = 64'd0;
        hook_offset = 3'd0;
        hook_key = 24'd0;
        hook_hits = 0;
    end

    function integer slot_of;
        input [23:0] key;
        integer index;
        integer probes;
        begin
            index = (key ^ (key >> 9) ^ (key >> 17)) & (SIZE - 1);
            probes = 0;
            while (used[index] && keys[index] != key && probes < SIZE) begin
                index = (index + 1) & (SIZE - 1);
                probes = probes + 1;
            end
            slot_of = index;
        end
    endfunction

    task write_word;
        input [23:0] key;
        input [63:0] value;
        input [7:0]  mask;
        integer slot;
        integer byte_index;
        begin
            slot = slot_of(key);
            if (!used[slot]) begin
                if (stored >= SIZE - 1)
                    $fatal(1, "sdram_model: storage table is full");
                used[slot] = 1'b1;
                keys[slot] = key;
                words[slot] = {64{1'bx}};
                stored = stored + 1;
            end
            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                if (!mask[byte_index])
                    words[slot][8*byte_index +: 8] = value[8*byte_index +: 8];

            // Apply the testbench hook
            if (hook_armed && !hook_found && (words[slot] & hook_mask) === hook_value) begin
                hook_found = 1'b1;
                hook_key = key + {21'd0, hook_offset};
            end
            if (hook_armed && hook_found && key == hook_key) begin
                words[slot] = words[slot] ^ hook_flip;
                hook_armed = 1'b0;
                hook_found = 1'b0;
                hook_hits = hook_hits + 1;
                $display("sdram_model: hook changed word 0x%06X to 0x%016X at %0t", key, words[slot], $realtime);
            end
        end
    endtask

    function [63:0] read_word;
        input [23:0] key;
        integer slot;
        begin
            slot = slot_of(key);
            if (used[slot])
                read_word = words[slot];
            else
                read_word = {64{1'bx}};
        end
    endfunction

    // Command decode
    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;
    localparam [3:0] CMD_TERMINATE = 4'b0110;

    wire [3:0] command = {cs_n, ras_n, cas_n, we_n};

    // Board trace added at run time to both directions of every path, in ps.
    // A test sets it before the clocks start, so that one build covers
    // several boards.
    integer    board_extra_ps;
    real       board_extra;

    initial begin
        board_extra_ps = 0;
        if (!$value$plusargs("sdram_board_extra_ps=%d", board_extra_ps))
            board_extra_ps = 0;
    end

    always @(board_extra_ps)
        board_extra = board_extra_ps / 1000.0;

    // Command, address and write data as sampled. A setup violation
    // inverts some of the sampled bits, as a real chip may take any value,
    // so that a pattern test sees a phase outside the window.
    reg  [12:0] sampled_a;
    reg  [1:0]  sampled_ba;
    reg         data_garbled;
    integer     garbled;
    reg [15:0]  garble_state;

    initial begin
        garbled = 0;
        data_garbled = 1'b0;
        garble_state = 16'hACE1;
    end

    // A new pattern for every spoilt edge, never touching A10, so that a
    // read and a write of one address are spoilt differently
    function [12:0] garble_mask;
        input dummy;
        begin
            garble_state = {garble_state[14:0], garble_state[15] ^ garble_state[13] ^ garble_state[12]
                            ^ garble_state[10]};
            garble_mask = (garble_state[12:0] | 13'h0001) & ~13'h0400;
        end
    endfunction

    // Device state
    real       first_edge;
    real       last_edge;
    real       last_refresh;
    real       last_mode;
    real       last_active_any;
    real       last_active [0:3];
    real       last_precharge [0:3];
    real       last_write_data [0:3];
    integer    last_read_cycle [0:3];
    reg  [3:0] bank_open;
    reg [12:0] bank_row [0:3];
    integer    cycle;
    integer    mode_cycle;
    reg        powered;
    reg        precharged;
    integer    init_refreshes;
    reg        mode_set;
    reg        ready;
    reg [12:0] mode_word;

    // Clock outages and the restart after a loss of the contents. The
    // testbench sets forget when the board resets the controller without
    // power loss, after which the model wants the initialization again.
    reg        forget;
    reg        contents_declared_lost;
    integer    starvations;
    integer    outages;
    integer    contents_losses;
    real       outage_length;
    real       power_start;
    real       first_command;
    integer    last_init_refreshes;
    integer    mode_loads;

    // Row lifetimes against tRAS, read by the testbench
    reg [3:0]  row_overdue;
    real       row_open;
    real       longest_row;
    integer    rows_closed;

    // Burst state
    integer    read_cycle;
    reg [1:0]  read_bank;
    reg [12:0] read_row;
    reg [8:0]  read_column;
    integer    older_cycle;
    reg [1:0]  older_bank;
    reg [12:0] older_row;
    reg [8:0]  older_column;
    integer    write_cycle;
    reg [1:0]  write_bank;
    reg [12:0] write_row;
    reg [8:0]  write_column;
    integer    column_cycle;
    reg [7:0]  dqm_last;

    // Output drive
    reg [63:0] dq_out;
    reg [7:0]  dq_drive;
    reg [63:0] next_beat;
    reg [7:0]  next_bytes;
    reg        next_valid;
    reg        beat_ends;

    // Drive each byte lane through its own enable, without z in a variable
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign dq[8*lane +: 8] = dq_drive[lane] ? dq_out[8*lane +: 8] : 8'hzz;
        end
    endgenerate

    integer b;
    initial begin
        dq_out = 64'd0;
        dq_drive = 8'd0;
        next_bytes = 8'd0;
        cycle = 0;
        powered = 1'b0;
        precharged = 1'b0;
        init_refreshes = 0;
        mode_set = 1'b0;
        ready = 1'b0;
        forget = 1'b0;
        contents_declared_lost = 1'b0;
        starvations = 0;
        outages = 0;
        contents_losses = 0;
        outage_length = 0.0;
        power_start = -1.0;
        first_command = -1.0;
        last_init_refreshes = 0;
        mode_loads = 0;
        row_overdue = 4'd0;
        row_open = 0.0;
        longest_row = 0.0;
        rows_closed = 0;
        bank_open = 4'd0;
        read_cycle = -100;
        older_cycle = -100;
        write_cycle = -100;
        column_cycle = -100;
        mode_cycle = -100;
        first_edge = -1.0;
        last_edge = -1.0;
        last_refresh = -1.0e9;
        last_mode = -1.0e9;
        last_active_any = -1.0e9;
        next_valid = 1'b0;
        beat_ends = 1'b0;
        dqm_last = 8'hFF;
        for (b = 0; b < 4; b = b + 1) begin
            last_active[b] = -1.0e9;
            last_precharge[b] = -1.0e9;
            last_write_data[b] = -1.0e9;
            last_read_cycle[b] = -100;
            bank_row[b] = 13'd0;
        end
    end

    // Drop every word and the initialization
    task forget_contents;
        begin
            contents_losses = contents_losses + 1;
            for (n = 0; n < SIZE; n = n + 1)
                used[n] = 1'b0;
            stored = 0;
            precharged = 1'b0;
            init_refreshes = 0;
            ready = 1'b0;
        end
    endtask

    // Setup and hold of the command, address and mask pins
    real last_change;
    real edge_time;

    initial begin
        last_change = -1.0e9;
        edge_time = -1.0e9;
    end

    // Last change of the command, address and mask pins at the FPGA. A
    // blocking write of the time here was lost in Verilator 5.046.
    real last_launch;

    initial last_launch = -1.0e9;

    always @(launches)
        last_launch <= $realtime;

    // The ports see the earliest clock and the latest input, so a hold check
    // adds the late clock and the early input to tIH.
    always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm or cke) begin
        last_change = $realtime;
        if (powered && $realtime - edge_time < T_IH + T_CLOCK_LATE + T_INPUT_EARLY && $realtime > edge_time)
            fail("hold violation on command, address or DQM pins");
    end

    // Write data as the chips see it
    reg  [63:0] dq_chip;
    real        last_data_change;
    real        write_edge;

    initial begin
        last_data_change = -1.0e9;
        write_edge = -1.0e9;
    end

    always @(dq)
        dq_chip <= #(T_WRITE_DATA + board_extra) dq;

    always @(dq_chip) begin
        last_data_change = $realtime;
        if ($realtime - write_edge < T_IH + T_CLOCK_LATE + T_INPUT_EARLY && $realtime > write_edge)
            fail("hold violation on write data");
    end

    // Capture edges of the FPGA, the last three
    real capture_time [0:2];

    initial begin
        capture_time[0] = -1.0e9;
        capture_time[1] = -1.0e9;
        capture_time[2] = -1.0e9;
    end

    always @(posedge capture_clk) begin
        capture_time[2] = capture_time[1];
        capture_time[1] = capture_time[0];
        capture_time[0] = $realtime;
    end

    // Precharge checks of one bank
    task check_precharge;
        input integer bank;
        input real now;
        begin
            if (bank_open[bank]) begin
                if (now - last_active[bank] < T_RAS)
                    fail("PRECHARGE before tRAS");
                rows_closed = rows_closed + 1;
                if (now - last_active[bank] > longest_row)
                    longest_row = now - last_active[bank];
                if (now - last_write_data[bank] < T_WR)
                    fail("PRECHARGE before tWR after write data");
                if (cycle - last_read_cycle[bank] < BL)
                    fail("PRECHARGE truncates a read burst");
                last_precharge[bank] = now;
            end
            bank_open[bank] = 1'b0;
        end
    endtask

    // Column command checks
    task check_column;
        input integer bank;
        input real now;
        begin
            if (!ready)
                fail("READ or WRITE before the initialization sequence");
            if (!bank_open[bank])
                fail("READ or WRITE to a closed bank");
            if (now - last_active[bank] < T_RCD)
                fail("READ or WRITE before tRCD");
            if (cycle - column_cycle < BL)
                fail("READ or WRITE interrupts a burst");
            if (a[10])
                fail("auto precharge is not used by this design");
        end
    endtask

    // Write data of one beat
    task check_write_data;
        input real now;
        integer lane;
        begin
            for (lane = 0; lane < 8; lane = lane + 1)
                if (dqm[lane] === 1'b0 && ^dq_chip[8*lane +: 8] === 1'bx)
                    fail("unknown write data under a low DQM");
            data_garbled = now - T_CLOCK_EARLY - last_data_change < T_IS;
            if (data_garbled) begin
                fail("setup violation on write data");
                garbled = garbled + 1;
            end
            write_edge = now;
        end
    endtask

    // Drive a beat after a delay longer than a cycle. Verilator drops a
    // delayed assignment when its statement runs again before it lands, so a
    // long round trip takes a process of its own per beat.
    task automatic drive_later;
        input real    wait_ns;
        input         with_bytes;
        input [63:0]  value;
        input [7:0]   bytes;
        begin
            #(wait_ns);
            dq_out = value;
            if (with_bytes)
                dq_drive = bytes;
        end
    endtask

    integer k;
    integer beat;
    reg [2:0] beat_column;
    real    now;

    // Read beat window at the FPGA capture flop, counted from the edges
    // seen here. The late start takes the late clock and the slow return,
    // the early end the early clock and the fast return.
    localparam real BEAT_START_BASE = T_CLOCK_LATE + T_AC + T_RETURN_MAX + T_CAPTURE_SETUP;
    localparam real BEAT_END_BASE = T_OH - T_CLOCK_EARLY + T_RETURN_MIN - T_CAPTURE_HOLD;
    real    beat_start;
    real    beat_end;
    real    period;
    real    beat_open;
    real    check_open;
    real    check_close;
    reg     check_due;
    reg     beat_driven;
    reg     captured;

    initial begin
        period = 0.0;
        beat_open = 0.0;
        check_open = 0.0;
        check_close = 0.0;
        check_due = 1'b0;
        beat_driven = 1'b0;
    end

    always @(posedge clk) begin
        now = $realtime;
        edge_time = now;
        beat_start = BEAT_START_BASE + board_extra;
        beat_end = BEAT_END_BASE + board_extra;
        sampled_a = a;
        sampled_ba = ba;

        // Clock and power-up
        if (first_edge < 0.0) begin
            first_edge = now;
            power_start = now;
        end

        // A clock that stopped for longer than eight refresh intervals since
        // the last refresh has lost the contents. The chips then want the
        // whole power-up sequence again, and every word reads unknown.
        if (last_edge >= 0.0 && now - last_edge > T_OUTAGE) begin
            outages = outages + 1;
            outage_length = now - last_edge;
            $display("sdram_model: clock stopped for %0.1f ns before %0t", outage_length, $realtime);
            if (ready && now - last_refresh > 8.0 * T_REFI) begin
                forget_contents;
                powered = 1'b0;
                bank_open = 4'd0;
                first_edge = now;
                power_start = now;
                first_command = -1.0;
                $display("sdram_model: contents lost, power-up sequence needed again");
            end
        end
        if (forget) begin
            forget = 1'b0;
            forget_contents;
            $display("sdram_model: contents forgotten at %0t, initialization needed again", $realtime);
        end
        if (last_edge >= 0.0 && now - last_edge < T_CK_MIN)
            fail("clock period below tCK min");
        if (last_edge >= 0.0)
            period = now - last_edge;
        last_edge = now;
        if (!powered && now - first_edge >= T_POWER)
            powered = 1'b1;

        if (now - T_CLOCK_EARLY - last_change < T_IS && last_change > first_edge) begin
            fail("setup violation on command, address or DQM pins");
            sampled_a = a ^ garble_mask(1'b0);
            sampled_ba = ba ^ 2'b10;
            garbled = garbled + 1;
        end

        // A change already launched that lands inside the hold window spoils
        // this edge too. The hold check below still counts the error.
        if (T_INPUT_LATE > 0.0 && last_launch + T_INPUT_LATE + board_extra > now
            && last_launch + T_INPUT_LATE + board_extra - now < T_IH + T_CLOCK_LATE + T_INPUT_EARLY
            && last_change > first_edge) begin
            sampled_a = a ^ garble_mask(1'b0);
            sampled_ba = ba ^ 2'b01;
            garbled = garbled + 1;
        end
        if (cke !== 1'b1)
            fail("CKE low or unknown, power-down is not used by this design");
        if (^{cs_n} === 1'bx || (!cs_n && ^{ras_n, cas_n, we_n} === 1'bx))
            fail("unknown command");
        if (!cs_n && ^{command} !== 1'bx && command != CMD_NOP &&
            (command == CMD_ACTIVE || command == CMD_READ || command == CMD_WRITE ||
             command == CMD_PRECHARGE || command == CMD_MODE) && ^{ba, a} === 1'bx)
            fail("unknown bank or address");

        // Write beats of the burst in progress
        beat = cycle - write_cycle;
        if (beat >= 1 && beat < BL) begin
            check_write_data(now);
            if (^dqm === 1'bx)
                fail("unknown DQM during a write");
            beat_column = write_column[2:0] + beat[2:0];
            write_word({write_bank, write_row, write_column[8:3], beat_column},
                       data_garbled ? ~dq_chip : dq_chip, dqm);
            last_write_data[write_bank] = now;
        end

        // Rows open past tRAS max, once per ACTIVE. The check runs at every
        // edge, so a row that is never closed is reported too, and a loss of
        // the contents does not excuse it, because the chips keep their rows
        // open for as long as they are powered.
        for (k = 0; k < 4; k = k + 1)
            if (bank_open[k]) begin
                row_open = now - last_active[k];
                if (row_open > longest_row)
                    longest_row = row_open;
                if (row_open > T_RAS_MAX && !row_overdue[k]) begin
                    row_overdue[k] = 1'b1;
                    $display("sdram_model: bank %0d row 0x%04X opened at %0.3f us is still open at %0.3f us",
                             k, bank_row[k], last_active[k] / 1000.0, now / 1000.0);
                    fail("row open longer than tRAS max");
                end
            end

        // Command
        if (!cs_n && command != CMD_NOP && ^{command} !== 1'bx) begin
            commands = commands + 1;
            if (first_command < 0.0)
                first_command = now;
            if (!powered)
                fail("command before the power-up wait has passed");
            if (cycle - mode_cycle < T_MRD_CK)
                fail("command before tMRD after LOAD MODE");
            case (command)
                CMD_ACTIVE: begin
                    if (!ready)
                        fail("ACTIVE before the initialization sequence");
                    if (bank_open[sampled_ba])
                        fail("ACTIVE to an open bank");
                    if (now - last_precharge[sampled_ba] < T_RP)
                        fail("ACTIVE before tRP");
                    if (now - last_active[sampled_ba] < T_RC)
                        fail("ACTIVE before tRC");
                    if (now - last_active_any < T_RRD)
                        fail("ACTIVE before tRRD");
                    if (now - last_refresh < T_RFC)
                        fail("ACTIVE before tRFC");
                    bank_open[sampled_ba] = 1'b1;
                    row_overdue[sampled_ba] = 1'b0;
                    bank_row[sampled_ba] = sampled_a;
                    last_active[sampled_ba] = now;
                    last_active_any = now;
                end
                CMD_READ: begin
                    check_column(sampled_ba, now);
                    columns = columns + 1;
                    older_cycle = read_cycle;
                    older_bank = read_bank;
                    older_row = read_row;
                    older_column = read_column;
                    read_cycle = cycle;
                    read_bank = sampled_ba;
                    read_row = bank_row[sampled_ba];
                    read_column = sampled_a[8:0];
                    column_cycle = cycle;
                    last_read_cycle[sampled_ba] = cycle;
                end
                CMD_WRITE: begin
                    check_column(sampled_ba, now);
                    columns = columns + 1;
                    if (cycle - read_cycle < CL + BL)
                        fail("WRITE while read data is on DQ");
                    write_cycle = cycle;
                    write_bank = sampled_ba;
                    write_row = bank_row[sampled_ba];
                    write_column = sampled_a[8:0];
                    column_cycle = cycle;
                    check_write_data(now);
                    write_word({sampled_ba, bank_row[sampled_ba], sampled_a[8:3], sampled_a[2:0]},
                               data_garbled ? ~dq_chip : dq_chip, dqm);
                    last_write_data[sampled_ba] = now;
                end
                CMD_PRECHARGE: begin
                    if (sampled_a[10]) begin
                        for (k = 0; k < 4; k = k + 1)
                            check_precharge(k, now);
                        for (k = 0; k < 4; k = k + 1)
                            last_precharge[k] = now;
                        if (!ready)
                            precharged = 1'b1;
                    end else begin
                        check_precharge(sampled_ba, now);
                        last_precharge[sampled_ba] = now;
                    end
                end
                CMD_REFRESH: begin
                    if (bank_open != 4'd0)
                        fail("REFRESH with a bank open");
                    for (k = 0; k < 4; k = k + 1) begin
                        if (now - last_precharge[k] < T_RP)
                            fail("REFRESH before tRP");
                        if (now - last_active[k] < T_RC)
                            fail("REFRESH before tRC");
                    end
                    if (now - last_refresh < T_RFC)
                        fail("REFRESH before tRFC");
                    if (ready && now - last_refresh > 8.0 * T_REFI)
                        fail("more than eight refreshes postponed");
                    if (!ready && !precharged)
                        fail("REFRESH before the initial PRECHARGE ALL");
                    if (!ready)
                        init_refreshes = init_refreshes + 1;
                    last_refresh = now;
                    refreshes = refreshes + 1;
                end
                CMD_MODE: begin
                    if (bank_open != 4'd0)
                        fail("LOAD MODE with a bank open");
                    for (k = 0; k < 4; k = k + 1)
                        if (now - last_precharge[k] < T_RP)
                            fail("LOAD MODE before tRP");
                    if (now - last_refresh < T_RFC)
                        fail("LOAD MODE before tRFC");
                    if (sampled_a !== MODE_EXPECTED || sampled_ba !== 2'b00)
                        fail("mode word other than burst 8, CAS latency 3");
                    if (!ready && init_refreshes < INIT_REFRESHES)
                        fail("LOAD MODE before the initial refreshes");
                    mode_word = sampled_a;
                    mode_loads = mode_loads + 1;
                    mode_cycle = cycle;
                    last_mode = now;
                    if (!ready && precharged && init_refreshes >= INIT_REFRESHES) begin
                        ready = 1'b1;
                        last_init_refreshes = init_refreshes;
                        $display("sdram_model: initialized at %0t", $realtime);
                    end
                end
                CMD_TERMINATE: fail("BURST TERMINATE is not used by this design");
                default: fail("illegal command");
            endcase
        end

        // Refresh starvation while idle. While the design declares the
        // contents lost (maintenance, a knob restart) it stops refreshing on
        // purpose, so the model takes that as the loss and wants the
        // initialization again.
        if (ready && now - last_refresh > 8.0 * T_REFI + 1000.0 && last_refresh > 0.0) begin
            if (contents_declared_lost) begin
                forget_contents;
                starvations = starvations + 1;
                $display("sdram_model: refresh stopped while the contents count as lost, forgotten at %0t",
                         $realtime);
            end else
                fail("refresh starved");
            last_refresh = now;
        end

        // Schedule the read beat that is sampled at the next edge
        beat_ends = next_valid;
        beat = cycle + 1 - read_cycle - CL;
        next_valid = beat >= 0 && beat < BL;
        if (next_valid) begin
            beat_column = read_column[2:0] + beat[2:0];
            next_beat = read_word({read_bank, read_row, read_column[8:3], beat_column});
        end else begin
            // The burst before the last READ still finishes
            beat = cycle + 1 - older_cycle - CL;
            next_valid = beat >= 0 && beat < BL;
            beat_column = older_column[2:0] + beat[2:0];
            if (next_valid)
                next_beat = read_word({older_bank, older_row, older_column[8:3], beat_column});
        end
        for (k = 0; k < 8; k = k + 1)
            next_bytes[k] = next_valid && dqm_last[k] === 1'b0;
        dqm_last = dqm;
        cycle = cycle + 1;

        // Check that the beat which ended at the last edge met a capture edge
        if (check_due) begin
            captured = 1'b0;
            for (k = 0; k < 3; k = k + 1)
                if (capture_time[k] >= check_open && capture_time[k] <= check_close)
                    captured = 1'b1;
            if (!captured)
                fail("read beat misses the capture window of the FPGA");
        end
        check_due = beat_ends && beat_driven;
        check_open = beat_open;
        check_close = now + beat_end;

        // Hold the old beat until its end and show the next one from its
        // start. A beat whose window is empty is shown as unknown.
        if (beat_start < 7.5) begin
            if (beat_ends)
                dq_out <= #(beat_end) {64{1'bx}};
            if (next_valid && beat_start < period + beat_end)
                dq_out <= #(beat_start) next_beat;
            else
                dq_out <= #(beat_start) {64{1'bx}};
            dq_drive <= #(beat_start) next_bytes;
        end else begin
            if (beat_ends)
                fork drive_later(beat_end, 1'b0, {64{1'bx}}, 8'd0); join_none
            fork drive_later(beat_start, 1'b1, next_valid && beat_start < period + beat_end ? next_beat : {64{1'bx}},
                             next_bytes); join_none
        end
        beat_driven = next_bytes != 8'd0;
        beat_open = now + beat_start;
    end

endmodule

// Pads and board between the FPGA's SDRAM pins and the chips

module sdram_board #(
    parameter real BOARD          = 0.5,
    parameter real T_POWER        = 100000.0,
    parameter      HASH_BITS      = 17,

    // I/O cell, pad and skew figures of the External Interface Timing document
    parameter real ODDR_OUT_MIN   = 0.739,
    parameter real ODDR_OUT_MAX   = 0.743,
    parameter real OREG_OUT       = 1.018,
    parameter real OUT_ROUTE      = 0.10,
    parameter real PAD_OUT_MIN    = 1.819,
    parameter real PAD_OUT_MAX    = 2.193,
    parameter real PAD_IN_MIN     = 0.921,
    parameter real PAD_IN_MAX     = 0.970,
    parameter real IN_ROUTE       = 0.05,
    parameter real IREG_SETUP     = 0.317,
    parameter real IREG_HOLD      = 0.258,
    parameter real NET_SKEW       = 0.3,
    parameter real BOARD_SKEW     = 0.4
) (
    input  wire        capture_clk,
    input  wire        sdram_clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [7:0]  dqm,
    inout  wire [63:0] dq
);

    // Path spans from the FPGA's register clocks to the chips. The board
    // skew between the clock and the other pins is put on the other pins.
    localparam real CLOCK_MIN = ODDR_OUT_MIN + OUT_ROUTE + PAD_OUT_MIN + BOARD;
    localparam real CLOCK_MAX = ODDR_OUT_MAX + OUT_ROUTE + PAD_OUT_MAX + BOARD;
    localparam real INPUT_MIN = OREG_OUT + OUT_ROUTE + PAD_OUT_MIN + BOARD - BOARD_SKEW;
    localparam real INPUT_MAX = OREG_OUT + OUT_ROUTE + PAD_OUT_MAX + BOARD + BOARD_SKEW;

    // Deliver the earliest clock and the latest inputs
    reg         chip_clk = 1'b0;
    reg         chip_cke = 1'b0;
    reg  [3:0]  chip_command = 4'b1111;
    reg  [1:0]  chip_ba = 2'b00;
    reg  [12:0] chip_a = 13'd0;
    reg  [7:0]  chip_dqm = 8'hFF;
    reg  [31:0] launches = 32'd0;

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm)
        launches <= launches + 32'd1;

    task automatic clock_later;
        input real wait_ns;
        input      value;
        begin
            #(wait_ns);
            chip_clk = value;
        end
    endtask

    // A clock delay beyond half a period takes a process per edge, as in
    // the model's beat drive
    always begin
        @(sdram_clk);
        if (CLOCK_MIN + model.board_extra < 3.9)
            chip_clk <= #(CLOCK_MIN + model.board_extra) sdram_clk;
        else
            fork clock_later(CLOCK_MIN + model.board_extra, sdram_clk); join_none
    end
    always @(cke)
        chip_cke <= #(INPUT_MAX + model.board_extra) cke;

    // Copy the first level too, because a CKE that is high from time 0 and
    // never changes raises no event in Verilator
    initial begin
        #(INPUT_MAX);
        chip_cke = cke;
    end
    always @(cs_n or ras_n or cas_n or we_n)
        chip_command <= #(INPUT_MAX + model.board_extra) {cs_n, ras_n, cas_n, we_n};
    always @(ba)
        chip_ba <= #(INPUT_MAX + model.board_extra) ba;
    always @(a)
        chip_a <= #(INPUT_MAX + model.board_extra) a;
    always @(dqm)
        chip_dqm <= #(INPUT_MAX + model.board_extra) dqm;

    // DQ stays one net, and the model delays both directions itself, because
    // a delayed tristate net is not resolved in Verilator
    sdram_model #(
        .T_POWER         (T_POWER),
        .HASH_BITS       (HASH_BITS),
        .T_CLOCK_EARLY   (NET_SKEW),
        .T_CLOCK_LATE    (CLOCK_MAX - CLOCK_MIN + NET_SKEW),
        .T_INPUT_EARLY   (INPUT_MAX - INPUT_MIN),
        .T_WRITE_DATA    (INPUT_MAX),
        .T_RETURN_MIN    (BOARD + PAD_IN_MIN + IN_ROUTE),
        .T_RETURN_MAX    (BOARD + PAD_IN_MAX + IN_ROUTE),
        .T_CAPTURE_SETUP (IREG_SETUP),
        .T_CAPTURE_HOLD  (IREG_HOLD),
        .T_INPUT_LATE    (INPUT_MAX)
    ) model (
        .clk         (chip_clk),
        .launches    (launches),
        .capture_clk (capture_clk),
        .cke         (chip_cke),
        .cs_n        (chip_command[3]),
        .ras_n       (chip_command[2]),
        .cas_n       (chip_command[1]),
        .we_n        (chip_command[0]),
        .ba          (chip_ba),
        .a           (chip_a),
        .dqm         (chip_dqm),
        .dq          (dq)
    );

endmodule
