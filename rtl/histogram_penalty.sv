module histogram_penalty (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [6:0]  level,
    input  logic [7:0]  scale,
    input  logic        sample_valid,
    input  logic [15:0] sample_data,
    input  logic [3:0]  sample_label,
    input  logic        clear,
    output logic [47:0] penalty,
    output logic [47:0] samples,
    output logic        pending
);

    // max-log llr of the sign bit
    function automatic logic signed [9:0] sign_llr(
        input logic signed [7:0] value
    );
        logic signed [9:0] wide;
        logic signed [9:0] twice_level;
        logic signed [9:0] magnitude;
        logic signed [9:0] moved;
        wide = 10'(value);
        twice_level = {2'b00, level, 1'b0};
        magnitude = wide < 0 ? -wide : wide;
        if (magnitude <= twice_level) begin
            return wide;
        end
        if (wide < 0) begin
            moved = wide + $signed({3'b000, level});
        end else begin
            moved = wide - $signed({3'b000, level});
        end
        return moved <<< 1;
    endfunction

    // max-log llr of the inner bit
    function automatic logic signed [9:0] inner_llr(
        input logic signed [7:0] value
    );
        logic signed [9:0] wide;
        logic signed [9:0] twice_level;
        logic signed [9:0] magnitude;
        wide = 10'(value);
        twice_level = {2'b00, level, 1'b0};
        magnitude = wide < 0 ? -wide : wide;
        return twice_level - magnitude;
    endfunction

    // scaled and clamped llr, signed against the label bit
    function automatic logic signed [7:0] table_index(
        input logic signed [13:0] product_low,
        input logic signed [13:0] product_high,
        input logic               bit_value
    );
        logic signed [17:0] product;
        logic signed [17:0] scaled;
        logic signed [7:0]  clamped;
        product = 18'(product_low) + (18'(product_high) <<< 4);
        scaled = product >>> 6;
        if (scaled < -128) begin
            clamped = -8'sd128;
        end else if (scaled > 127) begin
            clamped = 8'sd127;
        end else begin
            clamped = scaled[7:0];
        end
        if (bit_value) begin
            return clamped;
        end
        // -(-128) is taken as 127, the table is 0 at both
        if (clamped == -8'sd128) begin
            return 8'sd127;
        end
        return -clamped;
    endfunction

    logic                    llr_valid;
    logic                    product_valid;
    logic                    index_valid;
    logic                    entry_valid;
    logic                    total_valid;
    logic [3:0]              llr_label;
    logic [3:0]              product_label;
    logic signed [9:0]       llr [4];
    logic signed [13:0]      product_low [4];
    logic signed [13:0]      product_high [4];
    logic [3:0][7:0]         index;
    logic [3:0][12:0]        lookup;
    logic [3:0][12:0]        entry;
    logic [14:0]             total;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            llr_valid <= 1'b0;
            product_valid <= 1'b0;
            index_valid <= 1'b0;
            entry_valid <= 1'b0;
            total_valid <= 1'b0;
        end else begin
            llr_valid <= sample_valid;
            product_valid <= llr_valid;
            index_valid <= product_valid;
            entry_valid <= index_valid;
            total_valid <= entry_valid;
        end
    end

    // edge 3: llrs, in label bit order {I b1, I b0, Q b1, Q b0}
    always_ff @(posedge clk) begin
        if (sample_valid) begin
            llr_label <= sample_label;
            llr[3] <= sign_llr(sample_data[7:0]);
            llr[2] <= inner_llr(sample_data[7:0]);
            llr[1] <= sign_llr(sample_data[15:8]);
            llr[0] <= inner_llr(sample_data[15:8]);
        end
    end

    // edge 4: scale, as two partial products to split the multiplier over two cycles
    always_ff @(posedge clk) begin
        if (llr_valid) begin
            product_label <= llr_label;
            for (int k = 0; k < 4; k++) begin
                product_low[k] <= llr[k] * $signed({1'b0, scale[3:0]});
                product_high[k] <= llr[k] * $signed({1'b0, scale[7:4]});
            end
        end
    end

    // edge 5: product, shift, clamp and sign
    always_ff @(posedge clk) begin
        if (product_valid) begin
            for (int k = 0; k < 4; k++) begin
                index[k] <= table_index(product_low[k], product_high[k], product_label[k]);
            end
        end
    end

    // edge 6: table
    for (genvar k = 0; k < 4; k++) begin : g_table
        penalty_table u_table (
            .index(index[k]),
            .value(lookup[k])
        );
    end

    always_ff @(posedge clk) begin
        if (index_valid) begin
            entry <= lookup;
        end
    end

    // edge 7: sum of the four bits
    always_ff @(posedge clk) begin
        if (entry_valid) begin
            total <= 15'(entry[0]) + 15'(entry[1]) + 15'(entry[2]) + 15'(entry[3]);
        end
    end

    // edge 8: accumulators, emptied on the sweep beat that sends them
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            penalty <= '0;
            samples <= '0;
        end else if (clear || total_valid) begin
            penalty <= (clear ? 48'd0 : penalty) + (total_valid ? 48'(total) : 48'd0);
            samples <= (clear ? 48'd0 : samples) + (total_valid ? 48'd1 : 48'd0);
        end
    end

    // samples that stay in flight after the next edge
    assign pending = llr_valid || product_valid || index_valid || entry_valid;

endmodule
