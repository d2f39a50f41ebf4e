module histogram_sweep #(
    parameter int INDEX = 0,
    // the speed grade's lane sums: a parallel-prefix carry in place of the adder that synthesis chooses
    parameter bit PREFIX_ADD = 1'b0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              cmd_in_valid,
    input  logic              cmd_in_read,
    input  logic [5:0]        cmd_in_addr,
    output logic              cmd_out_valid,
    output logic              cmd_out_read,
    output logic [5:0]        cmd_out_addr,
    input  logic [3:0][63:0]  read_data,
    input  logic [47:0]       samples,
    input  logic [47:0]       penalty,
    input  logic              saturated,
    output logic              accumulator_clear,
    input  logic [15:0][17:0] sum_in_count,
    input  logic [47:0]       sum_in_samples,
    input  logic [47:0]       sum_in_penalty,
    input  logic              sum_in_saturated,
    output logic              sum_out_valid,
    output logic [5:0]        sum_out_addr,
    output logic [15:0][17:0] sum_out_count,
    output logic [47:0]       sum_out_samples,
    output logic [47:0]       sum_out_penalty,
    output logic              sum_out_saturated
);

    logic own_addr;
    logic sum_beat;

    // command to the next engine, while the macros take its read address
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_out_valid <= 1'b0;
            cmd_out_read <= 1'b0;
            cmd_out_addr <= '0;
            own_addr <= 1'b0;
        end else begin
            cmd_out_valid <= cmd_in_valid;
            cmd_out_read <= cmd_in_read;
            cmd_out_addr <= cmd_in_addr;
            own_addr <= cmd_in_valid && cmd_in_addr == 6'(INDEX);
        end
    end

    assign sum_beat = cmd_out_valid && cmd_out_read;

    // the accumulators go with address INDEX and are emptied on that beat
    assign accumulator_clear = own_addr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_out_valid <= 1'b0;
        end else begin
            sum_out_valid <= sum_beat;
        end
    end

    // count index {bank, lane}
    if (PREFIX_ADD) begin : g_prefix_add
        // The read data leaves the macro last, about 240 ps after the edge at SS, and the sum chain's count from the
        // engine before is a register. Each lane's sum takes the carry by a Kogge-Stone prefix, so that the read data
        // passes five levels of carry logic and one exclusive-or to the register, whatever adder synthesis would map.
        function automatic logic [17:0] prefix_add(input logic [17:0] a, input logic [17:0] b);
            logic [17:0] generate_bits, propagate_bits, group_generate, group_propagate, next_generate, next_propagate;
            generate_bits = a & b;
            propagate_bits = a ^ b;
            group_generate = generate_bits;
            group_propagate = propagate_bits;
            for (int span = 1; span < 18; span = 2 * span) begin
                for (int bit_index = 0; bit_index < 18; bit_index++) begin
                    if (bit_index >= span) begin
                        next_generate[bit_index] = group_generate[bit_index]
                            | (group_propagate[bit_index] & group_generate[bit_index - span]);
                        next_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - span];
                    end else begin
                        next_generate[bit_index] = group_generate[bit_index];
                        next_propagate[bit_index] = group_propagate[bit_index];
                    end
                end
                group_generate = next_generate;
                group_propagate = next_propagate;
            end
            // the carry into each bit is the group generate of the bits below it
            return propagate_bits ^ {group_generate[16:0], 1'b0};
        endfunction

        always_ff @(posedge clk) begin
            if (sum_beat) begin
                sum_out_addr <= cmd_out_addr;
                for (int bank = 0; bank < 4; bank++) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        sum_out_count[4 * bank + lane] <= prefix_add(sum_in_count[4 * bank + lane], 18'(read_data[bank][16 * lane +: 16]));
                    end
                end
            end
        end
    end else begin : g_plain_add
        always_ff @(posedge clk) begin
            if (sum_beat) begin
                sum_out_addr <= cmd_out_addr;
                for (int bank = 0; bank < 4; bank++) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        sum_out_count[4 * bank + lane] <= sum_in_count[4 * bank + lane] + 18'(read_data[bank][16 * lane +: 16]);
                    end
                end
            end
        end
    end

    // own totals on beat INDEX, the others passed on
    // the readout adds them, so no adder sits behind the long wire from the engine before
    always_ff @(posedge clk) begin
        if (sum_beat) begin
            if (own_addr) begin
                sum_out_samples <= samples;
                sum_out_penalty <= penalty;
                sum_out_saturated <= saturated;
            end else begin
                sum_out_samples <= sum_in_samples;
                sum_out_penalty <= sum_in_penalty;
                sum_out_saturated <= sum_in_saturated;
            end
        end
    end

endmodule
