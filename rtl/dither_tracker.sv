module dither_tracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dither_phase,
    input  logic [15:0] cfg_guard,
    output logic        phase,
    output logic [7:0]  phase_seq,
    output logic        dither_edge,
    output logic [7:0]  stamp_seq,
    output logic        stamp_guard,
    output logic        guard_ahead
);

    localparam logic [15:0] GUARD_MIN = 16'd1024;

    logic        dither_pin;
    logic        edge_now;
    logic [15:0] guard_left;
    logic [15:0] guard_length;

    // pin register
    always_ff @(posedge clk) begin
        dither_pin <= dither_phase;
    end

    // stamps for a beat in the symbol pin registers
    assign edge_now = dither_pin ^ phase;
    assign stamp_seq = phase_seq + {7'd0, edge_now};

    // the count is loaded one cycle after the edge and ends the guard at 2
    assign stamp_guard = edge_now || dither_edge || (guard_left > 16'd2);
    assign guard_ahead = dither_edge || (guard_left > 16'd4);

    assign guard_length = (cfg_guard < GUARD_MIN) ? GUARD_MIN : cfg_guard;

    // a high input after reset counts as an edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= 1'b0;
            phase_seq <= 8'd0;
            dither_edge <= 1'b0;
        end else begin
            phase <= dither_pin;
            dither_edge <= edge_now;
            if (edge_now) begin
                phase_seq <= phase_seq + 8'd1;
            end
        end
    end

    // guard window
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            guard_left <= 16'd0;
        end else if (dither_edge) begin
            guard_left <= guard_length;
        end else if (guard_left != 16'd0) begin
            guard_left <= guard_left - 16'd1;
        end
    end

endmodule
