module capture #(
    parameter int ENGINES = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      sym_valid,
    output logic                      sym_ready,
    input  logic [63:0]               sym_data,
    input  logic                      sym_start,
    input  logic [7:0]                sym_tag,
    input  logic                      lbl_valid,
    output logic                      lbl_ready,
    input  logic [15:0]               lbl_data,
    input  logic [7:0]                lbl_tag,
    input  logic                      dither_phase,
    input  logic                      cfg_pilot_mode,
    input  logic [15:0]               cfg_guard,
    input  logic [15:0]               cfg_timeout,
    input  logic [3:0]                cfg_decim,
    input  logic                      links_enable,
    input  logic [7:0]                hist_seq,
    output logic                      phase,
    output logic [7:0]                phase_seq,
    output logic                      dither_edge,
    output logic                      current_pending,
    output logic [ENGINES-1:0]        smp_valid,
    output logic                      smp_first,
    output logic [ENGINES-1:0][15:0]  smp_data,
    output logic [ENGINES-1:0][3:0]   smp_label,
    input  logic                      first_write,
    output logic [3:0]                latency,
    output logic                      ev_accepted,
    output logic                      ev_histogrammed,
    output logic                      ev_discarded,
    output logic                      ev_unknown_tag,
    output logic                      ev_released_phase,
    output logic                      ev_released_timeout,
    output logic                      ev_short_burst
);


    // dither
    logic [7:0] stamp_seq;
    logic       stamp_guard;
    logic       guard_ahead;

    // symbol side
    logic        start_allowed;
    logic        head_valid;
    logic        head_first;
    logic        head_pilot;
    logic [7:0]  head_index;
    logic [7:0]  head_tag;
    logic [7:0]  head_seq;
    logic [63:0] head_data;
    logic        head_take;
    logic        start_seen;
    logic        start_any;
    logic [7:0]  start_tag;
    logic        record_insert;
    logic [7:0]  record_seq_in;
    logic        input_current;
    logic        burst_accepted;
    logic        burst_discarded;

    logic        assign_valid;
    logic        assign_buffer;
    logic        complete_valid;
    logic        complete_buffer;
    logic [1:0]  write_enable;
    logic [7:0]  write_address;
    logic [63:0] write_data;

    // table
    logic [1:0]              buffer_free;
    logic [1:0]              buffer_match;
    logic [1:0]              buffer_waiting;
    logic [1:0]              buffer_current;
    logic [1:0]              pilot_ready;
    logic [1:0][7:0]         buffer_tag;
    logic [1:0][7:0]         buffer_seq;
    logic                    record_hit;
    logic [1:0]              record_newer;
    logic                    table_current;
    logic                    timeout_release;

    // label side and drain
    logic        label_valid;
    logic [7:0]  label_tag;
    logic [15:0] label_data;
    logic        label_take;
    logic [7:0]  lookup_tag;
    logic        drain_start;
    logic        drain_start_buffer;
    logic        drain_done;
    logic        drain_done_buffer;
    logic        drain_near_done;
    logic [1:0]  release_phase;
    logic        record_consume;
    logic        pilot_load;
    logic [7:0]  pilot_seed_tag;
    logic        pilot_advance;
    logic [15:0] pilot_label;
    logic        read_valid;
    logic        read_buffer;
    logic [7:0]  read_address;
    logic [15:0] read_label;
    logic        read_first;
    logic        burst_histogrammed;
    logic        burst_short;
    logic        unknown_tag;
    logic        phase_released;

    logic [1:0][63:0] read_data;
    logic        distributor_busy;
    logic        first_read_seen;
    logic [3:0]  worst_latency;
    logic [3:0]  first_latency;
    logic        meter_first_write;

    dither_tracker u_dither (
        .clk         (clk),
        .rst_n       (rst_n),
        .dither_phase(dither_phase),
        .cfg_guard   (cfg_guard),
        .phase       (phase),
        .phase_seq   (phase_seq),
        .dither_edge (dither_edge),
        .stamp_seq   (stamp_seq),
        .stamp_guard (stamp_guard),
        .guard_ahead (guard_ahead)
    );

    // a new burst needs a buffer that is free or about to be
    if (ENGINES < 4) begin : g_guard_waits
        // A guard burst takes no buffer, so one free buffer would let guard bursts follow each other every 256
        // cycles while the label link drains the last bursts of the phase at 1,024 / ENGINES. Guard bursts
        // therefore wait for a buffer and keep the kept bursts' pace, so that the label link catches up before the
        // first kept burst.
        localparam logic [8:0] GUARD_PACE = 9'(1024 / ENGINES - 3);

        logic [8:0] since_start;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                since_start <= 9'd511;
            end else if (start_seen) begin
                since_start <= 9'd0;
            end else if (since_start != 9'd511) begin
                since_start <= since_start + 9'd1;
            end
        end

        assign start_allowed = ((buffer_free != 2'b00) || drain_near_done) && (!guard_ahead || (since_start >= GUARD_PACE));
    end else begin : g_guard_free
        assign start_allowed = (buffer_free != 2'b00) || drain_near_done || guard_ahead;
    end

    symbol_input u_symbol_input (
        .clk            (clk),
        .rst_n          (rst_n),
        .sym_valid      (sym_valid),
        .sym_ready      (sym_ready),
        .sym_data       (sym_data),
        .sym_start      (sym_start),
        .sym_tag        (sym_tag),
        .links_enable   (links_enable),
        .cfg_pilot_mode (cfg_pilot_mode),
        .cfg_decim      (cfg_decim),
        .stamp_guard    (stamp_guard),
        .stamp_seq      (stamp_seq),
        .start_allowed  (start_allowed),
        .hist_seq       (hist_seq),
        .head_valid     (head_valid),
        .head_first     (head_first),
        .head_pilot     (head_pilot),
        .head_index     (head_index),
        .head_tag       (head_tag),
        .head_seq       (head_seq),
        .head_data      (head_data),
        .head_take      (head_take),
        .start_seen     (start_seen),
        .start_any      (start_any),
        .start_tag      (start_tag),
        .record_insert  (record_insert),
        .record_seq     (record_seq_in),
        .holds_current  (input_current),
        .burst_accepted (burst_accepted),
        .burst_discarded(burst_discarded)
    );

    burst_write_control u_write_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .head_valid     (head_valid),
        .head_first     (head_first),
        .head_index     (head_index),
        .head_data      (head_data),
        .head_take      (head_take),
        .buffer_free    (buffer_free),
        .assign_valid   (assign_valid),
        .assign_buffer  (assign_buffer),
        .complete_valid (complete_valid),
        .complete_buffer(complete_buffer),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data)
    );

    tag_table u_tag_table (
        .clk                 (clk),
        .rst_n               (rst_n),
        .hist_seq            (hist_seq),
        .phase_seq           (phase_seq),
        .cfg_timeout         (cfg_timeout),
        .assign_valid        (assign_valid),
        .assign_buffer       (assign_buffer),
        .assign_tag          (head_tag),
        .assign_seq          (head_seq),
        .assign_pilot        (head_pilot),
        .complete_valid      (complete_valid),
        .complete_buffer     (complete_buffer),
        .drain_start         (drain_start),
        .drain_start_buffer  (drain_start_buffer),
        .drain_done          (drain_done),
        .drain_done_buffer   (drain_done_buffer),
        .release_phase       (release_phase),
        .start_any           (start_any),
        .start_tag           (start_tag),
        .record_insert       (record_insert),
        .record_seq_in       (record_seq_in),
        .record_consume      (record_consume),
        .lookup_tag          (lookup_tag),
        .buffer_free         (buffer_free),
        .buffer_match        (buffer_match),
        .buffer_waiting      (buffer_waiting),
        .buffer_current      (buffer_current),
        .pilot_ready         (pilot_ready),
        .buffer_tag          (buffer_tag),
        .buffer_seq          (buffer_seq),
        .record_hit          (record_hit),
        .record_newer        (record_newer),
        .holds_current       (table_current),
        .timeout_release     (timeout_release)
    );

    label_input u_label_input (
        .clk         (clk),
        .rst_n       (rst_n),
        .lbl_valid   (lbl_valid),
        .lbl_ready   (lbl_ready),
        .lbl_data    (lbl_data),
        .lbl_tag     (lbl_tag),
        .links_enable(links_enable),
        .head_valid  (label_valid),
        .head_tag    (label_tag),
        .head_data   (label_data),
        .head_take   (label_take)
    );

    drain_sequencer #(
        .ENGINES(ENGINES)
    ) u_drain (
        .clk                 (clk),
        .rst_n               (rst_n),
        .head_valid          (label_valid),
        .head_tag            (label_tag),
        .head_data           (label_data),
        .head_take           (label_take),
        .lookup_tag          (lookup_tag),
        .buffer_match        (buffer_match),
        .buffer_waiting      (buffer_waiting),
        .buffer_current      (buffer_current),
        .pilot_ready         (pilot_ready),
        .buffer_tag          (buffer_tag),
        .buffer_seq          (buffer_seq),
        .record_hit          (record_hit),
        .record_newer        (record_newer),
        .drain_start         (drain_start),
        .drain_start_buffer  (drain_start_buffer),
        .drain_done          (drain_done),
        .drain_done_buffer   (drain_done_buffer),
        .drain_near_done     (drain_near_done),
        .release_phase       (release_phase),
        .record_consume      (record_consume),
        .pilot_load          (pilot_load),
        .pilot_seed_tag      (pilot_seed_tag),
        .pilot_advance       (pilot_advance),
        .pilot_label         (pilot_label),
        .read_valid          (read_valid),
        .read_buffer         (read_buffer),
        .read_address        (read_address),
        .read_label          (read_label),
        .read_first          (read_first),
        .burst_histogrammed  (burst_histogrammed),
        .burst_short         (burst_short),
        .unknown_tag         (unknown_tag),
        .phase_released      (phase_released)
    );

    pilot_generator u_pilot (
        .clk     (clk),
        .rst_n   (rst_n),
        .load    (pilot_load),
        .seed_tag(pilot_seed_tag),
        .advance (pilot_advance),
        .label   (pilot_label)
    );

    // burst buffers
    burst_buffer u_buffer0 (
        .clk          (clk),
        .write_enable (write_enable[0]),
        .write_address(write_address),
        .write_data   (write_data),
        .read_enable  (read_valid && !read_buffer),
        .read_address (read_address),
        .read_data    (read_data[0])
    );

    burst_buffer u_buffer1 (
        .clk          (clk),
        .write_enable (write_enable[1]),
        .write_address(write_address),
        .write_data   (write_data),
        .read_enable  (read_valid && read_buffer),
        .read_address (read_address),
        .read_data    (read_data[1])
    );

    sample_distributor #(
        .ENGINES(ENGINES)
    ) u_distributor (
        .clk        (clk),
        .rst_n      (rst_n),
        .read_valid (read_valid),
        .read_buffer(read_buffer),
        .read_label (read_label),
        .read_first (read_first),
        .read_data0 (read_data[0]),
        .read_data1 (read_data[1]),
        .smp_valid  (smp_valid),
        .smp_first  (smp_first),
        .smp_data   (smp_data),
        .smp_label  (smp_label),
        .busy       (distributor_busy),
        .first_read_seen(first_read_seen),
        .worst_latency(worst_latency)
    );

    // Engine 0 need not take a burst's first sample at three engines, so the first-sample meter sees no write
    // there and the distributor's meter reports.
    if (ENGINES == 3) begin : g_no_first_write
        assign meter_first_write = 1'b0;
    end else begin : g_first_write
        assign meter_first_write = first_write;
    end

    latency_meter u_latency (
        .clk        (clk),
        .rst_n      (rst_n),
        .first_read_seen(first_read_seen),
        .first_write(meter_first_write),
        .latency    (first_latency)
    );

    // three engines report the worst sample, four the first of the last burst
    if (ENGINES == 3) begin : g_worst_latency
        assign latency = worst_latency;
    end else begin : g_first_latency
        assign latency = first_latency;
    end

    // status and events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_pending <= 1'b0;
            ev_accepted <= 1'b0;
            ev_histogrammed <= 1'b0;
            ev_discarded <= 1'b0;
            ev_unknown_tag <= 1'b0;
            ev_released_phase <= 1'b0;
            ev_released_timeout <= 1'b0;
            ev_short_burst <= 1'b0;
        end else begin
            current_pending <= input_current || table_current || distributor_busy;
            ev_accepted <= burst_accepted;
            ev_histogrammed <= burst_histogrammed;
            ev_discarded <= burst_discarded;
            ev_unknown_tag <= unknown_tag;
            ev_released_phase <= phase_released;
            ev_released_timeout <= timeout_release;
            ev_short_burst <= burst_short;
        end
    end

    // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // single-port buffers
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_enable[0] && read_valid && !read_buffer));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_enable[1] && read_valid && read_buffer));

endmodule
