// Engine boundary recorder

`default_nettype none

module engine_recorder;

    reg     enable = 1'b0;
    reg     open = 1'b0;
    integer file;

    wire clk = harness.u_top.clk_core;

    // Write one line per core cycle while enabled
    // Every value is taken at the falling edge, half a cycle after the
    // engine's own flops have moved and the core-domain inputs have settled.
    // The replay compares the engine outputs, so an input that changed later
    // in the cycle would show up there.
    always @(negedge clk) begin
        if (enable && !open) begin
            file = $fopen("engine_record.txt", "w");
            open = 1'b1;
            $fwrite(file, "# inputs rst_n in_commit in_free_start out_free out_done_start ring_lost in_port_up in_req_ready in_rd_valid in_rd_data out_port_up out_req_ready out_wd_ready out_wr_ack rb_req_valid rb_req_write rb_req_addr rb_req_wdata outputs in_free out_done pointers_valid record_abort record_unit record_block in_req_valid in_req_write in_req_addr in_rd_ready out_req_valid out_req_write out_req_addr out_wd_valid out_wd_data out_wd_mask rb_req_ready rb_rsp_valid rb_rsp_rdata rb_rsp_error ev_valid ev_source ev_code ev_data lane_ev_valid lane_ev_code lane_ev_data trace trace_rst_n timestamp\n");
        end

        if (enable)
            $fwrite(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                harness.u_top.u_engine.rst_n,
                harness.u_top.u_engine.in_commit,
                harness.u_top.u_engine.in_free_start,
                harness.u_top.u_engine.out_free,
                harness.u_top.u_engine.out_done_start,
                harness.u_top.u_engine.ring_lost,
                harness.u_top.u_engine.in_port_up,
                harness.u_top.u_engine.in_req_ready,
                harness.u_top.u_engine.in_rd_valid,
                harness.u_top.u_engine.in_rd_data,
                harness.u_top.u_engine.out_port_up,
                harness.u_top.u_engine.out_req_ready,
                harness.u_top.u_engine.out_wd_ready,
                harness.u_top.u_engine.out_wr_ack,
                harness.u_top.u_engine.rb_req_valid,
                harness.u_top.u_engine.rb_req_write,
                harness.u_top.u_engine.rb_req_addr,
                harness.u_top.u_engine.rb_req_wdata,
                harness.u_top.u_engine.in_free,
                harness.u_top.u_engine.out_done,
                harness.u_top.u_engine.pointers_valid,
                harness.u_top.u_engine.record_abort,
                harness.u_top.u_engine.record_unit,
                harness.u_top.u_engine.record_block,
                harness.u_top.u_engine.in_req_valid,
                harness.u_top.u_engine.in_req_write,
                harness.u_top.u_engine.in_req_addr,
                harness.u_top.u_engine.in_rd_ready,
                harness.u_top.u_engine.out_req_valid,
                harness.u_top.u_engine.out_req_write,
                harness.u_top.u_engine.out_req_addr,
                harness.u_top.u_engine.out_wd_valid,
                harness.u_top.u_engine.out_wd_data,
                harness.u_top.u_engine.out_wd_mask,
                harness.u_top.u_engine.rb_req_ready,
                harness.u_top.u_engine.rb_rsp_valid,
                harness.u_top.u_engine.rb_rsp_rdata,
                harness.u_top.u_engine.rb_rsp_error,
                harness.u_top.u_engine.ev_valid,
                harness.u_top.u_engine.ev_source,
                harness.u_top.u_engine.ev_code,
                harness.u_top.u_engine.ev_data,
                harness.u_top.u_engine.lane_ev_valid,
                harness.u_top.u_engine.lane_ev_code,
                harness.u_top.u_engine.lane_ev_data,
                harness.u_top.trace_core_rst_n,
                harness.u_top.trace_timestamp);

        if (!enable && open) begin
            $fclose(file);
            open = 1'b0;
        end
    end

endmodule

`default_nettype wire
