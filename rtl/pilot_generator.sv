module pilot_generator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [7:0]  seed_tag,
    input  logic        advance,
    output logic [15:0] label
);

    logic [15:0] state;
    logic        feedback;

    // word 0 takes the seed itself
    assign label = load ? {seed_tag, 8'ha5} : state;

    // x^16 + x^14 + x^13 + x^11 + 1
    assign feedback = label[15] ^ label[13] ^ label[12] ^ label[10];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= 16'd0;
        end else if (advance) begin
            state <= {label[14:0], feedback};
        end
    end

endmodule
