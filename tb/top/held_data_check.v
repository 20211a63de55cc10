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

`default_nettype wire
