module db_convert (
    input  logic        clk,
    input  logic [31:0] value,
    input  logic        reciprocal,
    output logic [16:0] result
);

    // log2 of the mantissa, 33 knots in 1/65536, linear between them
    function automatic logic [16:0] log2_knot(input logic [5:0] index);
        case (index)
            6'd0:  log2_knot = 17'd0;
            6'd1:  log2_knot = 17'd2909;
            6'd2:  log2_knot = 17'd5732;
            6'd3:  log2_knot = 17'd8473;
            6'd4:  log2_knot = 17'd11136;
            6'd5:  log2_knot = 17'd13727;
            6'd6:  log2_knot = 17'd16248;
            6'd7:  log2_knot = 17'd18704;
            6'd8:  log2_knot = 17'd21098;
            6'd9:  log2_knot = 17'd23433;
            6'd10: log2_knot = 17'd25711;
            6'd11: log2_knot = 17'd27936;
            6'd12: log2_knot = 17'd30109;
            6'd13: log2_knot = 17'd32234;
            6'd14: log2_knot = 17'd34312;
            6'd15: log2_knot = 17'd36346;
            6'd16: log2_knot = 17'd38336;
            6'd17: log2_knot = 17'd40286;
            6'd18: log2_knot = 17'd42196;
            6'd19: log2_knot = 17'd44068;
            6'd20: log2_knot = 17'd45904;
            6'd21: log2_knot = 17'd47705;
            6'd22: log2_knot = 17'd49472;
            6'd23: log2_knot = 17'd51207;
            6'd24: log2_knot = 17'd52911;
            6'd25: log2_knot = 17'd54584;
            6'd26: log2_knot = 17'd56229;
            6'd27: log2_knot = 17'd57845;
            6'd28: log2_knot = 17'd59434;
            6'd29: log2_knot = 17'd60997;
            6'd30: log2_knot = 17'd62534;
            6'd31: log2_knot = 17'd64047;
            default: log2_knot = 17'd65536;
        endcase
    endfunction

    // stage 0: knot lookup
    logic        invalid;
    logic [16:0] knot_low;
    logic [16:0] knot_high;

    assign invalid = value[31] || (value[30:23] == 8'd0) || (value[30:23] == 8'hFF);
    assign knot_low = log2_knot({1'b0, value[22:18]});
    assign knot_high = log2_knot({1'b0, value[22:18]} + 6'd1);

    logic              s0_invalid;
    logic              s0_reciprocal;
    logic signed [8:0] s0_exponent;
    logic [16:0]       s0_knot;
    logic [11:0]       s0_slope;
    logic [17:0]       s0_offset;

    always_ff @(posedge clk) begin
        s0_invalid <= invalid;
        s0_reciprocal <= reciprocal;
        s0_exponent <= $signed({1'b0, value[30:23]}) - 9'sd127;
        s0_knot <= knot_low;
        s0_slope <= 12'(knot_high - knot_low);
        s0_offset <= value[17:0];
    end

    // stage 1: linear interpolation
    logic [11:0] step;

    assign step = 12'((30'(s0_slope) * 30'(s0_offset)) >> 18);

    logic              s1_invalid;
    logic              s1_reciprocal;
    logic signed [8:0] s1_exponent;
    logic [16:0]       s1_log2_mantissa;

    always_ff @(posedge clk) begin
        s1_invalid <= s0_invalid;
        s1_reciprocal <= s0_reciprocal;
        s1_exponent <= s0_exponent;
        s1_log2_mantissa <= s0_knot + {5'd0, step};
    end

    // stage 2: log2 of the value
    // The reciprocal form gives the osnr 10.752 / t from log2(10.752) - log2(t),
    // log2(10.752) being 224561 / 2^16.
    logic signed [25:0] log2_term;

    assign log2_term = $signed({s1_exponent, 16'd0}) + $signed({9'd0, s1_log2_mantissa});

    logic               s2_invalid;
    logic signed [25:0] s2_log2_value;

    always_ff @(posedge clk) begin
        s2_invalid <= s1_invalid;
        s2_log2_value <= s1_reciprocal ? 26'sd224561 - log2_term : log2_term;
    end

    // stage 3: scale by 100 log10(2), 1972830 / 2^16
    logic               s3_invalid;
    logic signed [47:0] s3_scaled;

    always_ff @(posedge clk) begin
        s3_invalid <= s2_invalid;
        s3_scaled <= 48'(s2_log2_value) * 48'sd1972830;
    end

    // stage 4: round to 0.1 dB, low flag in bit 16
    logic signed [15:0] rounded;

    assign rounded = 16'((s3_scaled + 48'sd2147483648) >>> 32);

    always_ff @(posedge clk) begin
        if (s3_invalid) begin
            result <= {1'b1, 16'd0};
        end else begin
            result <= {1'b0, rounded};
        end
    end

endmodule
