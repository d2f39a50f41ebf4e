module histogram_update (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             bin_valid,
    input  logic             bin_first,
    input  logic [5:0]       bin_addr,
    input  logic [1:0]       bin_bank,
    input  logic [1:0]       bin_lane,
    input  logic [3:0][63:0] read_data,
    input  logic             clear_valid,
    input  logic [5:0]       clear_addr,
    input  logic             saturated_clear,
    output logic [3:0]       write_enable,
    output logic [5:0]       write_addr,
    output logic [63:0]      write_data,
    output logic             first_write,
    output logic             saturated,
    output logic             pending
);

    logic        word_valid;
    logic        word_first;
    logic [5:0]  word_addr;
    logic [1:0]  word_bank;
    logic [1:0]  word_lane;
    logic [63:0] word;
    logic        write_valid;
    logic        write_clear;
    logic [1:0]  write_bank;
    logic        written_valid;
    logic [5:0]  written_addr;
    logic [1:0]  written_bank;
    logic [63:0] written_data;
    logic [63:0] incremented;
    logic        reached_limit;
    logic        hit_word;
    logic        hit_write;
    logic        hit_written;
    logic [63:0] selected;

    // saturating increment of the addressed lane
    always_comb begin
        incremented = word;
        reached_limit = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            if (word_lane == 2'(lane)) begin
                if (word[16 * lane +: 16] != 16'hffff) begin
                    incremented[16 * lane +: 16] = word[16 * lane +: 16] + 16'd1;
                end
                reached_limit = word[16 * lane +: 16] >= 16'hfffe;
            end
        end
    end

    // forwarding from the three samples in flight, newest first
    assign hit_word = word_valid && word_bank == bin_bank && word_addr == bin_addr;
    assign hit_write = write_valid && write_bank == bin_bank && write_addr == bin_addr;
    assign hit_written = written_valid && written_bank == bin_bank && written_addr == bin_addr;

    always_comb begin
        if (hit_word) begin
            selected = incremented;
        end else if (hit_write) begin
            selected = write_data;
        end else if (hit_written) begin
            selected = written_data;
        end else begin
            selected = read_data[bin_bank];
        end
    end

    // edge 5: word read or forwarded
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_first <= 1'b0;
        end else begin
            word_valid <= bin_valid;
            word_first <= bin_valid && bin_first;
        end
    end

    always_ff @(posedge clk) begin
        if (bin_valid) begin
            word_addr <= bin_addr;
            word_bank <= bin_bank;
            word_lane <= bin_lane;
            word <= selected;
        end
    end

    // edge 6: write register, also takes the sweep's clear of an address
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_clear <= 1'b0;
            first_write <= 1'b0;
        end else begin
            write_valid <= word_valid;
            write_clear <= clear_valid;
            first_write <= word_first;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_valid) begin
            write_addr <= clear_addr;
            write_data <= '0;
        end else if (word_valid) begin
            write_addr <= word_addr;
            write_bank <= word_bank;
            write_data <= incremented;
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_enable
        assign write_enable[bank] = write_clear || (write_valid && write_bank == 2'(bank));
    end

    // edge 7: the word that the macros take, kept for the read on that edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written_valid <= 1'b0;
        end else begin
            written_valid <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid) begin
            written_addr <= write_addr;
            written_bank <= write_bank;
            written_data <= write_data;
        end
    end

    // a counter at 65,535 marks the half-period
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            saturated <= 1'b0;
        end else if (saturated_clear) begin
            saturated <= 1'b0;
        end else if (word_valid && reached_limit) begin
            saturated <= 1'b1;
        end
    end

    // samples that stay in flight after the next edge
    assign pending = word_valid || write_valid;

endmodule
