// Run-time knobs and maintenance mode

`default_nettype none

module dfl_knobs #(
    parameter [6:0] DELAY_RESET = 7'd42,
    parameter       HOLD_CYCLES = 64
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        rb_req_valid,
    output reg         rb_req_ready,
    input  wire        rb_req_write,
    input  wire [15:0] rb_req_addr,
    input  wire [31:0] rb_req_wdata,
    output reg         rb_rsp_valid,
    output reg  [31:0] rb_rsp_rdata,
    output reg         rb_rsp_error,

    // Receive DELAYF cells
    output reg         delay_loadn,
    output reg         delay_move,
    output reg         delay_direction,
    input  wire [4:0]  delay_flag,

    // PLL dynamic phase and the SDRAM capture edge
    output reg         phase_step,
    output reg         capture_late,
    input  wire        pll_locked,

    // Maintenance and the order of a contents loss
    input  wire        sdram_cold,
    input  wire        sdram_initialized,
    output reg         maintenance,
    output reg         mem_hold,
    output reg         sdram_cold_late,
    output reg         ports_held
);

    localparam HOLD_BITS = $clog2(HOLD_CYCLES + 1);

    // Take the saturation flags into ref, each on its own
    wire [4:0] flags;

    dfl_cdc_sync #(.WIDTH(5)) u_flag_sync (.clk(clk), .rst_n(!rst), .d(delay_flag), .q(flags));

    wire flag = |flags;

    // Decode the bus
    wire       request = rb_req_valid && rb_req_ready;
    wire [11:0] offset = rb_req_addr[11:0];
    wire       hit_delay = offset == 12'h000;
    wire       hit_phase = offset == 12'h004;
    wire       hit_maintenance = offset == 12'h008;

    wire write_delay = request && rb_req_write && hit_delay;
    wire write_phase = request && rb_req_write && hit_phase && maintenance;
    wire write_maintenance = request && rb_req_write && hit_maintenance;
    wire enter = write_maintenance && !maintenance && rb_req_wdata[0];
    wire leave = write_maintenance && maintenance && !rb_req_wdata[0];

    // Receive delay: LOADN after reset, then one tap per five cycles
    reg [6:0] delay_target;
    reg [6:0] delay_reached;
    reg [2:0] load_wait;
    reg [2:0] delay_cycle;

    wire delay_stepping = delay_reached != delay_target;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            delay_target    <= DELAY_RESET;
            delay_reached   <= DELAY_RESET;
            load_wait       <= 3'd6;
            delay_cycle     <= 3'd0;
            delay_loadn     <= 1'b0;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
        end else begin
            if (write_delay)
                delay_target <= rb_req_wdata[6:0];

            if (load_wait != 3'd0) begin
                load_wait   <= load_wait - 1'b1;
                delay_loadn <= load_wait <= 3'd3;
            end

            case (delay_cycle)
                3'd0:
                    if (load_wait == 3'd0 && delay_stepping) begin
                        delay_direction <= delay_target < delay_reached;
                        delay_cycle     <= 3'd1;
                    end
                3'd1: begin
                    delay_move  <= 1'b1;
                    delay_cycle <= 3'd2;
                end
                3'd2:
                    delay_cycle <= 3'd3;
                3'd3: begin
                    delay_move    <= 1'b0;
                    delay_reached <= delay_direction ? delay_reached - 1'b1 : delay_reached + 1'b1;
                    delay_cycle   <= 3'd4;
                end
                default:
                    delay_cycle <= 3'd0;
            endcase
        end
    end

    // SDRAM phase and edge targets, written only in maintenance
    reg [4:0] phase_target;
    reg [4:0] phase_reached;
    reg       edge_target;
    reg [4:0] phase_cycle;
    reg [2:0] hold_age;

    wire phase_stepping = phase_reached != phase_target;
    wire phase_busy = phase_stepping || phase_cycle != 5'd0;
    wire hold_settled = hold_age == 3'd4;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phase_target  <= 5'd0;
            phase_reached <= 5'd0;
            edge_target   <= 1'b0;
            capture_late  <= 1'b0;
            phase_cycle   <= 5'd0;
            phase_step    <= 1'b1;
            hold_age      <= 3'd0;
        end else begin
            if (write_phase) begin
                phase_target <= rb_req_wdata[4:0];
                edge_target  <= rb_req_wdata[8];
            end

            // Change the edge only once mem has been in reset for a while
            if (!mem_hold)
                hold_age <= 3'd0;
            else if (!hold_settled)
                hold_age <= hold_age + 1'b1;
            if (hold_settled)
                capture_late <= edge_target;

            // Step later by one eighth of the VCO: four cycles low, then a
            // wait of seventeen
            if (phase_cycle == 5'd0) begin
                if (phase_stepping && hold_settled && pll_locked) begin
                    phase_step  <= 1'b0;
                    phase_cycle <= 5'd1;
                end
            end else if (phase_cycle == 5'd4) begin
                phase_step    <= 1'b1;
                phase_reached <= phase_reached + 1'b1;
                phase_cycle   <= 5'd5;
            end else if (phase_cycle == 5'd20) begin
                phase_cycle <= 5'd0;
            end else begin
                phase_cycle <= phase_cycle + 1'b1;
            end
        end
    end

    // Maintenance, the mem hold, the MAC's view of a loss and the spool
    // port hold
    reg [HOLD_BITS-1:0] hold_timer;
    reg [HOLD_BITS-1:0] cold_timer;
    reg [HOLD_BITS-1:0] entry_timer;

    wire restart = write_phase || leave;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            maintenance <= 1'b0;
            hold_timer  <= {HOLD_BITS{1'b0}};
            cold_timer  <= {HOLD_BITS{1'b0}};
            entry_timer <= {HOLD_BITS{1'b0}};
            mem_hold    <= 1'b0;
            ports_held  <= 1'b0;
            sdram_cold_late <= 1'b1;
        end else begin
            if (write_maintenance)
                maintenance <= rb_req_wdata[0];

            if (restart || phase_busy)
                hold_timer <= HOLD_CYCLES[HOLD_BITS-1:0];
            else if (hold_timer != {HOLD_BITS{1'b0}})
                hold_timer <= hold_timer - 1'b1;
            mem_hold <= restart || phase_busy || hold_timer > 1;

            // Tell the MAC of a contents loss only 64 cycles after
            // sdram_cold rises. The engine's spool ports go down on
            // sdram_cold itself, so by then the engine has stopped and its
            // last in_free has reached the receive side, even on a 2.5 MHz
            // receive clock, before the MAC rewinds in_commit to in_free.
            if (!sdram_cold)
                cold_timer <= HOLD_CYCLES[HOLD_BITS-1:0];
            else if (cold_timer != {HOLD_BITS{1'b0}})
                cold_timer <= cold_timer - 1'b1;
            sdram_cold_late <= sdram_cold && cold_timer == {HOLD_BITS{1'b0}};

            // Hold the other ports 64 cycles after both the entry and the
            // MAC's view of the loss, so that MAC receive aborts for the
            // lost contents and not for a port that went down. Release them
            // once the power-up sequence of a leave has finished and the
            // reset unit has cleared sdram_cold.
            if (enter || !sdram_cold_late)
                entry_timer <= HOLD_CYCLES[HOLD_BITS-1:0];
            else if (entry_timer != {HOLD_BITS{1'b0}})
                entry_timer <= entry_timer - 1'b1;
            ports_held <= (maintenance && entry_timer == {HOLD_BITS{1'b0}})
                          || (ports_held && (maintenance || sdram_cold || mem_hold));
        end
    end

    // Answer the bus in the next cycle
    reg [31:0] read_word;
    reg        decoded;

    always @(*) begin
        decoded = 1'b1;
        read_word = 32'd0;
        case (offset)
            12'h000: read_word = {9'd0, delay_target, 6'd0, flag, delay_stepping, 1'b0, delay_reached};
            12'h004: read_word = {11'd0, phase_target, 7'd0, capture_late, phase_stepping, 2'd0, phase_reached};
            12'h008: read_word = {29'd0, ports_held, mem_hold || !sdram_initialized, maintenance};
            default: decoded = 1'b0;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rb_req_ready <= 1'b0;
            rb_rsp_valid <= 1'b0;
            rb_rsp_rdata <= 32'd0;
            rb_rsp_error <= 1'b0;
        end else begin
            rb_req_ready <= !request;
            rb_rsp_valid <= request;
            if (request) begin
                rb_rsp_rdata <= rb_req_write ? 32'd0 : read_word;
                rb_rsp_error <= !decoded || (rb_req_write && hit_phase && !maintenance);
            end
        end
    end

`ifndef SYNTHESIS
    // Stop on a cut or misplaced step pulse, a count out of range or a
    // contents loss too short for the MAC to see
    reg [2:0] move_high;
    reg [2:0] step_low;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            move_high <= 3'd0;
            step_low  <= 3'd0;
        end else begin
            move_high <= delay_move ? move_high + 1'b1 : 3'd0;
            step_low  <= !phase_step ? step_low + 1'b1 : 3'd0;
            if (delay_move && !delay_loadn) begin
                $display("dfl_knobs: MOVE while LOADN is low");
                $stop;
            end
            if (!delay_move && move_high != 3'd0 && move_high != 3'd2) begin
                $display("dfl_knobs: MOVE high for %0d cycles", move_high);
                $stop;
            end
            if (delay_cycle == 3'd3 && (delay_direction ? delay_reached == 7'd0 : delay_reached == 7'd127)) begin
                $display("dfl_knobs: receive delay stepped past the end of its range");
                $stop;
            end
            if (phase_step && step_low != 3'd0 && step_low != 3'd4) begin
                $display("dfl_knobs: PHASESTEP low for %0d cycles", step_low);
                $stop;
            end
            if (!phase_step && !mem_hold) begin
                $display("dfl_knobs: phase step while mem is not held");
                $stop;
            end
            if (!sdram_cold && cold_timer != HOLD_CYCLES[HOLD_BITS-1:0] && cold_timer != {HOLD_BITS{1'b0}}) begin
                $display("dfl_knobs: sdram_cold fell before the MAC was told of the loss");
                $stop;
            end
        end
    end
`endif

endmodule

`default_nettype wire
