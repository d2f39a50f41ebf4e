module tag_table (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic [7:0]                   hist_seq,
    input  logic [7:0]                   phase_seq,
    input  logic [15:0]                  cfg_timeout,
    input  logic                         assign_valid,
    input  logic                         assign_buffer,
    input  logic [7:0]                   assign_tag,
    input  logic [7:0]                   assign_seq,
    input  logic                         assign_pilot,
    input  logic                         complete_valid,
    input  logic                         complete_buffer,
    input  logic                         drain_start,
    input  logic                         drain_start_buffer,
    input  logic                         drain_done,
    input  logic                         drain_done_buffer,
    input  logic [1:0]                   release_phase,
    input  logic                         start_any,
    input  logic [7:0]                   start_tag,
    input  logic                         record_insert,
    input  logic [7:0]                   record_seq_in,
    input  logic                         record_consume,
    input  logic [7:0]                   lookup_tag,
    output logic [1:0]                   buffer_free,
    output logic [1:0]                   buffer_match,
    output logic [1:0]                   buffer_waiting,
    output logic [1:0]                   buffer_current,
    output logic [1:0]                   pilot_ready,
    output logic [1:0][7:0]              buffer_tag,
    output logic [1:0][7:0]              buffer_seq,
    output logic                         record_hit,
    output logic [1:0]                   record_newer,
    output logic                         holds_current,
    output logic                         timeout_release
);


    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] CAPTURING = 2'd1;
    localparam logic [1:0] COMPLETE = 2'd2;
    localparam logic [1:0] DRAINING = 2'd3;

    logic [1:0][1:0]  state;
    logic [1:0]       pilot;
    logic [1:0][15:0] timer;
    logic [1:0]       expired;
    logic [1:0]       timeout_hit;
    logic [1:0]       current;
    logic [1:0]       complete_seen;

    logic [1:0][1:0]  state_next;
    logic [1:0]       leaving;
    logic [1:0]       older_other;

    // Every discarded burst that waits for its labels, by tag, with the number of held buffers whose burst is of an
    // older phase: C0, C1 or C2, and NONE for a tag that no discarded burst holds. The tag rule keeps the tags of
    // waiting bursts distinct, so no number of them overflows the table. A burst that takes a buffer later is never
    // older than a waiting discarded burst, so a count only falls, as those buffers are freed.
    localparam logic [1:0] NONE = 2'b00;
    localparam logic [1:0] C0 = 2'b01;
    localparam logic [1:0] C1 = 2'b11;
    localparam logic [1:0] C2 = 2'b10;

    logic [255:0][1:0] level;
    logic [255:0]      start_select;
    logic [255:0]      clear_select;
    logic [1:0]        start_level;
    logic [1:0]        insert_level;
    logic [1:0]        insert_newer;
    logic [1:0]        stored_level;
    logic              consume_pending;
    logic [7:0]        consume_tag;
    logic              lookup_cleared;
    logic              drop_older;
    logic              drop_younger;
    logic              drop_both;
    logic              keep_high;
    logic              low_from_high;
    logic              low_kept;

    // lookup of the label head
    for (genvar b = 0; b < 2; b++) begin : g_lookup
        assign buffer_free[b] = state[b] == FREE;
        assign buffer_match[b] = ((state[b] == CAPTURING) || (state[b] == COMPLETE)) && !pilot[b] && (buffer_tag[b] == lookup_tag);
        assign buffer_waiting[b] = (state[b] == COMPLETE) && !pilot[b];
        assign current[b] = buffer_seq[b] == hist_seq;
        assign pilot_ready[b] = (state[b] == COMPLETE) && pilot[b] && buffer_current[b];
        assign expired[b] = buffer_waiting[b] && !complete_seen[b] && (timer[b] == 16'd0);
    end

    // A label burst's claim on a discarded tag clears the tag a cycle later, off the lookup's path, so a lookup in
    // that cycle sees the tag as cleared.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            consume_pending <= 1'b0;
            consume_tag <= 8'd0;
        end else begin
            consume_pending <= record_consume;
            consume_tag <= lookup_tag;
        end
    end

    assign stored_level = level[lookup_tag];
    assign lookup_cleared = consume_pending && (consume_tag == lookup_tag);
    assign record_hit = (stored_level != NONE) && !lookup_cleared;

    // the other buffer holds a burst of a strictly older phase
    for (genvar b = 0; b < 2; b++) begin : g_older
        logic [7:0] distance;
        assign distance = buffer_seq[b] - buffer_seq[1 - b];
        assign older_other[b] = (state[1 - b] != FREE) && (distance != 8'd0) && !distance[7];
    end

    // A discarded burst of a newer phase than a buffer's is counted past the buffers older than that one. While the
    // drop of a freed older buffer is on its way, C1 already stands for C0. The answer is registered, so a release by
    // a discarded burst's labels takes effect a cycle after one by a held burst's.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_newer <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                record_newer[b] <= !lookup_cleared
                    && ((stored_level == C2) || ((stored_level == C1) && !older_other[b] && !drop_older));
            end
        end
    end

    assign holds_current = ((state[0] != FREE) && current[0]) || ((state[1] != FREE) && current[1]);

    // the drain sees the sequence match one cycle late, which only delays a drain start,
    // because hist_seq never moves past a burst that is held
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_current <= 2'b00;
        end else begin
            buffer_current <= current;
        end
    end

    // timeouts count down from the last write, one release a cycle, and a starting drain wins
    assign timeout_hit[0] = expired[0] && !release_phase[0] && !(drain_start && !drain_start_buffer);
    assign timeout_hit[1] = expired[1] && !release_phase[1] && !(drain_start && drain_start_buffer) && !timeout_hit[0];
    assign timeout_release = timeout_hit[0] || timeout_hit[1];

    // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // buffer states
    for (genvar b = 0; b < 2; b++) begin : g_buffer
        always_comb begin
            state_next[b] = state[b];
            if (assign_valid && (assign_buffer == b[0])) begin
                state_next[b] = CAPTURING;
            end else if (complete_valid && (complete_buffer == b[0])) begin
                state_next[b] = COMPLETE;
            end else if (drain_start && (drain_start_buffer == b[0])) begin
                state_next[b] = DRAINING;
            end else if (drain_done && (drain_done_buffer == b[0])) begin
                state_next[b] = FREE;
            end else if (release_phase[b] || timeout_hit[b]) begin
                state_next[b] = FREE;
            end
        end

        assign leaving[b] = (state[b] != FREE) && (state_next[b] == FREE);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                state[b] <= FREE;
                pilot[b] <= 1'b0;
                buffer_tag[b] <= 8'd0;
                buffer_seq[b] <= 8'd0;
            end else begin
                state[b] <= state_next[b];
                if (assign_valid && (assign_buffer == b[0])) begin
                    pilot[b] <= assign_pilot;
                    buffer_tag[b] <= assign_tag;
                    buffer_seq[b] <= assign_seq;
                end
            end
        end

        // the timer loads a cycle after the last write, off the write path
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                complete_seen[b] <= 1'b0;
            end else begin
                complete_seen[b] <= complete_valid && (complete_buffer == b[0]);
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                timer[b] <= 16'd0;
            end else if (complete_seen[b]) begin
                timer[b] <= cfg_timeout;
            end else if ((state[b] == COMPLETE) && (timer[b] != 16'd0)) begin
                timer[b] <= timer[b] - 16'd1;
            end
        end

        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(assign_valid && (assign_buffer == b[0])) || (state[b] == FREE));
        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(complete_valid && (complete_buffer == b[0])) || (state[b] == CAPTURING));
        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(drain_start && (drain_start_buffer == b[0])) || (state[b] == COMPLETE));
        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(drain_done && (drain_done_buffer == b[0])) || (state[b] == DRAINING));
        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !release_phase[b] || buffer_waiting[b]);
    end

    // discarded bursts by tag
    // a burst start writes its tag, marked if the burst is discarded and cleared otherwise
    assign start_select = start_any ? (256'd1 << start_tag) : 256'd0;
    assign clear_select = consume_pending ? (256'd1 << consume_tag) : 256'd0;

    // Buffers that hold a burst of an older phase than the new discarded one. A buffer freed in this cycle still
    // counts, because its drop reaches the table a cycle later. The new burst's phase is phase_seq or, in the cycle
    // of an edge, one more, so both distances come from registers and the edge only selects between them.
    logic phase_step;
    assign phase_step = record_seq_in[0] ^ phase_seq[0];

    for (genvar b = 0; b < 2; b++) begin : g_insert_order
        logic [7:0] distance;
        assign distance = phase_seq - buffer_seq[b];
        assign insert_newer[b] = (state[b] != FREE) && !distance[7] && (phase_step ? (distance != 8'd127) : (distance != 8'd0));
    end

    // a kept burst takes its buffer while its first beats pass the skid, long before the next burst can start
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(record_insert && assign_valid));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !record_insert || start_any);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !record_insert || (record_seq_in == phase_seq + {7'd0, phase_step}));

    assign insert_level = (insert_newer == 2'b11) ? C2 : (insert_newer != 2'b00) ? C1 : C0;
    assign start_level = record_insert ? insert_level : NONE;

    // A freed buffer lowers the count of every discarded burst newer than it, which are those counted past the
    // buffers older still. The drop is registered, off the paths into the table.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_both <= 1'b0;
            drop_older <= 1'b0;
            drop_younger <= 1'b0;
        end else begin
            drop_both <= leaving == 2'b11;
            drop_older <= (leaving == 2'b01) ? !older_other[0] : (leaving == 2'b10) ? !older_other[1] : 1'b0;
            drop_younger <= (leaving == 2'b01) ? older_other[0] : (leaving == 2'b10) ? older_other[1] : 1'b0;
        end
    end

    // C2 falls to C1 on a drop of the older or younger, C1 to C0 on a drop of the older, and both to C0 together
    assign keep_high = !drop_both;
    assign low_from_high = drop_both || drop_older || drop_younger;
    assign low_kept = !drop_older;

    for (genvar t = 0; t < 256; t++) begin : g_level
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                level[t] <= NONE;
            end else if (start_select[t]) begin
                level[t] <= start_level;
            end else if (clear_select[t]) begin
                level[t] <= NONE;
            end else begin
                level[t][1] <= level[t][1] && keep_high && (low_kept || !level[t][0]);
                level[t][0] <= level[t][0] || (level[t][1] && low_from_high);
            end
        end
    end

    // a count never exceeds the buffers in use, but for a drop still on its way
    logic [1:0] in_use;
    assign in_use = {1'b0, state[0] != FREE} + {1'b0, state[1] != FREE};

    for (genvar t = 0; t < 256; t++) begin : g_level_check
        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
            (level[t] != C1) || (in_use != 2'd0) || drop_older || drop_both);
        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
            (level[t] != C2) || (in_use == 2'd2) || drop_older || drop_younger || drop_both);
    end

endmodule
