module fp_int_to_float (
    input  logic        clk,
    input  logic [48:0] value,
    output logic [31:0] result
);

    // stage 1: magnitude and leading zeros
    logic        negative;
    logic [47:0] magnitude;
    logic [5:0]  leading_zeros;

    assign negative = value[48];
    assign magnitude = negative ? 48'(-value) : value[47:0];

    always_comb begin
        leading_zeros = 6'd48;
        for (int i = 0; i < 48; i++) begin
            if (magnitude[i]) begin
                leading_zeros = 6'(47 - i);
            end
        end
    end

    logic [47:0] s1_magnitude;
    logic [5:0]  s1_leading_zeros;
    logic        s1_negative;

    always_ff @(posedge clk) begin
        s1_magnitude <= magnitude;
        s1_leading_zeros <= leading_zeros;
        s1_negative <= negative;
    end

    // stage 2: normalize and round to nearest even
    logic [46:0] normalized;
    logic        round_up;
    logic        fraction_carry;
    logic [22:0] fraction;
    logic [7:0]  exponent;
    logic [31:0] packed_value;

    assign normalized = 47'(s1_magnitude << s1_leading_zeros);
    assign round_up = normalized[23] && ((|normalized[22:0]) || normalized[24]);
    assign {fraction_carry, fraction} = {1'b0, normalized[46:24]} + {23'd0, round_up};
    assign exponent = 8'd174 - {2'b00, s1_leading_zeros} + (fraction_carry ? 8'd1 : 8'd0);

    always_comb begin
        if (s1_leading_zeros == 6'd48) begin
            packed_value = 32'd0;
        end else begin
            packed_value = {s1_negative, exponent, fraction};
        end
    end

    always_ff @(posedge clk) begin
        result <= packed_value;
    end

endmodule
