module histogram_bin (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  shift,
    input  logic [6:0]  level,
    input  logic [8:0]  level3,
    input  logic        sample_valid,
    input  logic        sample_first,
    input  logic [15:0] sample_data,
    input  logic [3:0]  sample_label,
    output logic        read_valid,
    output logic [5:0]  read_addr,
    output logic        bin_valid,
    output logic        bin_first,
    output logic [5:0]  bin_addr,
    output logic [1:0]  bin_bank,
    output logic [1:0]  bin_lane
);

    // offset from the ideal position of the labelled level
    function automatic logic signed [9:0] level_offset(
        input logic signed [7:0] value,
        input logic [1:0]        bits
    );
        logic [8:0] magnitude;
        magnitude = bits[0] ? {2'b00, level} : level3;
        if (bits[1]) begin
            return 10'(value) - $signed({1'b0, magnitude});
        end
        return 10'(value) + $signed({1'b0, magnitude});
    endfunction

    function automatic logic [2:0] bin_of(
        input logic signed [9:0] offset,
        input logic [2:0]        amount
    );
        logic signed [10:0] biased;
        biased = 11'(offset >>> amount) + 11'sd4;
        if (biased < 0) begin
            return 3'd0;
        end
        if (biased > 7) begin
            return 3'd7;
        end
        return biased[2:0];
    endfunction

    logic              offset_valid;
    logic              offset_first;
    logic [3:0]        offset_point;
    logic signed [9:0] offset_i;
    logic signed [9:0] offset_q;
    logic [2:0]        bin_i;
    logic [2:0]        bin_q;

    // edge 3: offsets
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offset_valid <= 1'b0;
            offset_first <= 1'b0;
        end else begin
            offset_valid <= sample_valid;
            offset_first <= sample_valid && sample_first;
        end
    end

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            offset_point <= sample_label;
            offset_i <= level_offset(sample_data[7:0], sample_label[3:2]);
            offset_q <= level_offset(sample_data[15:8], sample_label[1:0]);
        end
    end

    // shift, bias and clamp, ahead of the read address
    assign bin_i = bin_of(offset_i, shift);
    assign bin_q = bin_of(offset_q, shift);

    assign read_valid = offset_valid;
    assign read_addr = {offset_point, bin_i[2:1]};

    // edge 4: counter position
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
            bin_first <= 1'b0;
        end else begin
            bin_valid <= offset_valid;
            bin_first <= offset_first;
        end
    end

    always_ff @(posedge clk) begin
        if (offset_valid) begin
            bin_addr <= read_addr;
            bin_bank <= {bin_i[0], bin_q[2]};
            bin_lane <= bin_q[1:0];
        end
    end

endmodule
