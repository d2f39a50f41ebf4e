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
    output logic                      first_read_seen,
    output logic [3:0]                worst_latency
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
        assign worst_latency = 4'd0;
    end else if (ENGINES == 3) begin : g_three
        // Held samples go first, then the word read in the previous cycle, straight from the buffer, so that no
        // sample waits more than one cycle and each is written within 7 cycles of its read. Stream sample n goes
        // to engine n mod 3.
        localparam logic [3:0] LATENCY_LIMIT = 4'd7;
        localparam int ENGINE_DEPTH = 5;

        logic [1:0]       hold_count;
        logic [2:0][15:0] hold_data;
        logic [2:0][3:0]  hold_label;
        logic [2:0][3:0]  hold_stamp;
        logic [1:0]       turn;
        logic [3:0]       now;
        logic [3:0]       stage_stamp;
        logic [1:0]       taken;
        logic [2:0]       turn_sum;

        logic [2:0]       slot_valid;
        logic [2:0][15:0] slot_data;
        logic [2:0][3:0]  slot_label;
        logic [2:0][3:0]  slot_stamp;
        logic [2:0][3:0]  smp_stamp;

        // read cycle of each word
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                now <= 4'd0;
            end else begin
                now <= now + 4'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (read_valid) begin
                stage_stamp <= now;
            end
        end

        // slots in stream order: held samples, then the word's
        always_comb begin
            for (int s = 0; s < 3; s++) begin
                if (s < int'(hold_count)) begin
                    slot_valid[s] = 1'b1;
                    slot_data[s] = hold_data[s];
                    slot_label[s] = hold_label[s];
                    slot_stamp[s] = hold_stamp[s];
                end else begin
                    slot_valid[s] = stage_valid;
                    slot_data[s] = word[s - int'(hold_count)];
                    slot_label[s] = stage_label[4*(s - int'(hold_count)) +: 4];
                    slot_stamp[s] = stage_stamp;
                end
            end
        end

        // engine k takes slot (k - turn) mod 3
        for (genvar k = 0; k < 3; k++) begin : g_engine
            always_comb begin
                case (turn)
                    2'd1:    begin smp_valid[k] = slot_valid[(k + 2) % 3]; smp_data[k] = slot_data[(k + 2) % 3];
                                   smp_label[k] = slot_label[(k + 2) % 3]; smp_stamp[k] = slot_stamp[(k + 2) % 3]; end
                    2'd2:    begin smp_valid[k] = slot_valid[(k + 1) % 3]; smp_data[k] = slot_data[(k + 1) % 3];
                                   smp_label[k] = slot_label[(k + 1) % 3]; smp_stamp[k] = slot_stamp[(k + 1) % 3]; end
                    default: begin smp_valid[k] = slot_valid[k]; smp_data[k] = slot_data[k];
                                   smp_label[k] = slot_label[k]; smp_stamp[k] = slot_stamp[k]; end
                endcase
            end
        end

        // the word's last samples wait one cycle
        assign taken = stage_valid ? 2'd3 : hold_count;
        assign turn_sum = {1'b0, turn} + {1'b0, taken};

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                hold_count <= 2'd0;
                turn <= 2'd0;
            end else begin
                hold_count <= stage_valid ? hold_count + 2'd1 : 2'd0;
                turn <= (turn_sum >= 3'd3) ? 2'(turn_sum - 3'd3) : turn_sum[1:0];
            end
        end

        for (genvar r = 0; r < 3; r++) begin : g_hold
            always_ff @(posedge clk) begin
                if (stage_valid && (r <= int'(hold_count))) begin
                    hold_data[r] <= word[3 - int'(hold_count) + r];
                    hold_label[r] <= stage_label[4*(3 - int'(hold_count) + r) +: 4];
                    hold_stamp[r] <= stage_stamp;
                end
            end
        end

        assign busy = stage_valid || (hold_count != 2'd0);

        // latency of every sample, from its word's read to its counter write, which follows an engine's input
        // by the engine's fixed depth
        logic [3:0] worst;
        logic [2:0] write_valid;
        logic [2:0][3:0] write_latency;

        for (genvar k = 0; k < 3; k++) begin : g_meter
            logic [ENGINE_DEPTH-1:0]      pipe_valid;
            logic [ENGINE_DEPTH-1:0][3:0] pipe_stamp;

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    pipe_valid <= '0;
                end else begin
                    pipe_valid <= {pipe_valid[ENGINE_DEPTH-2:0], smp_valid[k]};
                end
            end

            always_ff @(posedge clk) begin
                pipe_stamp <= {pipe_stamp[ENGINE_DEPTH-2:0], smp_stamp[k]};
            end

            assign write_valid[k] = pipe_valid[ENGINE_DEPTH-1];
            assign write_latency[k] = now - pipe_stamp[ENGINE_DEPTH-1];
        end

        logic [3:0] worst_next;

        always_comb begin
            worst_next = worst;
            for (int k = 0; k < 3; k++) begin
                if (write_valid[k] && (write_latency[k] > worst_next)) begin
                    worst_next = write_latency[k];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                worst <= 4'd0;
            end else begin
                worst <= worst_next;
            end
        end

        assign worst_latency = worst;

        // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
        logic reset_seen = 1'b0;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                reset_seen <= 1'b1;
            end
        end

        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(stage_valid && (hold_count == 2'd3)));
        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) turn != 2'd3);
        for (genvar k = 0; k < 3; k++) begin : g_latency_check
            assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                !write_valid[k] || (write_latency[k] <= LATENCY_LIMIT));
        end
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
        assign worst_latency = 4'd0;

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
