module fit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        phase_done,
    input  logic [47:0] ph_samples,
    input  logic [47:0] ph_penalty,
    input  logic        ph_saturated,
    input  logic        ph_overrun,
    input  logic [7:0]  ph_seq,
    input  logic        ph_phase,
    input  logic [2:0]  ph_shift,
    input  logic [6:0]  ph_level,
    input  logic [31:0] ph_power,
    output logic        store_busy,
    output logic [6:0]  mom_addr,
    input  logic [31:0] mom_data,
    input  logic [23:0] cfg_min_count,
    input  logic [3:0]  cfg_avg_shift,
    input  logic [31:0] cfg_forget,
    input  logic [31:0] cfg_prior_a,
    input  logic [31:0] cfg_prior_var_a,
    input  logic [31:0] cfg_prior_var_b,
    input  logic [31:0] cfg_prior_var_c,
    input  logic [7:0]  cfg_level_memory,
    input  logic        fit_clear,
    input  logic [11:2] rd_addr,
    output logic [31:0] rd_data,
    output logic        busy,
    output logic        three_level,
    output logic        last_empty,
    output logic        last_saturated,
    output logic        last_overrun,
    output logic        last_low_signal,
    output logic [7:0]  result_seq,
    output logic [31:0] fit_updates,
    output logic        ev_posted,
    output logic        ev_fit_done,
    output logic        ev_overrun,
    output logic        ev_saturated
);

    // clock gate, open while there is work and during reset
    logic gated_clk;
    logic work;
    logic pending_valid;
    logic run_active;
    logic clear_request;

    assign work = !rst_n || phase_done || fit_clear || pending_valid || run_active || clear_request
                  || ev_posted || ev_fit_done || ev_overrun || ev_saturated;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (work),
        .test_enable(test_mode),
        .gated_clk  (gated_clk)
    );

    // half-period waiting for the fit
    logic        pending_empty;
    logic        pending_low_signal;
    logic [47:0] pending_samples;
    logic [47:0] pending_penalty;
    logic        pending_saturated;
    logic        pending_overrun;
    logic [7:0]  pending_seq;
    logic        pending_phase;
    logic [2:0]  pending_shift;
    logic [6:0]  pending_level;
    logic [31:0] pending_power;
    logic        arriving_empty;
    logic        arriving_low_signal;
    logic        pending_is_valid;
    logic        start_run;
    logic        apply_clear;

    assign arriving_empty = ph_samples == 48'd0;
    assign arriving_low_signal = ph_samples < {24'd0, cfg_min_count};

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_empty <= 1'b0;
            pending_low_signal <= 1'b0;
            pending_samples <= 48'd0;
            pending_penalty <= 48'd0;
            pending_saturated <= 1'b0;
            pending_overrun <= 1'b0;
            pending_seq <= 8'd0;
            pending_phase <= 1'b0;
            pending_shift <= 3'd0;
            pending_level <= 7'd0;
            pending_power <= 32'd0;
        end else if (phase_done && !pending_valid) begin
            pending_valid <= 1'b1;
            pending_empty <= arriving_empty;
            pending_low_signal <= arriving_low_signal;
            pending_samples <= ph_samples;
            pending_penalty <= ph_penalty;
            pending_saturated <= ph_saturated;
            pending_overrun <= ph_overrun;
            pending_seq <= ph_seq;
            pending_phase <= ph_phase;
            pending_shift <= ph_shift;
            pending_level <= ph_level;
            pending_power <= ph_power;
        end else if (start_run) begin
            pending_valid <= 1'b0;
        end
    end

    assign pending_is_valid = !pending_empty && !pending_low_signal && !pending_saturated && !pending_overrun;

    // a fit clear waits for the running half-period, then applies alone
    assign apply_clear = clear_request && !run_active;
    assign start_run = pending_valid && !run_active && !clear_request;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            clear_request <= 1'b0;
        end else if (fit_clear) begin
            clear_request <= 1'b1;
        end else if (apply_clear) begin
            clear_request <= 1'b0;
        end
    end

    // the half-period being fitted
    logic        current_valid;
    logic        current_empty;
    logic        current_low_signal;
    logic [47:0] current_samples;
    logic [47:0] current_penalty;
    logic        current_saturated;
    logic        current_overrun;
    logic [7:0]  current_seq;
    logic        current_phase;
    logic [2:0]  current_shift;
    logic [6:0]  current_level;
    logic [31:0] current_power;
    logic [3:0]  current_avg_shift;
    logic [31:0] current_forget;
    logic [31:0] current_prior_a;
    logic [31:0] current_prior_var_a;
    logic [31:0] current_prior_var_b;
    logic [31:0] current_prior_var_c;
    logic [7:0]  current_level_memory;
    logic        program_start;
    logic        program_running;
    logic        program_finished;
    logic        post;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_empty <= 1'b0;
            current_low_signal <= 1'b0;
            current_samples <= 48'd0;
            current_penalty <= 48'd0;
            current_saturated <= 1'b0;
            current_overrun <= 1'b0;
            current_seq <= 8'd0;
            current_phase <= 1'b0;
            current_shift <= 3'd0;
            current_level <= 7'd0;
            current_power <= 32'd0;
            current_avg_shift <= 4'd0;
            current_forget <= 32'd0;
            current_prior_a <= 32'd0;
            current_prior_var_a <= 32'd0;
            current_prior_var_b <= 32'd0;
            current_prior_var_c <= 32'd0;
            current_level_memory <= 8'd0;
        end else if (start_run) begin
            current_valid <= pending_is_valid;
            current_empty <= pending_empty;
            current_low_signal <= pending_low_signal;
            current_samples <= pending_samples;
            current_penalty <= pending_penalty;
            current_saturated <= pending_saturated;
            current_overrun <= pending_overrun;
            current_seq <= pending_seq;
            current_phase <= pending_phase;
            current_shift <= pending_shift;
            current_level <= pending_level;
            current_power <= pending_power;
            current_avg_shift <= cfg_avg_shift;
            current_forget <= cfg_forget;
            current_prior_a <= cfg_prior_a;
            current_prior_var_a <= cfg_prior_var_a;
            current_prior_var_b <= cfg_prior_var_b;
            current_prior_var_c <= cfg_prior_var_c;
            current_level_memory <= cfg_level_memory;
        end
    end

    // run control: the cycle after start, a valid half-period starts the
    // program and the level table, an invalid one posts at once
    logic run_first;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            run_active <= 1'b0;
            run_first <= 1'b0;
        end else begin
            run_first <= start_run;
            if (start_run) begin
                run_active <= 1'b1;
            end else if (post) begin
                run_active <= 1'b0;
            end
        end
    end

    // posting is registered to spread its fan-out over a cycle of its own
    assign program_start = run_first && current_valid;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            post <= 1'b0;
        end else begin
            post <= (run_first && !current_valid) || program_finished;
        end
    end

    // store ownership from phase_done to the last moment read; the store is
    // taken at once and given back a cycle later if the half-period is not valid
    logic release_store;
    logic pending_fresh;
    logic pending_owns_store;
    logic run_owns_store;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            pending_fresh <= 1'b0;
            pending_owns_store <= 1'b0;
            run_owns_store <= 1'b0;
        end else begin
            pending_fresh <= phase_done && !pending_valid;
            if (phase_done && !pending_valid) begin
                pending_owns_store <= 1'b1;
            end else if ((pending_fresh && !pending_is_valid) || start_run) begin
                pending_owns_store <= 1'b0;
            end
            if (start_run && pending_is_valid) begin
                run_owns_store <= 1'b1;
            end else if (release_store) begin
                run_owns_store <= 1'b0;
            end
        end
    end

    assign store_busy = pending_owns_store || run_owns_store;

    // fit state flags
    logic needs_init;
    logic avg_loaded;
    logic bad_avg;
    logic bad_fit;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            needs_init <= 1'b1;
            avg_loaded <= 1'b0;
        end else if (apply_clear) begin
            needs_init <= 1'b1;
            avg_loaded <= 1'b0;
        end else if (post && current_valid) begin
            needs_init <= 1'b0;
            avg_loaded <= avg_loaded || !bad_avg;
        end
    end

    fit_level_table u_level_table (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .clear      (apply_clear),
        .update     (program_start),
        .power      (current_power),
        .memory     (current_level_memory),
        .three_level(three_level)
    );

    // arithmetic sequencer
    logic        point_write;
    logic [3:0]  point_index;
    logic [2:0]  point_field;
    logic [31:0] point_data;
    logic        stage_write;
    logic [3:0]  stage_index;
    logic [31:0] stage_data;

    fit_sequencer u_sequencer (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .start        (program_start),
        .needs_init   (needs_init),
        .avg_loaded   (avg_loaded),
        .three_level  (three_level),
        .shift        (current_shift),
        .level        (current_level),
        .samples      (current_samples),
        .penalty      (current_penalty),
        .power        (current_power),
        .avg_shift    (current_avg_shift),
        .forget       (current_forget),
        .prior_a      (current_prior_a),
        .prior_var_a  (current_prior_var_a),
        .prior_var_b  (current_prior_var_b),
        .prior_var_c  (current_prior_var_c),
        .mom_addr     (mom_addr),
        .mom_data     (mom_data),
        .running      (program_running),
        .release_store(release_store),
        .finished     (program_finished),
        .bad_avg      (bad_avg),
        .bad_fit      (bad_fit),
        .point_write  (point_write),
        .point_index  (point_index),
        .point_field  (point_field),
        .point_data   (point_data),
        .stage_write  (stage_write),
        .stage_index  (stage_index),
        .stage_data   (stage_data)
    );

    // per-point results, written as they are computed
    logic [31:0] point_results [16][5];

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            for (int p = 0; p < 16; p++) begin
                for (int m = 0; m < 5; m++) begin
                    point_results[p][m] <= 32'd0;
                end
            end
        end else if (point_write && (point_field < 3'd5)) begin
            point_results[point_index][point_field] <= point_data;
        end
    end

    // scalar results staged, then posted together
    localparam int STAGES = 14;
    localparam int STAGE_FIRST_DB = 9;

    logic [31:0] staged [STAGES];
    logic [31:0] posted [STAGES];

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            for (int i = 0; i < STAGES; i++) begin
                staged[i] <= 32'd0;
            end
        end else if (stage_write && (int'(stage_index) < STAGES)) begin
            staged[stage_index] <= stage_data;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            for (int i = 0; i < STAGES; i++) begin
                posted[i] <= 32'd0;
            end
        end else if (post) begin
            for (int i = 0; i < STAGES; i++) begin
                if (current_valid) begin
                    posted[i] <= staged[i];
                end else if (i >= STAGE_FIRST_DB) begin
                    posted[i] <= 32'h0001_0000;
                end
            end
        end
    end

    // half-period record and status
    logic [47:0] posted_samples;
    logic [47:0] posted_penalty;
    logic [31:0] posted_power;
    logic [15:0] posted_info;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            posted_samples <= 48'd0;
            posted_penalty <= 48'd0;
            posted_power <= 32'd0;
            posted_info <= 16'd0;
            last_empty <= 1'b0;
            last_saturated <= 1'b0;
            last_overrun <= 1'b0;
            last_low_signal <= 1'b0;
            result_seq <= 8'd0;
            ev_posted <= 1'b0;
            ev_fit_done <= 1'b0;
            ev_overrun <= 1'b0;
            ev_saturated <= 1'b0;
        end else begin
            ev_posted <= post;
            ev_fit_done <= post && current_valid && !bad_fit;
            ev_overrun <= post && current_overrun;
            ev_saturated <= post && current_saturated;
            if (post) begin
                posted_samples <= current_samples;
                posted_penalty <= current_penalty;
                posted_power <= current_power;
                posted_info <= {current_seq, 4'd0, current_shift, current_phase};
                last_empty <= current_empty;
                last_saturated <= current_saturated;
                last_overrun <= current_overrun;
                last_low_signal <= current_low_signal;
                result_seq <= result_seq + 8'd1;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (!rst_n || apply_clear) begin
            fit_updates <= 32'd0;
        end else if (post && current_valid && !bad_fit) begin
            fit_updates <= fit_updates + 32'd1;
        end
    end

    assign busy = pending_valid || run_active;

    // register read port
    always_comb begin
        rd_data = 32'd0;
        if (rd_addr[11:9] == 3'b010) begin
            if (rd_addr[4:2] < 3'd5) begin
                rd_data = point_results[rd_addr[8:5]][rd_addr[4:2]];
            end
        end else begin
            case ({rd_addr, 2'b00})
                12'h0C0: rd_data = posted_samples[31:0];
                12'h0C4: rd_data = {16'd0, posted_samples[47:32]};
                12'h0C8: rd_data = posted_penalty[31:0];
                12'h0CC: rd_data = {16'd0, posted_penalty[47:32]};
                12'h0D0: rd_data = posted_power;
                12'h0D4: rd_data = {16'd0, posted_info};
                12'h100: rd_data = posted[0];
                12'h104: rd_data = posted[1];
                12'h108: rd_data = posted[2];
                12'h10C: rd_data = posted[3];
                12'h110: rd_data = posted[4];
                12'h114: rd_data = posted[5];
                12'h118: rd_data = posted[6];
                12'h11C: rd_data = posted[7];
                12'h120: rd_data = posted[8];
                12'h130: rd_data = posted[9];
                12'h134: rd_data = posted[10];
                12'h138: rd_data = posted[11];
                12'h13C: rd_data = posted[12];
                12'h140: rd_data = posted[13];
                default: rd_data = 32'd0;
            endcase
        end
    end

    // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // internal invariants
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !phase_done || !pending_valid);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !program_running || run_active);

endmodule
