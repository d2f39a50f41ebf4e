module moment_tree (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              in_valid,
    input  logic [5:0]        in_addr,
    input  logic [15:0][17:0] in_count,
    output logic              out_valid,
    output logic [5:0]        out_addr,
    output logic [5:0][1:0][31:0] out_part
);

    // mirrored Q bins of each row, added and subtracted at the input
    logic [1:0][3:0][18:0] mirror_sum_next;
    logic [1:0][3:0][18:0] mirror_diff_next;

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            for (int j = 0; j < 4; j++) begin
                mirror_sum_next[r][j] = 19'(in_count[8*r+7-j]) + 19'(in_count[8*r+j]);
                mirror_diff_next[r][j] = 19'(in_count[8*r+7-j]) - 19'(in_count[8*r+j]);
            end
        end
    end

    logic                  beat_valid;
    logic [5:0]            beat_addr;
    logic [3:0]            beat_select;
    logic [1:0][3:0][18:0] mirror_sum;
    logic [1:0][3:0][18:0] mirror_diff;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            beat_addr <= in_addr;
            beat_select <= 4'b0001 << in_addr[1:0];
            mirror_sum <= mirror_sum_next;
            mirror_diff <= mirror_diff_next;
        end
    end

    // I coordinate of row 0 is c = 4 * addr[1:0] - 7, row 1 has c + 2. c * x is
    // built as x plus one shifted and possibly inverted copy of x; the constant
    // coord_fix makes up for the two inversions of a beat.
    function automatic logic [31:0] coord_copy(input logic [3:0] select, input logic [31:0] value);
        logic [31:0] copy;
        copy = ({32{select[0]}} & ~(value << 3))
               | ({32{select[1]}} & ~(value << 2))
               | ({32{select[3]}} & (value << 2));
        coord_copy = select[2] ? 32'd0 : copy;
    endfunction

    // first stage: row counts, mirrored pairs of both rows, and their
    // differences unweighted and weighted by the I coordinate
    logic [31:0]      beat_fix;
    logic [1:0][3:0][31:0] diff_wide;
    logic [1:0][20:0] row_count_next;
    logic [3:0][19:0] pair_next;
    logic [3:0][19:0] q_diff_next;
    logic [3:0][23:0] iq_diff_next;

    assign beat_fix = beat_addr[1] ? 32'd0 : 32'd2;

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            row_count_next[r] = (21'(mirror_sum[r][0]) + 21'(mirror_sum[r][1]))
                                + (21'(mirror_sum[r][2]) + 21'(mirror_sum[r][3]));
            for (int j = 0; j < 4; j++) begin
                diff_wide[r][j] = 32'($signed(mirror_diff[r][j]));
            end
        end
        for (int j = 0; j < 4; j++) begin
            pair_next[j] = 20'(mirror_sum[0][j]) + 20'(mirror_sum[1][j]);
            q_diff_next[j] = 20'($signed(mirror_diff[0][j])) + 20'($signed(mirror_diff[1][j]));
            iq_diff_next[j] = 24'(diff_wide[0][j] + coord_copy(beat_select, diff_wide[0][j])
                                  + diff_wide[1][j] + coord_copy(beat_select, diff_wide[1][j])
                                  + (diff_wide[1][j] << 1) + beat_fix);
        end
    end

    logic             stage1_valid;
    logic [5:0]       stage1_addr;
    logic [3:0]       stage1_select;
    logic [1:0][20:0] row_count;
    logic [3:0][19:0] pair;
    logic [3:0][19:0] q_diff;
    logic [3:0][23:0] iq_diff;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            stage1_addr <= beat_addr;
            stage1_select <= beat_select;
            row_count <= row_count_next;
            pair <= pair_next;
            q_diff <= q_diff_next;
            iq_diff <= iq_diff_next;
        end
    end

    // second stage: the six moments of the beat in two parts each
    logic [31:0]      coord_fix;
    logic [1:0][31:0] count_wide;
    logic [3:0][31:0] pair_wide;
    logic [3:0][31:0] q_wide;
    logic [3:0][31:0] iq_wide;
    logic [1:0][31:0] square_a;
    logic [1:0][31:0] square_b;
    logic [5:0][1:0][31:0] part_next;

    assign coord_fix = stage1_addr[1] ? 32'd0 : 32'd2;

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            count_wide[r] = 32'(row_count[r]);
        end
        for (int j = 0; j < 4; j++) begin
            pair_wide[j] = 32'(pair[j]);
            q_wide[j] = 32'($signed(q_diff[j]));
            iq_wide[j] = 32'($signed(iq_diff[j]));
        end

        // squares 49, 9, 1, 25 for row 0 and 25, 1, 9, 49 for row 1
        square_a[0] = ({32{stage1_select[0]}} & (count_wide[0] << 5))
                      | ({32{stage1_select[1]}} & (count_wide[0] << 3))
                      | ({32{stage1_select[3]}} & (count_wide[0] << 4));
        square_b[0] = ({32{stage1_select[0]}} & (count_wide[0] << 4))
                      | ({32{stage1_select[3]}} & (count_wide[0] << 3));
        square_a[1] = ({32{stage1_select[0]}} & (count_wide[1] << 4))
                      | ({32{stage1_select[2]}} & (count_wide[1] << 3))
                      | ({32{stage1_select[3]}} & (count_wide[1] << 5));
        square_b[1] = ({32{stage1_select[0]}} & (count_wide[1] << 3))
                      | ({32{stage1_select[3]}} & (count_wide[1] << 4));

        // two parts of each moment, added in the accumulator
        part_next[0][0] = count_wide[0];
        part_next[0][1] = count_wide[1];
        part_next[1][0] = count_wide[0] + coord_copy(stage1_select, count_wide[0]) + coord_fix;
        part_next[1][1] = count_wide[1] + coord_copy(stage1_select, count_wide[1]) + (count_wide[1] << 1);
        part_next[3][0] = count_wide[0] + square_a[0] + square_b[0];
        part_next[3][1] = count_wide[1] + square_a[1] + square_b[1];

        // Q coordinates 7, 5, 3 and 1 of the mirrored pairs
        part_next[2][0] = (q_wide[0] << 3) - q_wide[0] + (q_wide[1] << 2) + q_wide[1];
        part_next[2][1] = (q_wide[2] << 1) + q_wide[2] + q_wide[3];
        part_next[4][0] = (pair_wide[0] << 5) + (pair_wide[0] << 4) + pair_wide[0]
                          + (pair_wide[1] << 4) + (pair_wide[1] << 3);
        part_next[4][1] = pair_wide[1] + (pair_wide[2] << 3) + pair_wide[2] + pair_wide[3];
        part_next[5][0] = (iq_wide[0] << 3) - iq_wide[0] + (iq_wide[1] << 2) + iq_wide[1];
        part_next[5][1] = (iq_wide[2] << 1) + iq_wide[2] + iq_wide[3];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_valid) begin
            out_addr <= stage1_addr;
            out_part <= part_next;
        end
    end

endmodule
