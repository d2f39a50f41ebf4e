module moment_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             beat_valid,
    input  logic [5:0]       beat_addr,
    input  logic [5:0][31:0] beat_moment,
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
                    total[m] <= beat_moment[m];
                end else begin
                    total[m] <= total[m] + beat_moment[m];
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
    always_comb begin
        fit_data = '0;
        bus_data = '0;
        if ((fit_addr[2:1] != 2'b11) && written[fit_addr[6:3]]) begin
            fit_data = word[fit_addr[6:3]][fit_addr[2:0]];
        end
        if ((bus_addr[2:1] != 2'b11) && written[bus_addr[6:3]]) begin
            bus_data = word[bus_addr[6:3]][bus_addr[2:0]];
        end
    end

endmodule
