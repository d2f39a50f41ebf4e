module sweep_sequencer #(
    parameter int ENGINES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        phase,
    input  logic [7:0]  phase_seq,
    input  logic        dither_edge,
    input  logic        current_pending,
    input  logic        engines_busy,
    input  logic        fit_store_busy,
    input  logic        fit_busy,
    input  logic [31:0] power_latched,
    input  logic [2:0]  cfg_shift,
    input  logic [6:0]  cfg_level,
    input  logic        sum_valid,
    input  logic [5:0]  sum_addr,
    input  logic [47:0] sum_samples,
    input  logic [47:0] sum_penalty,
    input  logic        sum_saturated,
    input  logic        store_last,
    output logic        sweeping,
    output logic        discard,
    output logic        work,
    output logic [7:0]  hist_seq,
    output logic        cfg_apply,
    output logic        clear_busy,
    output logic        cmd_valid,
    output logic        cmd_read,
    output logic [5:0]  cmd_addr,
    output logic        phase_done,
    output logic [47:0] ph_samples,
    output logic [47:0] ph_penalty,
    output logic        ph_saturated,
    output logic        ph_overrun,
    output logic [7:0]  ph_seq,
    output logic        ph_phase,
    output logic [2:0]  ph_shift,
    output logic [6:0]  ph_level,
    output logic [31:0] ph_power
);

    localparam int TAIL = ENGINES + 4;

    typedef enum logic [2:0] {
        CLEAR,
        CLEAR_TAIL,
        IDLE,
        ISSUE,
        DRAIN
    } state_t;

    state_t      state;
    logic [5:0]  count;
    logic [7:0]  ahead;
    logic        start;
    logic        quiet;
    logic [1:0]  quiet_cycles;
    logic        finish;
    logic        claimed;
    logic        edge_delayed;
    logic        edge_claimed;
    logic        edge_first;
    logic        edge_phase;
    logic        done_delayed;
    logic        done_delayed2;
    logic        head_overrun;
    logic        head_phase;
    logic [31:0] head_power;
    logic [2:0]  applied_shift;
    logic [6:0]  applied_level;
    logic        total_beat;
    logic        total_valid;
    logic        total_first;
    logic [47:0] total_samples;
    logic [47:0] total_penalty;
    logic        total_saturated;
    logic [47:0] sweep_samples;
    logic [47:0] sweep_penalty;
    logic        sweep_saturated;

    assign ahead = phase_seq - hist_seq;
    assign quiet = (ahead != 8'd0) && !current_pending && !engines_busy && !fit_busy;
    assign start = (state == IDLE) && quiet && (quiet_cycles == 2'd3);
    assign finish = (state == DRAIN) && store_last;
    assign sweeping = (state == ISSUE) || (state == DRAIN);
    assign discard = head_overrun;

    // the store stays claimed from a sweep until the fit has visibly taken it
    assign claimed = sweeping || phase_done || done_delayed || done_delayed2 || fit_store_busy;

    assign work = (state != IDLE) || (ahead != 8'd0) || dither_edge || edge_delayed || phase_done
                  || done_delayed || done_delayed2 || cfg_apply;

    // the pending and busy flags are registered a stage apart, so a sample can
    // pass between them unseen for a cycle: the sweep waits for four quiet cycles.
    // it also waits for the fit, which holds only one half-period besides its run
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quiet_cycles <= '0;
        end else if (!quiet || (state != IDLE)) begin
            quiet_cycles <= '0;
        end else if (quiet_cycles != 2'd3) begin
            quiet_cycles <= quiet_cycles + 2'd1;
        end
    end

    // sequencer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= CLEAR;
            count <= '0;
            clear_busy <= 1'b1;
            cfg_apply <= 1'b0;
            hist_seq <= '0;
            cmd_valid <= 1'b0;
            cmd_read <= 1'b0;
            cmd_addr <= '0;
        end else begin
            cmd_valid <= 1'b0;
            cmd_read <= 1'b0;
            cfg_apply <= 1'b0;
            case (state)
                CLEAR: begin
                    cmd_valid <= 1'b1;
                    cmd_addr <= count;
                    count <= count + 6'd1;
                    if (count == 6'd63) begin
                        state <= CLEAR_TAIL;
                    end
                end
                CLEAR_TAIL: begin
                    count <= count + 6'd1;
                    if (count == 6'(TAIL - 1)) begin
                        state <= IDLE;
                        clear_busy <= 1'b0;
                        cfg_apply <= 1'b1;
                    end
                end
                IDLE: begin
                    count <= '0;
                    if (start) begin
                        state <= ISSUE;
                    end
                end
                ISSUE: begin
                    cmd_valid <= 1'b1;
                    cmd_read <= 1'b1;
                    cmd_addr <= count;
                    count <= count + 6'd1;
                    if (count == 6'd63) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (store_last) begin
                        state <= IDLE;
                        hist_seq <= hist_seq + 8'd1;
                        cfg_apply <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // half-period waiting for its sweep
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_delayed <= 1'b0;
            edge_claimed <= 1'b0;
            edge_first <= 1'b0;
            edge_phase <= 1'b0;
            done_delayed <= 1'b0;
            done_delayed2 <= 1'b0;
            head_overrun <= 1'b0;
            head_phase <= 1'b0;
            head_power <= '0;
        end else begin
            edge_delayed <= dither_edge;
            done_delayed <= phase_done;
            done_delayed2 <= done_delayed;
            // The queue and the phase are taken at the edge, since a second edge in the next cycle moves both
            // before the head is written. The power of the ending half-period is latched a cycle after its edge.
            if (dither_edge) begin
                edge_claimed <= claimed;
                edge_first <= (ahead - {7'd0, finish}) == 8'd1;
                edge_phase <= !phase;
            end
            // a half-period that ends behind another unswept one always overruns
            if (edge_delayed && edge_first) begin
                head_overrun <= edge_claimed;
                head_phase <= edge_phase;
                head_power <= power_latched;
            end else if (finish) begin
                head_overrun <= 1'b1;
                head_phase <= !phase;
                head_power <= power_latched;
            end
        end
    end

    // settings in force for the half-period
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            applied_shift <= '0;
            applied_level <= '0;
        end else if (cfg_apply) begin
            applied_shift <= cfg_shift;
            applied_level <= cfg_level;
        end
    end

    // engine k's totals arrive with address k, registered before they are added
    assign total_beat = sweeping && sum_valid && (sum_addr < 6'(ENGINES));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            total_valid <= 1'b0;
        end else begin
            total_valid <= total_beat;
        end
    end

    always_ff @(posedge clk) begin
        if (total_beat) begin
            total_first <= sum_addr == 6'd0;
            total_samples <= sum_samples;
            total_penalty <= sum_penalty;
            total_saturated <= sum_saturated;
        end
    end

    always_ff @(posedge clk) begin
        if (total_valid) begin
            sweep_samples <= (total_first ? 48'd0 : sweep_samples) + total_samples;
            sweep_penalty <= (total_first ? 48'd0 : sweep_penalty) + total_penalty;
            sweep_saturated <= (!total_first && sweep_saturated) || total_saturated;
        end
    end

    // results of the swept half-period
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_done <= 1'b0;
            ph_samples <= '0;
            ph_penalty <= '0;
            ph_saturated <= 1'b0;
            ph_overrun <= 1'b0;
            ph_seq <= '0;
            ph_phase <= 1'b0;
            ph_shift <= '0;
            ph_level <= '0;
            ph_power <= '0;
        end else begin
            phase_done <= finish;
            if (finish) begin
                ph_samples <= sweep_samples;
                ph_penalty <= sweep_penalty;
                ph_saturated <= sweep_saturated;
                ph_overrun <= head_overrun;
                ph_seq <= hist_seq;
                ph_phase <= head_phase;
                ph_shift <= applied_shift;
                ph_level <= applied_level;
                ph_power <= head_power;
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

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) start |-> (ahead != 8'd0));

endmodule
