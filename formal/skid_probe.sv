// bound into symbol_input, so that the proof reads the skid of the RTL as it stands
module skid_probe (
    input logic                  clk,
    input logic                  rst_n,
    input logic [1:0]            count,
    input logic [2:0][89:0]      entry
);

    logic started = 1'b0;
    logic reset_done = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
        if (!rst_n) begin
            reset_done <= 1'b1;
        end
    end

    // a burst start sits only in the first skid entry, so the third entry never holds one
    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
        if (reset_done && rst_n) begin
            second_entry_never_a_start: assert (!((count >= 2'd2) && entry[1][89]));
            third_entry_never_a_start: assert (!((count == 2'd3) && entry[2][89]));
`ifdef COVER
            skid_full: cover (count == 2'd3);
            start_while_full: cover ((count == 2'd3) && entry[0][89]);
`endif
        end
    end

endmodule

bind symbol_input skid_probe u_skid_probe (
    .clk  (clk),
    .rst_n(rst_n),
    .count(count),
    .entry(entry)
);
