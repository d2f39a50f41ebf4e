module moment_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             beat_valid,
    input  logic [5:0]       beat_addr,
    input  logic [5:0][1:0][31:0] beat_part,
    input  logic             discard,
    output logic             last_point,
    output logic             write,
    input  logic [6:0]       fit_addr,
    output logic [31:0]      fit_data,
    input  logic [6:0]       bus_addr,
    output logic [31:0]      bus_data
);

    // per-point accumulation over the point's four addresses
    logic [5:0][31:0] total;
    logic             point_ready;
    logic [3:0]       point;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            point_ready <= 1'b0;
            last_point <= 1'b0;
        end else begin
            point_ready <= beat_valid && (beat_addr[1:0] == 2'd3);
            last_point <= beat_valid && (beat_addr == 6'd63);
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            point <= beat_addr[5:2];
            for (int m = 0; m < 6; m++) begin
                if (beat_addr[1:0] == 2'd0) begin
                    total[m] <= beat_part[m][0] + beat_part[m][1];
                end else begin
                    total[m] <= total[m] + beat_part[m][0] + beat_part[m][1];
                end
            end
        end
    end

    // store, 16 points by 6 moments
    logic [31:0] word [16][6];
    logic [15:0] written;

    assign write = point_ready && !discard;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written <= '0;
        end else if (write) begin
            written[point] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (write) begin
            for (int m = 0; m < 6; m++) begin
                word[point][m] <= total[m];
            end
        end
    end

    // read ports, moments 6 and 7 and unwritten points read 0
    logic [31:0] fit_word;
    logic [31:0] bus_word;
    logic        fit_valid;
    logic        bus_valid;

    always_comb begin
        fit_word = '0;
        bus_word = '0;
        for (int m = 0; m < 6; m++) begin
            if (fit_addr[2:0] == 3'(m)) begin
                fit_word = word[fit_addr[6:3]][m];
            end
            if (bus_addr[2:0] == 3'(m)) begin
                bus_word = word[bus_addr[6:3]][m];
            end
        end
    end

    assign fit_valid = written[fit_addr[6:3]];
    assign bus_valid = written[bus_addr[6:3]];
    assign fit_data = fit_valid ? fit_word : 32'd0;
    assign bus_data = bus_valid ? bus_word : 32'd0;

endmodule
