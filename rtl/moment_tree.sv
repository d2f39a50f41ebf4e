module moment_tree (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    input  logic [5:0]       in_addr,
    input  logic [15:0][17:0] in_count,
    output logic             out_valid,
    output logic [5:0]       out_addr,
    output logic [5:0][31:0] out_moment
);

    // beat from the sum chain
    logic             beat_valid;
    logic [5:0]       beat_addr;
    logic [15:0][17:0] beat_count;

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
            beat_count <= in_count;
        end
    end

    // first stage: row sums, Q-weighted row sums, mirrored Q pairs
    logic [1:0][20:0]        row_count_next;
    logic [1:0][23:0]        row_q_next;
    logic [3:0][19:0]        pair_next;
    logic [1:0][3:0]         i_coord_next;
    logic [1:0][5:0]         i_square_next;

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            row_count_next[r] = ((21'(beat_count[8*r+0]) + 21'(beat_count[8*r+1]))
                                 + (21'(beat_count[8*r+2]) + 21'(beat_count[8*r+3])))
                                + ((21'(beat_count[8*r+4]) + 21'(beat_count[8*r+5]))
                                 + (21'(beat_count[8*r+6]) + 21'(beat_count[8*r+7])));
            row_q_next[r] = 24'd7 * (24'(beat_count[8*r+7]) - 24'(beat_count[8*r+0]))
                            + 24'd5 * (24'(beat_count[8*r+6]) - 24'(beat_count[8*r+1]))
                            + 24'd3 * (24'(beat_count[8*r+5]) - 24'(beat_count[8*r+2]))
                            + (24'(beat_count[8*r+4]) - 24'(beat_count[8*r+3]));
        end
        for (int q = 0; q < 4; q++) begin
            pair_next[q] = (20'(beat_count[q]) + 20'(beat_count[7-q]))
                           + (20'(beat_count[8+q]) + 20'(beat_count[15-q]));
        end
        // I coordinate 2 * bin - 7 of the two rows, bin = {addr[1:0], row}
        for (int r = 0; r < 2; r++) begin
            i_coord_next[r] = {beat_addr[1:0], 2'b00} + 4'(2 * r) - 4'd7;
        end
        case (beat_addr[1:0])
            2'd0: i_square_next = {6'd25, 6'd49};
            2'd1: i_square_next = {6'd1, 6'd9};
            2'd2: i_square_next = {6'd9, 6'd1};
            default: i_square_next = {6'd49, 6'd25};
        endcase
    end

    logic              stage1_valid;
    logic [5:0]        stage1_addr;
    logic [1:0][20:0]  row_count;
    logic [1:0][23:0]  row_q;
    logic [3:0][19:0]  pair;
    logic [1:0][3:0]   i_coord;
    logic [1:0][5:0]   i_square;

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
            row_count <= row_count_next;
            row_q <= row_q_next;
            pair <= pair_next;
            i_coord <= i_coord_next;
            i_square <= i_square_next;
        end
    end

    // second stage: the six moments of the beat
    logic [5:0][31:0] moment_next;
    logic signed [31:0] si_0;
    logic signed [31:0] si_1;
    logic signed [31:0] siq_0;
    logic signed [31:0] siq_1;

    always_comb begin
        si_0 = $signed(i_coord[0]) * $signed({11'd0, row_count[0]});
        si_1 = $signed(i_coord[1]) * $signed({11'd0, row_count[1]});
        siq_0 = $signed(i_coord[0]) * $signed({{8{row_q[0][23]}}, row_q[0]});
        siq_1 = $signed(i_coord[1]) * $signed({{8{row_q[1][23]}}, row_q[1]});
        moment_next[0] = 32'(row_count[0]) + 32'(row_count[1]);
        moment_next[1] = si_0 + si_1;
        moment_next[2] = {{8{row_q[0][23]}}, row_q[0]} + {{8{row_q[1][23]}}, row_q[1]};
        moment_next[3] = 32'(i_square[0]) * 32'(row_count[0]) + 32'(i_square[1]) * 32'(row_count[1]);
        moment_next[4] = 32'd49 * 32'(pair[0]) + 32'd25 * 32'(pair[1]) + 32'd9 * 32'(pair[2]) + 32'(pair[3]);
        moment_next[5] = siq_0 + siq_1;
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
            out_moment <= moment_next;
        end
    end

endmodule
