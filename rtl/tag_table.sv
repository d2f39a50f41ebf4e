module tag_table #(
    parameter int RECORDS = 4
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic [7:0]                   hist_seq,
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
    output logic [RECORDS-1:0]           record_match,
    output logic [RECORDS-1:0][7:0]      record_seq,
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

    // every discarded burst that waits for its labels, one bit a tag: the tag rule keeps the tags of waiting bursts
    // distinct, so no number of them overflows the table
    logic [255:0] discarded;
    logic [255:0] insert_select;
    logic [255:0] clear_select;

    // the phases of the oldest discarded bursts that are newer than a held burst, for the release rule
    logic [RECORDS-1:0]      record_valid;
    logic [RECORDS-1:0][7:0] record_tag;
    logic [RECORDS-1:0]      record_relevant;
    logic [RECORDS-1:0]      record_free;
    logic [RECORDS-1:0]      record_slot;
    logic [1:0]              insert_newer;
    logic                    insert_phase;

    // lookup of the label head
    for (genvar b = 0; b < 2; b++) begin : g_lookup
        assign buffer_free[b] = state[b] == FREE;
        assign buffer_match[b] = ((state[b] == CAPTURING) || (state[b] == COMPLETE)) && !pilot[b] && (buffer_tag[b] == lookup_tag);
        assign buffer_waiting[b] = (state[b] == COMPLETE) && !pilot[b];
        assign current[b] = buffer_seq[b] == hist_seq;
        assign pilot_ready[b] = (state[b] == COMPLETE) && pilot[b] && buffer_current[b];
        assign expired[b] = buffer_waiting[b] && !complete_seen[b] && (timer[b] == 16'd0);
    end

    assign record_hit = discarded[lookup_tag];

    for (genvar i = 0; i < RECORDS; i++) begin : g_record_lookup
        assign record_match[i] = record_valid[i] && (record_tag[i] == lookup_tag);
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
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                state[b] <= FREE;
                pilot[b] <= 1'b0;
                buffer_tag[b] <= 8'd0;
                buffer_seq[b] <= 8'd0;
            end else if (assign_valid && (assign_buffer == b[0])) begin
                state[b] <= CAPTURING;
                pilot[b] <= assign_pilot;
                buffer_tag[b] <= assign_tag;
                buffer_seq[b] <= assign_seq;
            end else if (complete_valid && (complete_buffer == b[0])) begin
                state[b] <= COMPLETE;
            end else if (drain_start && (drain_start_buffer == b[0])) begin
                state[b] <= DRAINING;
            end else if (drain_done && (drain_done_buffer == b[0])) begin
                state[b] <= FREE;
            end else if (release_phase[b] || timeout_hit[b]) begin
                state[b] <= FREE;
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
    assign insert_select = record_insert ? (256'd1 << start_tag) : 256'd0;
    assign clear_select = (record_consume ? (256'd1 << lookup_tag) : 256'd0) | (start_any ? (256'd1 << start_tag) : 256'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            discarded <= '0;
        end else begin
            discarded <= (discarded & ~clear_select) | insert_select;
        end
    end

    // A discarded burst whose phase is no newer than every held burst can release none of them, nor any burst
    // captured after it, so only the others take a record. A record is dropped once no held burst is older.
    for (genvar b = 0; b < 2; b++) begin : g_insert_order
        logic       assigned;
        logic [7:0] distance;
        assign assigned = assign_valid && (assign_buffer == b[0]);
        assign distance = record_seq_in - (assigned ? assign_seq : buffer_seq[b]);
        assign insert_newer[b] = (assigned || (state[b] != FREE)) && (distance != 8'd0) && !distance[7];
    end

    assign insert_phase = record_insert && (insert_newer != 2'b00);

    for (genvar i = 0; i < RECORDS; i++) begin : g_record_order
        logic [1:0] newer;
        for (genvar b = 0; b < 2; b++) begin : g_buffer
            logic [7:0] distance;
            assign distance = record_seq[i] - buffer_seq[b];
            assign newer[b] = (state[b] != FREE) && (distance != 8'd0) && !distance[7];
        end
        assign record_relevant[i] = newer != 2'b00;
        assign record_free[i] = !record_valid[i];
    end

    // the lowest free slot; a burst that finds none keeps no record
    assign record_slot = record_free & ~(record_free - 1'b1);

    for (genvar i = 0; i < RECORDS; i++) begin : g_record
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                record_valid[i] <= 1'b0;
                record_tag[i] <= 8'd0;
                record_seq[i] <= 8'd0;
            end else if (insert_phase && record_slot[i]) begin
                record_valid[i] <= 1'b1;
                record_tag[i] <= start_tag;
                record_seq[i] <= record_seq_in;
            end else if (record_consume && record_match[i]) begin
                record_valid[i] <= 1'b0;
            end else if (start_any && (record_tag[i] == start_tag)) begin
                record_valid[i] <= 1'b0;
            end else if (!record_relevant[i]) begin
                record_valid[i] <= 1'b0;
            end
        end
    end

    // a record stands for a discarded burst that still waits
    for (genvar i = 0; i < RECORDS; i++) begin : g_record_check
        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !record_valid[i] || discarded[record_tag[i]]);
    end

endmodule
