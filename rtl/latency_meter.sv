module latency_meter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       first_read_seen,
    input  logic       first_write,
    output logic [3:0] latency
);

    localparam logic [3:0] EXPECTED = 4'd7;

    logic       measuring;
    logic [3:0] count;

    // count edges from the first buffer read to the first counter write, starting
    // from the registered read one edge later. A short drain lets the next burst start
    // within the pipeline's length, so a burst that starts during a measurement is skipped.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            measuring <= 1'b0;
            count <= 4'd0;
            latency <= 4'd0;
        end else if (first_read_seen && !measuring) begin
            measuring <= 1'b1;
            count <= 4'd2;
        end else if (measuring) begin
            if (first_write) begin
                measuring <= 1'b0;
                latency <= count;
            end else if (count != 4'd15) begin
                count <= count + 4'd1;
            end
        end
    end

    // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(first_write && measuring) || (count == EXPECTED));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !first_write || $past(first_read_seen, 6));

endmodule
