module burst_write_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        head_valid,
    input  logic        head_first,
    input  logic [7:0]  head_index,
    input  logic [63:0] head_data,
    output logic        head_take,
    input  logic [1:0]  buffer_free,
    output logic        assign_valid,
    output logic        assign_buffer,
    output logic        complete_valid,
    output logic        complete_buffer,
    output logic [1:0]  write_enable,
    output logic [7:0]  write_address,
    output logic [63:0] write_data
);

    logic capture_buffer;
    logic preferred;
    logic chosen;
    logic available;
    logic target;

    // ping-pong choice, the other buffer when both are free
    assign preferred = !capture_buffer;
    assign chosen = buffer_free[preferred] ? preferred : capture_buffer;
    assign available = buffer_free[0] || buffer_free[1];

    // only a burst start can wait, for a free buffer
    assign head_take = head_valid && (!head_first || available);
    assign target = head_first ? chosen : capture_buffer;

    assign assign_valid = head_take && head_first;
    assign assign_buffer = chosen;
    assign complete_valid = head_take && (head_index == 8'd255);
    assign complete_buffer = target;

    assign write_enable[0] = head_take && !target;
    assign write_enable[1] = head_take && target;
    assign write_address = head_index;
    assign write_data = head_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_buffer <= 1'b1;
        end else if (assign_valid) begin
            capture_buffer <= chosen;
        end
    end

endmodule
