module sample_distributor #(
    parameter int ENGINES = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      read_valid,
    input  logic                      read_buffer,
    input  logic [15:0]               read_label,
    input  logic                      read_first,
    input  logic [63:0]               read_data0,
    input  logic [63:0]               read_data1,
    output logic [ENGINES-1:0]        smp_valid,
    output logic                      smp_first,
    output logic [ENGINES-1:0][15:0]  smp_data,
    output logic [ENGINES-1:0][3:0]   smp_label,
    output logic                      busy,
    output logic                      first_read_seen
);

    localparam int WORD_CYCLES = (4 + ENGINES - 1) / ENGINES;

    logic        stage_valid;
    logic        stage_buffer;
    logic [15:0] stage_label;
    logic        stage_first;
    logic [3:0][15:0] word;

    // edge 0: the buffer takes the address, the label waits beside it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_buffer <= 1'b0;
            stage_first <= 1'b0;
        end else begin
            stage_valid <= read_valid;
            if (read_valid) begin
                stage_buffer <= read_buffer;
                stage_first <= read_first;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            stage_label <= read_label;
        end
    end

    assign first_read_seen = stage_valid && stage_first;

    assign word = stage_buffer ? read_data1 : read_data0;

    // edge 1: samples and labels registered for the engines
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            smp_first <= 1'b0;
        end else begin
            smp_first <= stage_valid && stage_first;
        end
    end

    if (WORD_CYCLES == 1) begin : g_whole_word
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                smp_valid <= '0;
            end else begin
                smp_valid <= {ENGINES{stage_valid}};
            end
        end

        for (genvar k = 0; k < ENGINES; k++) begin : g_engine
            always_ff @(posedge clk) begin
                if (stage_valid) begin
                    smp_data[k] <= word[k];
                    smp_label[k] <= stage_label[4*k+3:4*k];
                end
            end
        end

        assign busy = stage_valid || (smp_valid != '0);
    end else begin : g_two_cycles
        localparam int REST = 4 - ENGINES;

        logic                  hold_valid;
        logic [REST-1:0][15:0] hold_data;
        logic [REST-1:0][3:0]  hold_label;

        // samples the first cycle leaves for the second
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                hold_valid <= 1'b0;
            end else begin
                hold_valid <= stage_valid;
            end
        end

        for (genvar r = 0; r < REST; r++) begin : g_hold
            always_ff @(posedge clk) begin
                if (stage_valid) begin
                    hold_data[r] <= word[ENGINES+r];
                    hold_label[r] <= stage_label[4*(ENGINES+r)+3:4*(ENGINES+r)];
                end
            end
        end

        for (genvar k = 0; k < ENGINES; k++) begin : g_engine
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    smp_valid[k] <= 1'b0;
                end else begin
                    smp_valid[k] <= stage_valid || (hold_valid && (k < REST));
                end
            end

            if (k < REST) begin : g_second
                always_ff @(posedge clk) begin
                    if (stage_valid) begin
                        smp_data[k] <= word[k];
                        smp_label[k] <= stage_label[4*k+3:4*k];
                    end else if (hold_valid) begin
                        smp_data[k] <= hold_data[k];
                        smp_label[k] <= hold_label[k];
                    end
                end
            end else begin : g_first_only
                always_ff @(posedge clk) begin
                    if (stage_valid) begin
                        smp_data[k] <= word[k];
                        smp_label[k] <= stage_label[4*k+3:4*k];
                    end
                end
            end
        end

        assign busy = stage_valid || hold_valid || (smp_valid != '0);

        // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
        logic reset_seen = 1'b0;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                reset_seen <= 1'b1;
            end
        end

        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(stage_valid && hold_valid));
    end

endmodule
