module fit_level_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        update,
    input  logic [31:0] power,
    input  logic [7:0]  memory,
    output logic        three_level
);

    logic [2:0]  live;
    logic [31:0] level [3];
    logic [7:0]  age [3];

    // ages count valid half-periods since the level was last seen; entries
    // too old are emptied before the new level is looked up
    logic [7:0] age_next [3];
    logic [2:0] kept;
    logic [2:0] match;
    logic [1:0] chosen;
    logic [7:0] memory_effective;

    assign memory_effective = (memory == 8'd0) ? 8'd1 : memory;

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            age_next[i] = (age[i] == 8'hFF) ? 8'hFF : age[i] + 8'd1;
            kept[i] = live[i] && (age_next[i] < memory_effective);
            match[i] = kept[i] && (level[i] == power);
        end
    end

    // refresh a match, else take an empty entry, else the oldest
    always_comb begin
        if (match[0]) begin
            chosen = 2'd0;
        end else if (match[1]) begin
            chosen = 2'd1;
        end else if (match[2]) begin
            chosen = 2'd2;
        end else if (!kept[0]) begin
            chosen = 2'd0;
        end else if (!kept[1]) begin
            chosen = 2'd1;
        end else if (!kept[2]) begin
            chosen = 2'd2;
        end else if ((age[0] >= age[1]) && (age[0] >= age[2])) begin
            chosen = 2'd0;
        end else if (age[1] >= age[2]) begin
            chosen = 2'd1;
        end else begin
            chosen = 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            live <= 3'd0;
            for (int i = 0; i < 3; i++) begin
                level[i] <= 32'd0;
                age[i] <= 8'd0;
            end
        end else if (update) begin
            for (int i = 0; i < 3; i++) begin
                if (i == int'(chosen)) begin
                    live[i] <= 1'b1;
                    level[i] <= power;
                    age[i] <= 8'd0;
                end else begin
                    live[i] <= kept[i];
                    age[i] <= age_next[i];
                end
            end
        end
    end

    assign three_level = &live;

endmodule
