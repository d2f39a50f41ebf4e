module fit_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        needs_init,
    input  logic        avg_loaded,
    input  logic        three_level,
    input  logic [2:0]  shift,
    input  logic [6:0]  level,
    input  logic [47:0] samples,
    input  logic [47:0] penalty,
    input  logic [31:0] power,
    input  logic [3:0]  avg_shift,
    input  logic [31:0] forget,
    input  logic [31:0] prior_a,
    input  logic [31:0] prior_var_a,
    input  logic [31:0] prior_var_b,
    input  logic [31:0] prior_var_c,
    output logic [6:0]  mom_addr,
    input  logic [31:0] mom_data,
    output logic        running,
    output logic        release_store,
    output logic        finished,
    output logic        bad_avg,
    output logic        bad_fit,
    output logic        point_write,
    output logic [3:0]  point_index,
    output logic [2:0]  point_field,
    output logic [31:0] point_data,
    output logic        stage_write,
    output logic [3:0]  stage_index,
    output logic [31:0] stage_data
);

    localparam int REGISTERS = 32;

    localparam logic [3:0] OP_FMA = 4'd1;
    localparam logic [3:0] OP_DIV = 4'd2;
    localparam logic [3:0] OP_I2F = 4'd3;
    localparam logic [3:0] OP_MIN = 4'd4;
    localparam logic [3:0] OP_MAX = 4'd5;
    localparam logic [3:0] OP_MOV = 4'd6;
    localparam logic [3:0] OP_DB = 4'd7;
    localparam logic [3:0] OP_RELEASE = 4'd8;
    localparam logic [3:0] OP_END = 4'd9;

    // unit write-back latencies, matched by the program generator
    localparam int LATENCY_FMA = 7;
    localparam int LATENCY_DIV = 16;
    localparam int LATENCY_I2F = 3;
    localparam int LATENCY_MISC = 3;
    localparam int LATENCY_DB = 6;
    localparam int SLOTS = LATENCY_DIV;

    localparam logic [2:0] UNIT_FMA = 3'd0;
    localparam logic [2:0] UNIT_DIV = 3'd1;
    localparam logic [2:0] UNIT_I2F = 3'd2;
    localparam logic [2:0] UNIT_MISC = 3'd3;
    localparam logic [2:0] UNIT_DB = 3'd4;

    // program counter and instruction register
    logic [9:0] program_counter;
    logic [3:0] rom_operation;
    logic       rom_rf_write;
    logic [5:0] rom_rf_dest;
    logic [5:0] rom_source_a;
    logic [5:0] rom_source_b;
    logic [5:0] rom_source_c;
    logic       rom_negate_product;
    logic       rom_negate_addend;
    logic [3:0] rom_predicate;
    logic [1:0] rom_check;
    logic       rom_point_write;
    logic       rom_stage_write;
    logic [6:0] rom_target;
    logic [1:0] rom_int_source;
    logic [6:0] rom_moment;

    fit_program u_program (
        .address       (program_counter),
        .operation     (rom_operation),
        .rf_write      (rom_rf_write),
        .rf_dest       (rom_rf_dest),
        .source_a      (rom_source_a),
        .source_b      (rom_source_b),
        .source_c      (rom_source_c),
        .negate_product(rom_negate_product),
        .negate_addend (rom_negate_addend),
        .predicate     (rom_predicate),
        .check         (rom_check),
        .point_write   (rom_point_write),
        .stage_write   (rom_stage_write),
        .target        (rom_target),
        .int_source    (rom_int_source),
        .moment        (rom_moment)
    );

    logic [3:0] ir_operation;
    logic       ir_rf_write;
    logic [5:0] ir_rf_dest;
    logic [5:0] ir_source_a;
    logic [5:0] ir_source_b;
    logic [5:0] ir_source_c;
    logic       ir_negate_product;
    logic       ir_negate_addend;
    logic [3:0] ir_predicate;
    logic [1:0] ir_check;
    logic       ir_point_write;
    logic       ir_stage_write;
    logic [6:0] ir_target;
    logic [1:0] ir_int_source;
    logic [6:0] ir_moment;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            program_counter <= 10'd0;
        end else if (start) begin
            running <= 1'b1;
            program_counter <= 10'd0;
        end else if (running) begin
            program_counter <= program_counter + 10'd1;
            if (ir_operation == OP_END) begin
                running <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !running || start || (ir_operation == OP_END)) begin
            ir_operation <= 4'd0;
            ir_rf_write <= 1'b0;
            ir_rf_dest <= 6'd0;
            ir_source_a <= 6'd0;
            ir_source_b <= 6'd0;
            ir_source_c <= 6'd0;
            ir_negate_product <= 1'b0;
            ir_negate_addend <= 1'b0;
            ir_predicate <= 4'd0;
            ir_check <= 2'd0;
            ir_point_write <= 1'b0;
            ir_stage_write <= 1'b0;
            ir_target <= 7'd0;
            ir_int_source <= 2'd0;
            ir_moment <= 7'd0;
        end else begin
            ir_operation <= rom_operation;
            ir_rf_write <= rom_rf_write;
            ir_rf_dest <= rom_rf_dest;
            ir_source_a <= rom_source_a;
            ir_source_b <= rom_source_b;
            ir_source_c <= rom_source_c;
            ir_negate_product <= rom_negate_product;
            ir_negate_addend <= rom_negate_addend;
            ir_predicate <= rom_predicate;
            ir_check <= rom_check;
            ir_point_write <= rom_point_write;
            ir_stage_write <= rom_stage_write;
            ir_target <= rom_target;
            ir_int_source <= rom_int_source;
            ir_moment <= rom_moment;
        end
    end

    assign release_store = ir_operation == OP_RELEASE;
    assign finished = ir_operation == OP_END;
    assign mom_addr = ir_moment;

    // operand constants; a configuration value that is not finite reads as zero
    function automatic logic [31:0] finite_or_zero(input logic [31:0] value);
        finite_or_zero = (value[30:23] == 8'hFF) ? 32'd0 : value;
    endfunction

    logic [31:0] h;
    logic [31:0] h_squared;
    logic [31:0] avg_weight;

    assign h = {1'b0, 8'(8'd126 + {5'd0, shift}), 23'd0};
    assign h_squared = {1'b0, 8'(8'd125 + {4'd0, shift, 1'b0}), 23'd0};
    assign avg_weight = {1'b0, 8'(8'd127 - {4'd0, avg_shift}), 23'd0};

    function automatic logic [31:0] special_value(input logic [4:0] index,
                                                  input logic [31:0] h_value,
                                                  input logic [31:0] h2_value,
                                                  input logic [31:0] weight,
                                                  input logic [31:0] lambda,
                                                  input logic [31:0] prior,
                                                  input logic [31:0] variance_a,
                                                  input logic [31:0] variance_b,
                                                  input logic [31:0] variance_c,
                                                  input logic [31:0] power_value,
                                                  input logic        three);
        case (index)
            5'd0:  special_value = 32'h0000_0000;
            5'd1:  special_value = 32'h8000_0000;
            5'd2:  special_value = 32'h3F80_0000;
            5'd3:  special_value = 32'hBF2A_AAAB;
            5'd4:  special_value = 32'h3D80_0000;
            5'd5:  special_value = 32'h3E80_0000;
            5'd6:  special_value = 32'h3B80_0000;
            5'd7:  special_value = 32'h4080_0000;
            5'd8:  special_value = h_value;
            5'd9:  special_value = h2_value;
            5'd10: special_value = weight;
            5'd11: special_value = lambda;
            5'd12: special_value = prior;
            5'd13: special_value = variance_a;
            5'd14: special_value = variance_b;
            5'd15: special_value = variance_c;
            5'd16: special_value = power_value;
            5'd17: special_value = three ? 32'h3F80_0000 : 32'h0000_0000;
            5'd18: special_value = three ? 32'h0000_0000 : 32'h3F80_0000;
            default: special_value = 32'h0000_0000;
        endcase
    endfunction

    // register file
    logic        writeback_rf;
    logic [4:0]  writeback_rf_dest;
    logic [31:0] writeback_data;
    logic [31:0] register_a;
    logic [31:0] register_b;
    logic [31:0] register_c;

    fit_register_file #(
        .REGISTERS(REGISTERS)
    ) u_registers (
        .clk           (clk),
        .write_enable  (writeback_rf),
        .write_address (writeback_rf_dest),
        .write_data    (writeback_data),
        .read_address_a(ir_source_a[4:0]),
        .read_address_b(ir_source_b[4:0]),
        .read_address_c(ir_source_c[4:0]),
        .read_data_a   (register_a),
        .read_data_b   (register_b),
        .read_data_c   (register_c)
    );

    logic [31:0] lambda_value;
    logic [31:0] prior_a_value;
    logic [31:0] prior_var_a_value;
    logic [31:0] prior_var_b_value;
    logic [31:0] prior_var_c_value;
    logic [31:0] source_value_a;
    logic [31:0] source_value_b;
    logic [31:0] source_value_c;

    assign lambda_value = finite_or_zero(forget);
    assign prior_a_value = finite_or_zero(prior_a);
    assign prior_var_a_value = finite_or_zero(prior_var_a);
    assign prior_var_b_value = finite_or_zero(prior_var_b);
    assign prior_var_c_value = finite_or_zero(prior_var_c);

    assign source_value_a = ir_source_a[5]
                            ? special_value(ir_source_a[4:0], h, h_squared, avg_weight, lambda_value,
                                            prior_a_value, prior_var_a_value, prior_var_b_value,
                                            prior_var_c_value, power, three_level)
                            : register_a;
    assign source_value_b = ir_source_b[5]
                            ? special_value(ir_source_b[4:0], h, h_squared, avg_weight, lambda_value,
                                            prior_a_value, prior_var_a_value, prior_var_b_value,
                                            prior_var_c_value, power, three_level)
                            : register_b;
    assign source_value_c = ir_source_c[5]
                            ? special_value(ir_source_c[4:0], h, h_squared, avg_weight, lambda_value,
                                            prior_a_value, prior_var_a_value, prior_var_b_value,
                                            prior_var_c_value, power, three_level)
                            : register_c;

    // predicates
    logic [48:0] integer_operand;
    logic        bad_covariance;
    logic [15:0] zero_count;
    logic        predicate_true;

    always_comb begin
        case (ir_predicate)
            4'd1:    predicate_true = !zero_count[ir_moment[6:3]];
            4'd2:    predicate_true = needs_init;
            4'd3:    predicate_true = !avg_loaded && !bad_avg;
            4'd4:    predicate_true = avg_loaded && !bad_avg;
            4'd5:    predicate_true = three_level;
            4'd6:    predicate_true = !three_level;
            4'd7:    predicate_true = !bad_fit;
            4'd8:    predicate_true = !bad_fit && !bad_covariance;
            4'd9:    predicate_true = !bad_fit && bad_covariance;
            default: predicate_true = 1'b1;
        endcase
    end

    // count of a point tested a cycle after its load, from the operand register
    logic       count_loaded;
    logic [3:0] count_point;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_loaded <= 1'b0;
            count_point <= 4'd0;
            zero_count <= 16'd0;
        end else begin
            count_loaded <= (ir_operation == OP_I2F) && (ir_int_source == 2'd0) && (ir_moment[2:0] == 3'd0);
            count_point <= ir_moment[6:3];
            if (count_loaded) begin
                zero_count[count_point] <= integer_operand == 49'd0;
            end
        end
    end

    // operand registers
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_c;
    logic        operand_negate_product;
    logic        operand_negate_addend;
    logic [3:0]  misc_operation;
    logic        divide_start;
    logic [17:0] level_wide;
    logic [17:0] level_signal;

    assign level_wide = 18'(level);
    assign level_signal = level_wide * level_wide * 18'd10;

    always_ff @(posedge clk) begin
        operand_a <= source_value_a;
        operand_b <= source_value_b;
        operand_c <= source_value_c;
        operand_negate_product <= ir_negate_product;
        operand_negate_addend <= ir_negate_addend;
        misc_operation <= ir_operation;
        case (ir_int_source)
            2'd0:    integer_operand <= {{17{mom_data[31]}}, mom_data};
            2'd1:    integer_operand <= {1'b0, samples};
            2'd2:    integer_operand <= {1'b0, penalty};
            default: integer_operand <= {31'd0, level_signal};
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            divide_start <= 1'b0;
        end else begin
            divide_start <= ir_operation == OP_DIV;
        end
    end

    // arithmetic units
    logic [31:0] fma_result;
    logic [31:0] divide_result;
    logic        divide_busy;
    logic        divide_done;
    logic [31:0] convert_result;
    logic [16:0] db_result;
    logic [31:0] misc_result;

    fp_fma u_fma (
        .clk           (clk),
        .operand_a     (operand_a),
        .operand_b     (operand_b),
        .operand_c     (operand_c),
        .negate_product(operand_negate_product),
        .negate_addend (operand_negate_addend),
        .result        (fma_result)
    );

    fp_divider u_divider (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (divide_start),
        .dividend(operand_a),
        .divisor (operand_b),
        .busy    (divide_busy),
        .done    (divide_done),
        .quotient(divide_result)
    );

    fp_int_to_float u_convert (
        .clk   (clk),
        .value (integer_operand),
        .result(convert_result)
    );

    db_convert u_db (
        .clk       (clk),
        .value     (operand_a),
        .reciprocal(operand_negate_product),
        .result    (db_result)
    );

    // min, max and move on the order of sign and magnitude, compare then select
    logic        magnitude_below;
    logic        a_below_b;
    logic [31:0] misc_a;
    logic [31:0] misc_b;
    logic [3:0]  misc_selected;
    logic        misc_a_below_b;

    assign magnitude_below = operand_a[30:0] < operand_b[30:0];

    always_comb begin
        if (operand_a[31] != operand_b[31]) begin
            a_below_b = operand_a[31];
        end else if (operand_a[31]) begin
            a_below_b = !magnitude_below && (operand_a[30:0] != operand_b[30:0]);
        end else begin
            a_below_b = magnitude_below;
        end
    end

    always_ff @(posedge clk) begin
        misc_a <= operand_a;
        misc_b <= operand_b;
        misc_selected <= misc_operation;
        misc_a_below_b <= a_below_b;
    end

    always_ff @(posedge clk) begin
        case (misc_selected)
            OP_MIN:  misc_result <= misc_a_below_b ? misc_a : misc_b;
            OP_MAX:  misc_result <= misc_a_below_b ? misc_b : misc_a;
            default: misc_result <= misc_a;
        endcase
    end

    // write-back schedule: each issued result lands in the slot of its latency
    logic [SLOTS-1:0] slot_valid;
    logic [2:0]       slot_unit [SLOTS];
    logic             slot_rf [SLOTS];
    logic [5:0]       slot_rf_dest [SLOTS];
    logic             slot_point [SLOTS];
    logic             slot_stage [SLOTS];
    logic [6:0]       slot_target [SLOTS];
    logic [1:0]       slot_check [SLOTS];

    logic       issue_writes;
    logic [2:0] issue_unit;
    int         issue_slot;

    always_comb begin
        issue_writes = 1'b1;
        issue_unit = UNIT_FMA;
        issue_slot = LATENCY_FMA - 1;
        case (ir_operation)
            OP_FMA: begin
                issue_unit = UNIT_FMA;
                issue_slot = LATENCY_FMA - 1;
            end
            OP_DIV: begin
                issue_unit = UNIT_DIV;
                issue_slot = LATENCY_DIV - 1;
            end
            OP_I2F: begin
                issue_unit = UNIT_I2F;
                issue_slot = LATENCY_I2F - 1;
            end
            OP_MIN, OP_MAX, OP_MOV: begin
                issue_unit = UNIT_MISC;
                issue_slot = LATENCY_MISC - 1;
            end
            OP_DB: begin
                issue_unit = UNIT_DB;
                issue_slot = LATENCY_DB - 1;
            end
            default: begin
                issue_writes = 1'b0;
            end
        endcase
        if (!predicate_true) begin
            issue_writes = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= '0;
            for (int i = 0; i < SLOTS; i++) begin
                slot_unit[i] <= 3'd0;
                slot_rf[i] <= 1'b0;
                slot_rf_dest[i] <= 6'd0;
                slot_point[i] <= 1'b0;
                slot_stage[i] <= 1'b0;
                slot_target[i] <= 7'd0;
                slot_check[i] <= 2'd0;
            end
        end else begin
            for (int i = 0; i < SLOTS; i++) begin
                if ((i == issue_slot) && issue_writes) begin
                    slot_valid[i] <= 1'b1;
                    slot_unit[i] <= issue_unit;
                    slot_rf[i] <= ir_rf_write;
                    slot_rf_dest[i] <= ir_rf_dest;
                    slot_point[i] <= ir_point_write;
                    slot_stage[i] <= ir_stage_write;
                    slot_target[i] <= ir_target;
                    slot_check[i] <= ir_check;
                end else if (i == SLOTS - 1) begin
                    slot_valid[i] <= 1'b0;
                    slot_unit[i] <= 3'd0;
                    slot_rf[i] <= 1'b0;
                    slot_rf_dest[i] <= 6'd0;
                    slot_point[i] <= 1'b0;
                    slot_stage[i] <= 1'b0;
                    slot_target[i] <= 7'd0;
                    slot_check[i] <= 2'd0;
                end else begin
                    slot_valid[i] <= slot_valid[i + 1];
                    slot_unit[i] <= slot_unit[i + 1];
                    slot_rf[i] <= slot_rf[i + 1];
                    slot_rf_dest[i] <= slot_rf_dest[i + 1];
                    slot_point[i] <= slot_point[i + 1];
                    slot_stage[i] <= slot_stage[i + 1];
                    slot_target[i] <= slot_target[i + 1];
                    slot_check[i] <= slot_check[i + 1];
                end
            end
        end
    end

    // write-back
    always_comb begin
        case (slot_unit[0])
            UNIT_DIV:  writeback_data = divide_result;
            UNIT_I2F:  writeback_data = convert_result;
            UNIT_MISC: writeback_data = misc_result;
            UNIT_DB:   writeback_data = {15'd0, db_result};
            default:   writeback_data = fma_result;
        endcase
    end

    assign writeback_rf = slot_valid[0] && slot_rf[0];
    assign writeback_rf_dest = slot_rf_dest[0][4:0];

    // checks: 1 average finite, 2 fit finite, 3 fit finite and positive
    logic not_finite;
    logic not_positive;

    assign not_finite = writeback_data[30:23] == 8'hFF;
    assign not_positive = writeback_data[31] || (writeback_data[30:23] == 8'd0);

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            bad_avg <= 1'b0;
            bad_fit <= 1'b0;
            bad_covariance <= 1'b0;
        end else if (slot_valid[0]) begin
            if ((slot_check[0] == 2'd1) && not_finite) begin
                bad_avg <= 1'b1;
            end
            if (slot_check[0][1] && not_finite) begin
                bad_fit <= 1'b1;
            end
            if ((slot_check[0] == 2'd3) && not_positive) begin
                bad_covariance <= 1'b1;
            end
        end
    end

    // point results scaled by h or h squared, exact powers of two
    logic signed [9:0] h_exponent;
    logic signed [9:0] scale;
    logic signed [9:0] scaled_exponent;
    logic [31:0]       scaled;

    assign h_exponent = $signed({7'd0, shift}) - 10'sd1;
    assign scale = (slot_target[0][2:0] < 3'd2) ? h_exponent : h_exponent <<< 1;
    assign scaled_exponent = $signed({2'b00, writeback_data[30:23]}) + scale;

    always_comb begin
        if (zero_count[slot_target[0][6:3]]) begin
            scaled = 32'd0;
        end else if ((writeback_data[30:23] == 8'd0) || (writeback_data[30:23] == 8'hFF)) begin
            scaled = writeback_data;
        end else if (scaled_exponent >= 10'sd255) begin
            scaled = {writeback_data[31], 8'hFF, 23'd0};
        end else if (scaled_exponent <= 10'sd0) begin
            scaled = {writeback_data[31], 31'd0};
        end else begin
            scaled = {writeback_data[31], scaled_exponent[7:0], writeback_data[22:0]};
        end
    end

    assign point_write = slot_valid[0] && slot_point[0];
    assign point_index = slot_target[0][6:3];
    assign point_field = slot_target[0][2:0];
    assign point_data = scaled;
    assign stage_write = slot_valid[0] && slot_stage[0];
    assign stage_index = slot_target[0][3:0];
    assign stage_data = writeback_data;

    // schedule invariants
    logic writeback_divide;

    assign writeback_divide = slot_valid[0] && (slot_unit[0] == UNIT_DIV);

    // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !divide_start || !divide_busy);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !writeback_divide || divide_done);

endmodule
