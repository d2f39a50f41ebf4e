module fp_fma (
    input  logic        clk,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic [31:0] operand_c,
    input  logic        negate_product,
    input  logic        negate_addend,
    output logic [31:0] result
);

    // unpack, subnormal inputs read as zero
    logic [7:0]  exponent_a;
    logic [7:0]  exponent_b;
    logic [7:0]  exponent_c;
    logic        zero_a;
    logic        zero_b;
    logic        zero_c;
    logic        infinite_a;
    logic        infinite_b;
    logic        infinite_c;
    logic        nan_a;
    logic        nan_b;
    logic        nan_c;
    logic [23:0] mantissa_a;
    logic [23:0] mantissa_b;
    logic [23:0] mantissa_c;
    logic        sign_product;
    logic        sign_addend;

    assign exponent_a = operand_a[30:23];
    assign exponent_b = operand_b[30:23];
    assign exponent_c = operand_c[30:23];
    assign zero_a = exponent_a == 8'd0;
    assign zero_b = exponent_b == 8'd0;
    assign zero_c = exponent_c == 8'd0;
    assign infinite_a = (exponent_a == 8'hFF) && (operand_a[22:0] == 23'd0);
    assign infinite_b = (exponent_b == 8'hFF) && (operand_b[22:0] == 23'd0);
    assign infinite_c = (exponent_c == 8'hFF) && (operand_c[22:0] == 23'd0);
    assign nan_a = (exponent_a == 8'hFF) && (operand_a[22:0] != 23'd0);
    assign nan_b = (exponent_b == 8'hFF) && (operand_b[22:0] != 23'd0);
    assign nan_c = (exponent_c == 8'hFF) && (operand_c[22:0] != 23'd0);
    // a zero or flushed factor takes the special path, so the multiplier
    // needs no gating and stays off the exponent decode
    assign mantissa_a = {1'b1, operand_a[22:0]};
    assign mantissa_b = {1'b1, operand_b[22:0]};
    assign mantissa_c = zero_c ? 24'd0 : {1'b1, operand_c[22:0]};
    assign sign_product = operand_a[31] ^ operand_b[31] ^ negate_product;
    assign sign_addend = operand_c[31] ^ negate_addend;

    // special results bypass the datapath
    logic        product_infinite;
    logic        product_zero;
    logic        result_nan;
    logic        special;
    logic [31:0] special_value;

    assign product_infinite = infinite_a || infinite_b;
    assign product_zero = zero_a || zero_b;
    assign result_nan = nan_a || nan_b || nan_c
                        || (infinite_a && zero_b)
                        || (zero_a && infinite_b)
                        || (product_infinite && infinite_c && (sign_product != sign_addend));
    assign special = result_nan || product_infinite || infinite_c || product_zero;

    always_comb begin
        if (result_nan) begin
            special_value = 32'h7FC0_0000;
        end else if (product_infinite) begin
            special_value = {sign_product, 8'hFF, 23'd0};
        end else if (infinite_c) begin
            special_value = {sign_addend, 8'hFF, 23'd0};
        end else if (zero_c) begin
            special_value = {sign_product && sign_addend, 31'd0};
        end else begin
            special_value = {sign_addend, operand_c[30:0]};
        end
    end

    // addend alignment against the product frame
    // The frame has the addend at bits 74:51 before the shift and the
    // doubled product at bits 48:1; bit 0 collects shifted-out bits.
    logic signed [10:0] alignment;
    logic               addend_above;
    logic [6:0]         shift;
    logic [74:0]        addend_shifted;
    logic [5:0]         bits_lost;
    logic [23:0]        lost_mask;
    logic               addend_sticky;
    logic [74:0]        addend_frame;
    logic signed [10:0] frame_exponent;

    assign alignment = $signed({3'b000, exponent_a}) + $signed({3'b000, exponent_b})
                       - $signed({3'b000, exponent_c}) - 11'sd100;
    assign addend_above = (alignment < 0) && !zero_c;

    always_comb begin
        if (alignment < 0) begin
            shift = 7'd0;
        end else if (alignment > 11'sd75) begin
            shift = 7'd75;
        end else begin
            shift = alignment[6:0];
        end
    end

    assign addend_shifted = {mantissa_c, 51'd0} >> shift;

    always_comb begin
        if (shift <= 7'd51) begin
            bits_lost = 6'd0;
        end else if (shift >= 7'd75) begin
            bits_lost = 6'd24;
        end else begin
            bits_lost = 6'(shift - 7'd51);
        end
    end

    assign lost_mask = (24'd1 << bits_lost) - 24'd1;
    assign addend_sticky = |(mantissa_c & lost_mask) || ((bits_lost == 6'd24) && (mantissa_c != 24'd0));
    assign addend_frame = {addend_shifted[74:1], addend_shifted[0] | addend_sticky};

    assign frame_exponent = addend_above
                            ? $signed({3'b000, exponent_c}) - 11'sd74
                            : $signed({3'b000, exponent_a}) + $signed({3'b000, exponent_b}) - 11'sd174;

    // stage 1: four partial products of 24 x 6 bits
    logic [29:0]        s1_partial [4];
    logic [74:0]        s1_addend;
    logic               s1_addend_above;
    logic               s1_subtract;
    logic               s1_sign_product;
    logic               s1_sign_addend;
    logic signed [10:0] s1_exponent;
    logic               s1_special;
    logic [31:0]        s1_special_value;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            s1_partial[i] <= mantissa_a * mantissa_b[6 * i +: 6];
        end
        s1_addend <= addend_frame;
        s1_addend_above <= addend_above;
        s1_subtract <= sign_product != sign_addend;
        s1_sign_product <= sign_product;
        s1_sign_addend <= sign_addend;
        s1_exponent <= frame_exponent;
        s1_special <= special;
        s1_special_value <= special_value;
    end

    // stage 2: product
    logic [47:0]        s2_product;
    logic [74:0]        s2_addend;
    logic               s2_addend_above;
    logic               s2_subtract;
    logic               s2_sign_product;
    logic               s2_sign_addend;
    logic signed [10:0] s2_exponent;
    logic               s2_special;
    logic [31:0]        s2_special_value;

    always_ff @(posedge clk) begin
        s2_product <= {18'd0, s1_partial[0]} + {12'd0, s1_partial[1], 6'd0}
                      + {6'd0, s1_partial[2], 12'd0} + {s1_partial[3], 18'd0};
        s2_addend <= s1_addend;
        s2_addend_above <= s1_addend_above;
        s2_subtract <= s1_subtract;
        s2_sign_product <= s1_sign_product;
        s2_sign_addend <= s1_sign_addend;
        s2_exponent <= s1_exponent;
        s2_special <= s1_special;
        s2_special_value <= s1_special_value;
    end

    // stage 3: addition
    logic [76:0] product_frame;
    logic [76:0] addend_term;
    logic [76:0] sum;

    assign product_frame = s2_addend_above ? 77'd1 : {28'd0, s2_product, 1'b0};
    assign addend_term = s2_subtract ? ~{2'b00, s2_addend} : {2'b00, s2_addend};
    assign sum = product_frame + addend_term + {76'd0, s2_subtract};

    logic [76:0]        s3_sum;
    logic               s3_subtract;
    logic               s3_sign_product;
    logic               s3_sign_addend;
    logic signed [10:0] s3_exponent;
    logic               s3_special;
    logic [31:0]        s3_special_value;

    always_ff @(posedge clk) begin
        s3_sum <= sum;
        s3_subtract <= s2_subtract;
        s3_sign_product <= s2_sign_product;
        s3_sign_addend <= s2_sign_addend;
        s3_exponent <= s2_exponent;
        s3_special <= s2_special;
        s3_special_value <= s2_special_value;
    end

    // stage 4: magnitude and sign
    logic        negative;
    logic [75:0] magnitude;
    logic        sign_sum;

    assign negative = s3_sum[76];
    assign magnitude = negative ? 76'(-s3_sum) : s3_sum[75:0];

    always_comb begin
        if (s3_sum == 77'd0) begin
            sign_sum = 1'b0;
        end else if (s3_subtract && negative) begin
            sign_sum = s3_sign_addend;
        end else begin
            sign_sum = s3_sign_product;
        end
    end

    logic [75:0]        s4_magnitude;
    logic               s4_sign;
    logic signed [10:0] s4_exponent;
    logic               s4_special;
    logic [31:0]        s4_special_value;

    always_ff @(posedge clk) begin
        s4_magnitude <= magnitude;
        s4_sign <= sign_sum;
        s4_exponent <= s3_exponent;
        s4_special <= s3_special;
        s4_special_value <= s3_special_value;
    end

    // stage 5: normalize, the leading one drops out
    logic [6:0]  leading_zeros;
    logic [74:0] normalized;

    always_comb begin
        leading_zeros = 7'd76;
        for (int i = 0; i < 76; i++) begin
            if (s4_magnitude[i]) begin
                leading_zeros = 7'(75 - i);
            end
        end
    end

    assign normalized = 75'(s4_magnitude << leading_zeros);

    logic [22:0]        s5_fraction;
    logic               s5_round;
    logic               s5_sticky;
    logic               s5_zero;
    logic               s5_sign;
    logic signed [10:0] s5_exponent;
    logic               s5_special;
    logic [31:0]        s5_special_value;

    always_ff @(posedge clk) begin
        s5_fraction <= normalized[74:52];
        s5_round <= normalized[51];
        s5_sticky <= |normalized[50:0];
        s5_zero <= s4_magnitude == 76'd0;
        s5_sign <= s4_sign;
        s5_exponent <= s4_exponent + 11'sd75 - $signed({4'd0, leading_zeros});
        s5_special <= s4_special;
        s5_special_value <= s4_special_value;
    end

    // stage 6: round to nearest even, overflow, flush to zero
    logic               round_up;
    logic               fraction_carry;
    logic [22:0]        fraction;
    logic signed [10:0] exponent_rounded;
    logic [31:0]        packed_value;

    // a carry out of the fraction leaves it zero and steps the exponent
    assign round_up = s5_round && (s5_sticky || s5_fraction[0]);
    assign {fraction_carry, fraction} = {1'b0, s5_fraction} + {23'd0, round_up};
    assign exponent_rounded = s5_exponent + (fraction_carry ? 11'sd1 : 11'sd0);

    always_comb begin
        if (s5_special) begin
            packed_value = s5_special_value;
        end else if (s5_zero) begin
            packed_value = {s5_sign, 31'd0};
        end else if (exponent_rounded >= 11'sd255) begin
            packed_value = {s5_sign, 8'hFF, 23'd0};
        end else if (exponent_rounded <= 11'sd0) begin
            packed_value = {s5_sign, 31'd0};
        end else begin
            packed_value = {s5_sign, exponent_rounded[7:0], fraction};
        end
    end

    always_ff @(posedge clk) begin
        result <= packed_value;
    end

endmodule
