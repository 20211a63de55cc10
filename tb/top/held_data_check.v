// Held-data crossing checks

`default_nettype none

module held_word_check #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             up,
    input  wire             held,
    input  wire [WIDTH-1:0] word
);

    reg [WIDTH-1:0] last_word;
    reg             last_held = 1'b0;
    reg             last_up = 1'b0;

    // Compare each source cycle with the one before
    // The values read here are those of the cycle that ends at this edge,
    // so a word that changed at the previous edge while the receiving side
    // could sample it shows as a difference with last_held set.
    always @(posedge clk) begin
        if (last_up && up && last_held && word !== last_word) begin
            harness.held_data_errors = harness.held_data_errors + 1;
            $display("held-data: ERROR %m: word changed from %h to %h before the receiving side took it, at %0t",
                     last_word, word, $time);
        end
        if (last_up && up && last_held && !held)
            harness.held_data_taken = harness.held_data_taken + 1;
        last_word <= word;
        last_held <= held;
        last_up <= up;
    end

endmodule

module held_transfer_check #(
    parameter WIDTH = 1
) (
    input  wire             issue_clk,
    input  wire             issue,
    input  wire             issue_tag,
    input  wire [WIDTH-1:0] issue_word,
    input  wire             issue_up,
    input  wire             take_clk,
    input  wire             take,
    input  wire             take_tag,
    input  wire             copy,
    input  wire [WIDTH-1:0] word,
    input  wire             down
);

    integer         epoch = 0;
    integer         issued = 0;
    integer         issued_epoch = 0;
    reg             issued_tag = 1'b0;
    reg [WIDTH-1:0] issued_word;
    integer         taken = 0;

    // Drop the word in flight once both sides are down together
    always @(posedge down)
        epoch = epoch + 1;

    // Record each word with its tag as it is issued
    // The record has no reset, because the side that did not reset may
    // still take the word in the cycles before it follows.
    always @(posedge issue_clk)
        if (issue) begin
            issued <= issued + 1;
            issued_epoch <= epoch;
            issued_tag <= issue_tag;
            issued_word <= issue_word;
        end

    // Check each take against the last word issued
    always @(posedge take_clk)
        if (take) begin
            if (issued == taken || issued_epoch != epoch || take_tag != issued_tag) begin
                harness.held_transfer_errors = harness.held_transfer_errors + 1;
                $display("held-data: ERROR %m: tag %b taken at %0t, but no word was issued with it",
                         take_tag, $time);
            end else if (copy && word !== issued_word) begin
                harness.held_transfer_errors = harness.held_transfer_errors + 1;
                $display("held-data: ERROR %m: word %h taken with tag %b at %0t, but %h was issued",
                         word, take_tag, $time, issued_word);
            end
            harness.held_transfer_taken = harness.held_transfer_taken + 1;

            // Count a nonzero word copied after the issuing side went down,
            // the case in which a word cleared by that reset would show
            if (!issue_up && copy && issued_word != {WIDTH{1'b0}}) begin
                harness.held_transfer_late = harness.held_transfer_late + 1;
                $display("held-data: %m took word %h with tag %b at %0t after the issuing side went down",
                         word, take_tag, $time);
            end
            taken <= issued;
        end

endmodule

// Request word, from the new tag until the destination takes it
bind dfl_cdc_handshake held_word_check #(.WIDTH(REQ_WIDTH)) u_request_check (
    .clk  (src_clk),
    .up   (src_rst_all_n && dst_rst_all_n),
    .held (src_tag != dst_tag),
    .word (src_request)
);

// Response word, from the new acknowledge tag until the source has seen it
bind dfl_cdc_handshake held_word_check #(.WIDTH(RSP_WIDTH)) u_response_check (
    .clk  (dst_clk),
    .up   (src_rst_all_n && dst_rst_all_n),
    .held (dst_ack_tag != src_ack_seen),
    .word (dst_response)
);

// Request word as the destination copies it, against the word issued with
// its tag, resets included
bind dfl_cdc_handshake held_transfer_check #(.WIDTH(REQ_WIDTH)) u_request_transfer (
    .issue_clk  (src_clk),
    .issue      (src_rst_all_n && src_req_valid && src_req_ready),
    .issue_tag  (!src_tag),
    .issue_word (src_req_data),
    .issue_up   (src_rst_all_n),
    .take_clk   (dst_clk),
    .take       (dst_rst_all_n && dst_up && !dst_pending && !dst_waiting && dst_req_tag != dst_tag),
    .take_tag   (dst_req_tag),
    .copy       (1'b1),
    .word       (src_request),
    .down       (!src_rst_all_n && !dst_rst_all_n)
);

// Response word as the source copies it, and every acknowledge the source
// takes, against the answer given with its tag
bind dfl_cdc_handshake held_transfer_check #(.WIDTH(RSP_WIDTH)) u_response_transfer (
    .issue_clk  (dst_clk),
    .issue      (dst_rst_all_n && dst_rsp_valid && (dst_waiting || (dst_pending && dst_req_ready))),
    .issue_tag  (dst_tag),
    .issue_word (dst_rsp_data),
    .issue_up   (dst_rst_all_n),
    .take_clk   (src_clk),
    .take       (src_rst_all_n && src_outstanding && src_ack_tag != src_ack_seen && src_ack_tag == src_tag),
    .take_tag   (src_ack_tag),
    .copy       (!src_stale && !src_cancel),
    .word       (dst_response),
    .down       (!src_rst_all_n && !dst_rst_all_n)
);

`default_nettype wire
