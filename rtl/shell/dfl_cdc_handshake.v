// Tagged request and response crossing

`default_nettype none

module dfl_cdc_handshake #(
    parameter REQ_WIDTH = 49,
    parameter RSP_WIDTH = 33
) (
    input  wire                 src_clk,
    input  wire                 src_rst_n,
    output wire                 src_up,
    input  wire                 src_req_valid,
    output wire                 src_req_ready,
    input  wire [REQ_WIDTH-1:0] src_req_data,
    input  wire                 src_cancel,
    output wire                 src_busy,
    output reg                  src_rsp_valid,
    output wire [RSP_WIDTH-1:0] src_rsp_data,

    input  wire                 dst_clk,
    input  wire                 dst_rst_n,
    output wire                 dst_up,
    output wire                 dst_req_valid,
    input  wire                 dst_req_ready,
    output wire [REQ_WIDTH-1:0] dst_req_data,
    input  wire                 dst_rsp_valid,
    input  wire [RSP_WIDTH-1:0] dst_rsp_data
);

    wire                 src_rst_all_n;
    wire                 dst_rst_all_n;

    reg                  src_tag;
    reg                  src_outstanding;
    reg                  src_stale;
    reg  [REQ_WIDTH-1:0] src_request;
    reg                  src_ack_seen;
    wire                 src_ack_tag;
    reg  [RSP_WIDTH-1:0] response_cdc_data;

    reg                  dst_tag;
    reg                  dst_pending;
    reg                  dst_waiting;
    reg  [REQ_WIDTH-1:0] request_cdc_data;
    reg  [RSP_WIDTH-1:0] dst_response;
    reg                  dst_ack_tag;
    wire                 dst_req_tag;

    // Reset both sides together
    dfl_cdc_pair u_pair (
        .a_clk       (src_clk),
        .a_rst_n     (src_rst_n),
        .a_rst_all_n (src_rst_all_n),
        .a_up        (src_up),
        .b_clk       (dst_clk),
        .b_rst_n     (dst_rst_n),
        .b_rst_all_n (dst_rst_all_n),
        .b_up        (dst_up)
    );

    // Issue a request with a new tag
    assign src_req_ready = src_up && !src_outstanding;
    assign src_busy      = src_outstanding;
    assign src_rsp_data  = response_cdc_data;

    always @(posedge src_clk or negedge src_rst_all_n) begin
        if (!src_rst_all_n) begin
            src_tag         <= 1'b0;
            src_outstanding <= 1'b0;
            src_stale       <= 1'b0;
            src_ack_seen    <= 1'b0;
            src_rsp_valid   <= 1'b0;
            response_cdc_data <= {RSP_WIDTH{1'b0}};
        end else begin
            src_rsp_valid <= 1'b0;
            src_ack_seen  <= src_ack_tag;
            if (src_req_valid && src_req_ready) begin
                src_tag         <= ~src_tag;
                src_outstanding <= 1'b1;
            end else if (src_outstanding && src_ack_tag != src_ack_seen && src_ack_tag == src_tag) begin
                // Drop the acknowledge of a cancelled request
                src_outstanding <= 1'b0;
                src_stale       <= 1'b0;
                if (!src_stale && !src_cancel) begin
                    src_rsp_valid     <= 1'b1;
                    response_cdc_data <= dst_response;
                end
            end else if (src_cancel && src_outstanding) begin
                // Keep a cancelled request outstanding until its late
                // acknowledge is back. No newer request is issued before
                // then, so a late answer can never be taken for a newer one.
                src_stale <= 1'b1;
            end
        end
    end

    // Keep both held words through a reset. The other side follows into
    // reset only after its view synchronizer, and in those cycles it can
    // still take a tag that had arrived, so the word must stay the one that
    // was sent with it. The tags take one stage more than the view, so a
    // tag that the reset itself changes never arrives.
    always @(posedge src_clk)
        if (src_req_valid && src_req_ready)
            src_request <= src_req_data;

    always @(posedge dst_clk)
        if (dst_rsp_valid && (dst_waiting || (dst_pending && dst_req_ready)))
            dst_response <= dst_rsp_data;

    dfl_cdc_sync #(.STAGES(3)) u_req_tag (.clk(dst_clk), .rst_n(dst_rst_all_n), .d(src_tag), .q(dst_req_tag));
    dfl_cdc_sync #(.STAGES(3)) u_ack_tag (.clk(src_clk), .rst_n(src_rst_all_n), .d(dst_ack_tag), .q(src_ack_tag));

    // Present each new request to the target once
    assign dst_req_valid = dst_pending;
    assign dst_req_data  = request_cdc_data;

    always @(posedge dst_clk or negedge dst_rst_all_n) begin
        if (!dst_rst_all_n) begin
            dst_tag          <= 1'b0;
            dst_pending      <= 1'b0;
            dst_waiting      <= 1'b0;
            request_cdc_data <= {REQ_WIDTH{1'b0}};
            dst_ack_tag      <= 1'b0;
        end else begin
            if (!dst_pending && !dst_waiting && dst_up && dst_req_tag != dst_tag) begin
                dst_tag          <= dst_req_tag;
                dst_pending      <= 1'b1;
                request_cdc_data <= src_request;
            end
            if (dst_pending && dst_req_ready) begin
                dst_pending <= 1'b0;
                dst_waiting <= 1'b1;
            end
            if (dst_rsp_valid && (dst_waiting || (dst_pending && dst_req_ready))) begin
                dst_waiting  <= 1'b0;
                dst_ack_tag  <= dst_tag;
            end
        end
    end

endmodule

`default_nettype wire
