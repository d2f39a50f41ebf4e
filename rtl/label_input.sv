module label_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        lbl_valid,
    output logic        lbl_ready,
    input  logic [15:0] lbl_data,
    input  logic [7:0]  lbl_tag,
    input  logic        links_enable,
    output logic        head_valid,
    output logic [7:0]  head_tag,
    output logic [15:0] head_data,
    input  logic        head_take
);

    localparam int DEPTH = 4;

    logic        pin_valid;
    logic [7:0]  pin_tag;
    logic [15:0] pin_data;
    logic        ready_seen;
    logic        push;
    logic        stored;
    logic        queue_take;

    logic [DEPTH-1:0][23:0] entry;
    logic [2:0]  count;
    logic [2:0]  fill;
    logic [2:0]  load_count;
    logic        ready_next;

    // pin registers, no logic in front
    always_ff @(posedge clk) begin
        pin_valid <= lbl_valid;
        pin_tag <= lbl_tag;
        pin_data <= lbl_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= lbl_ready;
        end
    end

    assign push = pin_valid && ready_seen;

    // shifting queue, bypassed when empty
    assign head_valid = (count != 3'd0) || push;
    assign head_tag = (count != 3'd0) ? entry[0][23:16] : pin_tag;
    assign head_data = (count != 3'd0) ? entry[0][15:0] : pin_data;

    assign queue_take = head_take && (count != 3'd0);
    assign stored = push && !(head_take && (count == 3'd0));
    assign fill = count - {2'd0, queue_take};

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        if (i < DEPTH - 1) begin : g_shift
            always_ff @(posedge clk) begin
                if (stored && (fill == i[2:0])) begin
                    entry[i] <= {pin_tag, pin_data};
                end else if (queue_take) begin
                    entry[i] <= entry[i+1];
                end
            end
        end else begin : g_last
            always_ff @(posedge clk) begin
                if (stored && (fill == i[2:0])) begin
                    entry[i] <= {pin_tag, pin_data};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'd0;
        end else begin
            count <= fill + {2'd0, stored};
        end
    end

    // a stalled head still lets the two beats in flight land
    assign load_count = count + {2'd0, push} + {2'd0, lbl_ready};
    assign ready_next = links_enable && (load_count <= 3'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lbl_ready <= 1'b0;
        end else begin
            lbl_ready <= ready_next;
        end
    end

    // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(stored && (fill == 3'd4)));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !head_take || head_valid);

endmodule
