module fp_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [31:0] dividend,
    input  logic [31:0] divisor,
    output logic        busy,
    output logic        done,
    output logic [31:0] quotient
);

    // unpack, subnormal inputs read as zero
    logic [7:0] exponent_a;
    logic [7:0] exponent_b;
    logic       zero_a;
    logic       zero_b;
    logic       infinite_a;
    logic       infinite_b;
    logic       nan_a;
    logic       nan_b;
    logic       sign;

    assign exponent_a = dividend[30:23];
    assign exponent_b = divisor[30:23];
    assign zero_a = exponent_a == 8'd0;
    assign zero_b = exponent_b == 8'd0;
    assign infinite_a = (exponent_a == 8'hFF) && (dividend[22:0] == 23'd0);
    assign infinite_b = (exponent_b == 8'hFF) && (divisor[22:0] == 23'd0);
    assign nan_a = (exponent_a == 8'hFF) && (dividend[22:0] != 23'd0);
    assign nan_b = (exponent_b == 8'hFF) && (divisor[22:0] != 23'd0);
    assign sign = dividend[31] ^ divisor[31];

    logic        special;
    logic [31:0] special_value;

    always_comb begin
        special = 1'b1;
        if (nan_a || nan_b || (infinite_a && infinite_b) || (zero_a && zero_b)) begin
            special_value = 32'h7FC0_0000;
        end else if (infinite_a || zero_b) begin
            special_value = {sign, 8'hFF, 23'd0};
        end else if (zero_a || infinite_b) begin
            special_value = {sign, 31'd0};
        end else begin
            special = 1'b0;
            special_value = 32'd0;
        end
    end

    // control
    logic [3:0] count;
    logic       finishing;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            count <= 4'd0;
        end else begin
            done <= busy && (count == 4'd0);
            if (start) begin
                busy <= 1'b1;
                count <= 4'd13;
            end else if (busy) begin
                count <= count - 4'd1;
                if (count == 4'd0) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    assign finishing = busy && (count == 4'd0);

    // two restoring steps a cycle
    logic [24:0]        remainder;
    logic [23:0]        divisor_mantissa;
    logic [25:0]        quotient_bits;
    logic signed [9:0]  exponent;
    logic               sign_held;
    logic               special_held;
    logic [31:0]        special_value_held;
    logic               borrow_first;
    logic [23:0]        difference_first;
    logic [24:0]        remainder_middle;
    logic               borrow_second;
    logic [23:0]        difference_second;
    logic [24:0]        remainder_next;

    // a difference that does not borrow is below the divisor, so 24 bits hold it
    assign {borrow_first, difference_first} = 25'({1'b0, remainder} - {2'b00, divisor_mantissa});
    assign remainder_middle = borrow_first ? {remainder[23:0], 1'b0} : {difference_first, 1'b0};
    assign {borrow_second, difference_second} = 25'({1'b0, remainder_middle} - {2'b00, divisor_mantissa});
    assign remainder_next = borrow_second ? {remainder_middle[23:0], 1'b0} : {difference_second, 1'b0};

    always_ff @(posedge clk) begin
        if (start) begin
            remainder <= {1'b0, 1'b1, dividend[22:0]};
            divisor_mantissa <= {1'b1, divisor[22:0]};
            exponent <= $signed({2'b00, exponent_a}) - $signed({2'b00, exponent_b}) + 10'sd127;
            sign_held <= sign;
            special_held <= special;
            special_value_held <= special_value;
        end else if (busy && !finishing) begin
            remainder <= remainder_next;
            quotient_bits <= {quotient_bits[23:0], !borrow_first, !borrow_second};
        end
    end

    // round to nearest even, overflow, flush to zero
    logic [22:0]       fraction_bits;
    logic              round_bit;
    logic              sticky;
    logic signed [9:0] exponent_normal;
    logic              round_up;
    logic              fraction_carry;
    logic [22:0]       fraction;
    logic signed [9:0] exponent_rounded;
    logic [31:0]       packed_value;

    always_comb begin
        if (quotient_bits[25]) begin
            fraction_bits = quotient_bits[24:2];
            round_bit = quotient_bits[1];
            sticky = quotient_bits[0] || (remainder != 25'd0);
            exponent_normal = exponent;
        end else begin
            fraction_bits = quotient_bits[23:1];
            round_bit = quotient_bits[0];
            sticky = remainder != 25'd0;
            exponent_normal = exponent - 10'sd1;
        end
    end

    assign round_up = round_bit && (sticky || fraction_bits[0]);
    assign {fraction_carry, fraction} = {1'b0, fraction_bits} + {23'd0, round_up};
    assign exponent_rounded = exponent_normal + (fraction_carry ? 10'sd1 : 10'sd0);

    always_comb begin
        if (special_held) begin
            packed_value = special_value_held;
        end else if (exponent_rounded >= 10'sd255) begin
            packed_value = {sign_held, 8'hFF, 23'd0};
        end else if (exponent_rounded <= 10'sd0) begin
            packed_value = {sign_held, 31'd0};
        end else begin
            packed_value = {sign_held, exponent_rounded[7:0], fraction};
        end
    end

    always_ff @(posedge clk) begin
        if (finishing) begin
            quotient <= packed_value;
        end
    end

endmodule
