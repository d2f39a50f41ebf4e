module drain_sequencer #(
    parameter int ENGINES = 4
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         head_valid,
    input  logic [7:0]                   head_tag,
    input  logic [15:0]                  head_data,
    output logic                         head_take,
    output logic [7:0]                   lookup_tag,
    input  logic [1:0]                   buffer_match,
    input  logic [1:0]                   buffer_waiting,
    input  logic [1:0]                   buffer_current,
    input  logic [1:0]                   pilot_ready,
    input  logic [1:0][7:0]              buffer_tag,
    input  logic [1:0][7:0]              buffer_seq,
    input  logic                         record_hit,
    input  logic [1:0]                   record_newer,
    output logic                         drain_start,
    output logic                         drain_start_buffer,
    output logic                         drain_done,
    output logic                         drain_done_buffer,
    output logic                         drain_near_done,
    output logic [1:0]                   release_phase,
    output logic                         record_consume,
    output logic                         pilot_load,
    output logic [7:0]                   pilot_seed_tag,
    output logic                         pilot_advance,
    input  logic [15:0]                  pilot_label,
    output logic                         read_valid,
    output logic                         read_buffer,
    output logic [7:0]                   read_address,
    output logic [15:0]                  read_label,
    output logic                         read_first,
    output logic                         burst_histogrammed,
    output logic                         burst_short,
    output logic                         unknown_tag,
    output logic                         phase_released
);

    localparam int WORD_CYCLES = (4 + ENGINES - 1) / ENGINES;

    // the next burst may start two reads ahead of the last, since its first beat
    // waits in the symbol skid until the buffer is free
    localparam logic [7:0] NEAR_DONE = (WORD_CYCLES == 1) ? 8'd253 : 8'd255;

    localparam logic [1:0] LINK_IDLE = 2'd0;
    localparam logic [1:0] LINK_SKIP = 2'd1;
    localparam logic [1:0] LINK_DRAIN = 2'd2;

    logic [1:0] link_state;
    logic [7:0] link_tag;
    logic [7:0] skip_count;
    logic       pilot_active;
    logic       drain_busy;
    logic       drain_buffer;
    logic [7:0] read_index;
    logic       slot_free;
    logic [1:0] release_owed;

    logic       classify;
    logic [1:0] rule_drain;
    logic       any_match;
    logic       want_skip;
    logic       discarded_wait;
    logic       link_start;
    logic       skip_start;
    logic       same_tag;
    logic       skip_take;
    logic       skip_end;
    logic       drain_full;
    logic       drain_short;
    logic       pilot_start;
    logic       link_read;
    logic       pilot_read;
    logic       drain_read;
    logic [1:0] release_count;
    logic [1:0] release_found;
    logic [1:0] release_request;
    logic [1:0] record_found;
    logic [1:0] record_candidate;

    assign lookup_tag = head_tag;

    // label head against the table
    assign classify = head_valid && (link_state == LINK_IDLE);
    assign rule_drain = buffer_match & buffer_waiting & buffer_current;
    assign any_match = |buffer_match;
    assign want_skip = (rule_drain == 2'b00) && (!any_match || discarded_wait);

    assign drain_busy = (link_state == LINK_DRAIN) || pilot_active;
    assign pilot_start = !drain_busy && (pilot_ready != 2'b00) && slot_free;
    assign link_start = classify && (rule_drain != 2'b00) && !drain_busy && slot_free && !pilot_start;
    assign skip_start = classify && want_skip;

    assign record_consume = skip_start && record_hit;

    // A head whose tag is both held in a buffer and recorded as discarded, which only a burst against the tag rule
    // gives, is skipped one cycle after it is seen, so that the 256-tag lookup stays out of the head's take path.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            discarded_wait <= 1'b0;
        end else begin
            discarded_wait <= classify && (rule_drain == 2'b00) && any_match && record_hit && !skip_start;
        end
    end
    assign unknown_tag = skip_start && !record_hit;

    // a newer-phase head releases older bursts that still wait for labels
    for (genvar y = 0; y < 2; y++) begin : g_release
        logic [1:0] older_buffer;
        for (genvar x = 0; x < 2; x++) begin : g_buffer
            logic [7:0] distance;
            assign distance = buffer_seq[x] - buffer_seq[y];
            assign older_buffer[x] = (x != y) && buffer_match[x] && (distance != 8'd0) && !distance[7];
        end
        assign release_found[y] = classify && buffer_waiting[y] && !buffer_match[y] && (older_buffer != 2'b00);
        assign record_found[y] = record_candidate[y] && record_newer[y];
    end

    // Releases by a held burst's labels take effect one cycle after the head is seen, and those by a discarded
    // burst's labels two, since the table answers a cycle late.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_request <= 2'b00;
            record_candidate <= 2'b00;
        end else begin
            release_request <= release_found | record_found;
            record_candidate <= {classify && buffer_waiting[1] && !buffer_match[1], classify && buffer_waiting[0] && !buffer_match[0]};
        end
    end

    assign release_phase = release_request & buffer_waiting;

    // two releases in one cycle give two event pulses
    assign release_count = {1'b0, release_phase[0]} + {1'b0, release_phase[1]};
    assign phase_released = (release_owed != 2'd0) || (release_count != 2'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_owed <= 2'd0;
        end else begin
            release_owed <= release_owed + release_count - {1'b0, phase_released};
        end
    end

    // a label burst is the run of beats with the tag of its first beat
    assign same_tag = head_tag == link_tag;

    // reads
    assign link_read = (link_state == LINK_DRAIN) && head_valid && same_tag && slot_free;
    assign pilot_read = pilot_start || (pilot_active && slot_free);
    assign drain_read = link_start || link_read || pilot_read;

    assign read_valid = drain_read;
    assign read_first = link_start || pilot_start;
    assign read_address = read_index;
    assign read_label = pilot_read ? pilot_label : head_data;

    always_comb begin
        if (link_start) begin
            read_buffer = !rule_drain[0];
        end else if (pilot_start) begin
            read_buffer = !pilot_ready[0];
        end else begin
            read_buffer = drain_buffer;
        end
    end

    assign pilot_load = pilot_start;
    assign pilot_seed_tag = pilot_ready[0] ? buffer_tag[0] : buffer_tag[1];
    assign pilot_advance = pilot_read;

    // a link drain stops without taking a beat of another tag, and its buffer is freed
    assign drain_full = drain_read && (read_index == 8'd255);
    assign drain_short = (link_state == LINK_DRAIN) && head_valid && !same_tag;

    assign drain_start = link_start || pilot_start;
    assign drain_start_buffer = read_buffer;
    assign drain_done = drain_full || drain_short;
    assign drain_done_buffer = drain_buffer;
    assign drain_near_done = drain_busy && (read_index >= NEAR_DONE);
    assign burst_histogrammed = drain_full;
    assign burst_short = drain_short;

    // a skip ends after 256 beats or before a beat of another tag
    assign skip_take = (link_state == LINK_SKIP) && head_valid && same_tag;
    assign skip_end = (link_state == LINK_SKIP) && head_valid && !same_tag;

    assign head_take = link_start || skip_start || link_read || skip_take;

    // word cadence for fewer engines
    if (WORD_CYCLES == 1) begin : g_every_cycle
        assign slot_free = 1'b1;
    end else if (ENGINES == 3) begin : g_three_of_four
        // each read leaves one more sample held than it found, and the engines take at most three held ones, so a
        // fourth read in a row must wait; reads run on across a burst boundary
        logic [1:0] run;
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                run <= 2'd0;
            end else if (!drain_read) begin
                run <= 2'd0;
            end else if (run != 2'd3) begin
                run <= run + 2'd1;
            end
        end
        assign slot_free = run != 2'd3;
    end else begin : g_every_other
        logic read_last;
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_last <= 1'b0;
            end else begin
                read_last <= drain_read;
            end
        end
        assign slot_free = !read_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_index <= 8'd0;
            drain_buffer <= 1'b0;
            pilot_active <= 1'b0;
        end else begin
            if (drain_short) begin
                read_index <= 8'd0;
            end else if (drain_read) begin
                read_index <= read_index + 8'd1;
            end
            if (drain_start) begin
                drain_buffer <= read_buffer;
            end
            if (pilot_start) begin
                pilot_active <= 1'b1;
            end else if (drain_done) begin
                pilot_active <= 1'b0;
            end
        end
    end

    // label link
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_state <= LINK_IDLE;
            link_tag <= 8'd0;
            skip_count <= 8'd0;
        end else begin
            case (link_state)
                LINK_IDLE: begin
                    if (link_start) begin
                        link_state <= LINK_DRAIN;
                        link_tag <= head_tag;
                    end else if (skip_start) begin
                        link_state <= LINK_SKIP;
                        link_tag <= head_tag;
                        skip_count <= 8'd1;
                    end
                end
                LINK_SKIP: begin
                    if (skip_end) begin
                        link_state <= LINK_IDLE;
                    end else if (skip_take) begin
                        skip_count <= skip_count + 8'd1;
                        if (skip_count == 8'd255) begin
                            link_state <= LINK_IDLE;
                        end
                    end
                end
                LINK_DRAIN: begin
                    if (drain_done) begin
                        link_state <= LINK_IDLE;
                    end
                end
                default: begin
                    link_state <= LINK_IDLE;
                end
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

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(link_start && pilot_start));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !drain_start || (read_index == 8'd0));

    // every drain ends with read_index back at 0, and a short one after at least its first word
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) drain_busy || (read_index == 8'd0));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (link_state != LINK_DRAIN) || (read_index != 8'd0));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(drain_short && (head_take || drain_read || drain_full)));

    // beats inside a label burst carry its tag
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !head_take || (link_state == LINK_IDLE) || same_tag);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (link_state != LINK_SKIP) || (skip_count != 8'd0));

endmodule
