module line_monitor #(
    parameter int ENGINES = 4,
    // set by the speed grade's source alone: the engines' sweep sums by a parallel-prefix carry
    parameter bit SWEEP_PREFIX_ADD = 1'b0
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        sym_valid,
    output logic        sym_ready,
    input  logic [63:0] sym_data,
    input  logic        sym_start,
    input  logic [7:0]  sym_tag,
    input  logic        lbl_valid,
    output logic        lbl_ready,
    input  logic [15:0] lbl_data,
    input  logic [7:0]  lbl_tag,
    input  logic        dither_phase,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,
    output logic        irq,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // resets
    logic core_rst_sync_n;
    logic bus_rst_sync_n;

    reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_pin_n(core_rst_n),
        .test_mode(test_mode),
        .rst_n    (core_rst_sync_n)
    );

    reset_sync u_bus_reset (
        .clk      (hclk),
        .rst_pin_n(hresetn),
        .test_mode(test_mode),
        .rst_n    (bus_rst_sync_n)
    );

    // configuration
    logic        cfg_pilot_mode;
    logic [15:0] cfg_guard;
    logic [15:0] cfg_timeout;
    logic [3:0]  cfg_decim;
    logic [2:0]  cfg_shift;
    logic [6:0]  cfg_level;
    logic [7:0]  cfg_llr_scale;
    logic [23:0] cfg_min_count;
    logic [3:0]  cfg_avg_shift;
    logic [31:0] cfg_forget;
    logic [31:0] cfg_prior_a;
    logic [31:0] cfg_prior_var_a;
    logic [31:0] cfg_prior_var_b;
    logic [31:0] cfg_prior_var_c;
    logic [7:0]  cfg_level_memory;
    logic        fit_clear;
    logic        cfg_apply;

    // capture outputs
    logic                     phase;
    logic [7:0]               phase_seq;
    logic                     dither_edge;
    logic                     current_pending;
    logic [ENGINES-1:0]       smp_valid;
    logic                     smp_first;
    logic [ENGINES-1:0][15:0] smp_data;
    logic [ENGINES-1:0][3:0]  smp_label;
    logic [3:0]               latency;
    logic                     ev_accepted;
    logic                     ev_histogrammed;
    logic                     ev_discarded;
    logic                     ev_unknown_tag;
    logic                     ev_released_phase;
    logic                     ev_released_timeout;
    logic                     ev_short_burst;

    // readout outputs
    logic [7:0]  hist_seq;
    logic        clear_busy;
    logic        phase_done;
    logic [47:0] ph_samples;
    logic [47:0] ph_penalty;
    logic        ph_saturated;
    logic        ph_overrun;
    logic [7:0]  ph_seq;
    logic        ph_phase;
    logic [2:0]  ph_shift;
    logic [6:0]  ph_level;
    logic [31:0] ph_power;
    logic [31:0] power_latched;

    // engine chain, position k feeds engine k
    logic [ENGINES:0]             cmd_valid;
    logic [ENGINES:0]             cmd_read;
    logic [ENGINES:0][5:0]        cmd_addr;
    logic [ENGINES:0]             sum_valid;
    logic [ENGINES:0][5:0]        sum_addr;
    logic [ENGINES:0][15:0][17:0] sum_count;
    logic [ENGINES:0][47:0]       sum_samples;
    logic [ENGINES:0][47:0]       sum_penalty;
    logic [ENGINES:0]             sum_saturated;
    logic [ENGINES-1:0]           engine_busy;
    logic [ENGINES-1:0]           engine_first_write;

    // fit
    logic        fit_store_busy;
    logic [6:0]  mom_fit_addr;
    logic [31:0] mom_fit_data;
    logic [11:2] fit_rd_addr;
    logic [31:0] fit_rd_data;
    logic        fit_busy;
    logic        three_level;
    logic        last_empty;
    logic        last_saturated;
    logic        last_overrun;
    logic        last_low_signal;
    logic [7:0]  result_seq;
    logic [31:0] fit_updates;
    logic        ev_posted;
    logic        ev_fit_done;
    logic        ev_overrun;
    logic        ev_saturated;

    // bridge
    logic        br_req;
    logic        br_write;
    logic [11:2] br_addr;
    logic [31:0] br_wdata;
    logic        br_ack;
    logic [31:0] br_rdata;
    logic [6:0]  mom_bus_addr;
    logic [31:0] mom_bus_data;
    logic [5:0]  event_toggle;

    capture #(
        .ENGINES(ENGINES)
    ) u_capture (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .sym_valid          (sym_valid),
        .sym_ready          (sym_ready),
        .sym_data           (sym_data),
        .sym_start          (sym_start),
        .sym_tag            (sym_tag),
        .lbl_valid          (lbl_valid),
        .lbl_ready          (lbl_ready),
        .lbl_data           (lbl_data),
        .lbl_tag            (lbl_tag),
        .dither_phase       (dither_phase),
        .cfg_pilot_mode     (cfg_pilot_mode),
        .cfg_guard          (cfg_guard),
        .cfg_timeout        (cfg_timeout),
        .cfg_decim          (cfg_decim),
        .links_enable       (!clear_busy),
        .hist_seq           (hist_seq),
        .phase              (phase),
        .phase_seq          (phase_seq),
        .dither_edge        (dither_edge),
        .current_pending    (current_pending),
        .smp_valid          (smp_valid),
        .smp_first          (smp_first),
        .smp_data           (smp_data),
        .smp_label          (smp_label),
        .first_write        (engine_first_write[0]),
        .latency            (latency),
        .ev_accepted        (ev_accepted),
        .ev_histogrammed    (ev_histogrammed),
        .ev_discarded       (ev_discarded),
        .ev_unknown_tag     (ev_unknown_tag),
        .ev_released_phase  (ev_released_phase),
        .ev_released_timeout(ev_released_timeout),
        .ev_short_burst     (ev_short_burst)
    );

    // histogram engines, chained in index order
    assign sum_valid[0] = 1'b0;
    assign sum_addr[0] = '0;
    assign sum_count[0] = '0;
    assign sum_samples[0] = '0;
    assign sum_penalty[0] = '0;
    assign sum_saturated[0] = 1'b0;

    for (genvar k = 0; k < ENGINES; k++) begin : g_engine
        logic [2:0] engine_shift;
        logic [6:0] engine_level;
        logic [7:0] engine_llr_scale;
        logic       engine_apply;

        if (ENGINES == 3) begin : g_settings_stage
            // The engines stand west of the capture at three engines, far from the core registers, so the
            // settings take one register next to each engine. They are applied one cycle after the sweep ends,
            // while no sample of the new half-period has reached an engine's offset stage yet.
            always_ff @(posedge core_clk) begin
                if (!core_rst_sync_n) begin
                    engine_apply <= 1'b0;
                end else begin
                    engine_apply <= cfg_apply;
                end
            end

            always_ff @(posedge core_clk) begin
                engine_shift <= cfg_shift;
                engine_level <= cfg_level;
                engine_llr_scale <= cfg_llr_scale;
            end

            // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
            logic reset_seen = 1'b0;

            always_ff @(posedge core_clk) begin
                if (!core_rst_sync_n) begin
                    reset_seen <= 1'b1;
                end
            end

            // no sample at or past the transport register when the settings change
            assert property (@(posedge core_clk) disable iff (!core_rst_sync_n || !reset_seen) !(engine_apply && engine_busy[k]));
        end else begin : g_settings
            assign engine_shift = cfg_shift;
            assign engine_level = cfg_level;
            assign engine_llr_scale = cfg_llr_scale;
            assign engine_apply = cfg_apply;
        end

        histogram_engine #(
            .INDEX(k),
            .SWEEP_PREFIX_ADD(SWEEP_PREFIX_ADD)
        ) u_engine (
            .clk              (core_clk),
            .rst_n            (core_rst_sync_n),
            .test_mode        (test_mode),
            .smp_valid        (smp_valid[k]),
            .smp_first        (smp_first),
            .smp_data         (smp_data[k]),
            .smp_label        (smp_label[k]),
            .cfg_shift        (engine_shift),
            .cfg_level        (engine_level),
            .cfg_llr_scale    (engine_llr_scale),
            .cfg_apply        (engine_apply),
            .cmd_in_valid     (cmd_valid[k]),
            .cmd_in_read      (cmd_read[k]),
            .cmd_in_addr      (cmd_addr[k]),
            .cmd_out_valid    (cmd_valid[k+1]),
            .cmd_out_read     (cmd_read[k+1]),
            .cmd_out_addr     (cmd_addr[k+1]),
            .sum_in_valid     (sum_valid[k]),
            .sum_in_addr      (sum_addr[k]),
            .sum_in_count     (sum_count[k]),
            .sum_in_samples   (sum_samples[k]),
            .sum_in_penalty   (sum_penalty[k]),
            .sum_in_saturated (sum_saturated[k]),
            .sum_out_valid    (sum_valid[k+1]),
            .sum_out_addr     (sum_addr[k+1]),
            .sum_out_count    (sum_count[k+1]),
            .sum_out_samples  (sum_samples[k+1]),
            .sum_out_penalty  (sum_penalty[k+1]),
            .sum_out_saturated(sum_saturated[k+1]),
            .busy             (engine_busy[k]),
            .first_write      (engine_first_write[k])
        );
    end

    readout #(
        .ENGINES(ENGINES)
    ) u_readout (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .test_mode      (test_mode),
        .phase          (phase),
        .phase_seq      (phase_seq),
        .dither_edge    (dither_edge),
        .current_pending(current_pending),
        .engines_busy   (|engine_busy),
        .hist_seq       (hist_seq),
        .cfg_apply      (cfg_apply),
        .clear_busy     (clear_busy),
        .cmd_valid      (cmd_valid[0]),
        .cmd_read       (cmd_read[0]),
        .cmd_addr       (cmd_addr[0]),
        .sum_valid      (sum_valid[ENGINES]),
        .sum_addr       (sum_addr[ENGINES]),
        .sum_count      (sum_count[ENGINES]),
        .sum_samples    (sum_samples[ENGINES]),
        .sum_penalty    (sum_penalty[ENGINES]),
        .sum_saturated  (sum_saturated[ENGINES]),
        .power_latched  (power_latched),
        .cfg_shift      (cfg_shift),
        .cfg_level      (cfg_level),
        .fit_store_busy (fit_store_busy),
        .fit_busy       (fit_busy),
        .phase_done     (phase_done),
        .ph_samples     (ph_samples),
        .ph_penalty     (ph_penalty),
        .ph_saturated   (ph_saturated),
        .ph_overrun     (ph_overrun),
        .ph_seq         (ph_seq),
        .ph_phase       (ph_phase),
        .ph_shift       (ph_shift),
        .ph_level       (ph_level),
        .ph_power       (ph_power),
        .mom_fit_addr   (mom_fit_addr),
        .mom_fit_data   (mom_fit_data),
        .mom_bus_addr   (mom_bus_addr),
        .mom_bus_data   (mom_bus_data)
    );

    fit u_fit (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .test_mode       (test_mode),
        .phase_done      (phase_done),
        .ph_samples      (ph_samples),
        .ph_penalty      (ph_penalty),
        .ph_saturated    (ph_saturated),
        .ph_overrun      (ph_overrun),
        .ph_seq          (ph_seq),
        .ph_phase        (ph_phase),
        .ph_shift        (ph_shift),
        .ph_level        (ph_level),
        .ph_power        (ph_power),
        .store_busy      (fit_store_busy),
        .mom_addr        (mom_fit_addr),
        .mom_data        (mom_fit_data),
        .cfg_min_count   (cfg_min_count),
        .cfg_avg_shift   (cfg_avg_shift),
        .cfg_forget      (cfg_forget),
        .cfg_prior_a     (cfg_prior_a),
        .cfg_prior_var_a (cfg_prior_var_a),
        .cfg_prior_var_b (cfg_prior_var_b),
        .cfg_prior_var_c (cfg_prior_var_c),
        .cfg_level_memory(cfg_level_memory),
        .fit_clear       (fit_clear),
        .rd_addr         (fit_rd_addr),
        .rd_data         (fit_rd_data),
        .busy            (fit_busy),
        .three_level     (three_level),
        .last_empty      (last_empty),
        .last_saturated  (last_saturated),
        .last_overrun    (last_overrun),
        .last_low_signal (last_low_signal),
        .result_seq      (result_seq),
        .fit_updates     (fit_updates),
        .ev_posted       (ev_posted),
        .ev_fit_done     (ev_fit_done),
        .ev_overrun      (ev_overrun),
        .ev_saturated    (ev_saturated)
    );

    core_regs u_core_regs (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .br_req             (br_req),
        .br_write           (br_write),
        .br_addr            (br_addr),
        .br_wdata           (br_wdata),
        .br_ack             (br_ack),
        .br_rdata           (br_rdata),
        .cfg_pilot_mode     (cfg_pilot_mode),
        .cfg_guard          (cfg_guard),
        .cfg_timeout        (cfg_timeout),
        .cfg_decim          (cfg_decim),
        .cfg_shift          (cfg_shift),
        .cfg_level          (cfg_level),
        .cfg_llr_scale      (cfg_llr_scale),
        .cfg_min_count      (cfg_min_count),
        .cfg_avg_shift      (cfg_avg_shift),
        .cfg_forget         (cfg_forget),
        .cfg_prior_a        (cfg_prior_a),
        .cfg_prior_var_a    (cfg_prior_var_a),
        .cfg_prior_var_b    (cfg_prior_var_b),
        .cfg_prior_var_c    (cfg_prior_var_c),
        .cfg_level_memory   (cfg_level_memory),
        .fit_clear          (fit_clear),
        .dither_edge        (dither_edge),
        .power_latched      (power_latched),
        .phase              (phase),
        .phase_seq          (phase_seq),
        .clear_busy         (clear_busy),
        .fit_busy           (fit_busy),
        .three_level        (three_level),
        .last_empty         (last_empty),
        .last_saturated     (last_saturated),
        .last_overrun       (last_overrun),
        .last_low_signal    (last_low_signal),
        .result_seq         (result_seq),
        .latency            (latency),
        .fit_updates        (fit_updates),
        .ev_accepted        (ev_accepted),
        .ev_histogrammed    (ev_histogrammed),
        .ev_discarded       (ev_discarded),
        .ev_unknown_tag     (ev_unknown_tag),
        .ev_released_phase  (ev_released_phase),
        .ev_released_timeout(ev_released_timeout),
        .ev_short_burst     (ev_short_burst),
        .phase_done         (phase_done),
        .ph_overrun         (ph_overrun),
        .ev_posted          (ev_posted),
        .ev_fit_done        (ev_fit_done),
        .ev_overrun         (ev_overrun),
        .ev_saturated       (ev_saturated),
        .mom_addr           (mom_bus_addr),
        .mom_data           (mom_bus_data),
        .fit_rd_addr        (fit_rd_addr),
        .fit_rd_data        (fit_rd_data),
        .event_toggle       (event_toggle)
    );

    ahb_slave #(
        .ENGINES(ENGINES)
    ) u_ahb (
        .clk         (hclk),
        .rst_n       (bus_rst_sync_n),
        .hresetn     (hresetn),
        .core_rst_n  (core_rst_sync_n),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (hsize),
        .hwdata      (hwdata),
        .hready      (hready),
        .hreadyout   (hreadyout),
        .hrdata      (hrdata),
        .hresp       (hresp),
        .irq         (irq),
        .br_req      (br_req),
        .br_write    (br_write),
        .br_addr     (br_addr),
        .br_wdata    (br_wdata),
        .br_ack      (br_ack),
        .br_rdata    (br_rdata),
        .event_toggle(event_toggle)
    );

    // chains are stitched in the layout
    assign scan_out = '0;

    // burst and protection attributes are not used, scan is added in the layout
    logic unused_signals;

    assign unused_signals = ^{hburst, hprot, scan_en, scan_in, cmd_valid[ENGINES], cmd_read[ENGINES],
                              cmd_addr[ENGINES], engine_first_write[ENGINES-1:1]};

endmodule
