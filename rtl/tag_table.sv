module tag_table (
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
    input  logic                         start_seen,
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

    // one entry a tag: the tag rule keeps every waiting burst's tag distinct, so no count of waiting discarded
    // bursts overflows the table
    logic [255:0]      record_valid;
    logic [1:0][255:0] newer_than_buffer;
    logic [1:0]        insert_newer;
    logic [255:0]      insert_select;
    logic [255:0]      clear_select;

    // lookup of the label head
    for (genvar b = 0; b < 2; b++) begin : g_lookup
        assign buffer_free[b] = state[b] == FREE;
        assign buffer_match[b] = ((state[b] == CAPTURING) || (state[b] == COMPLETE)) && !pilot[b] && (buffer_tag[b] == lookup_tag);
        assign buffer_waiting[b] = (state[b] == COMPLETE) && !pilot[b];
        assign current[b] = buffer_seq[b] == hist_seq;
        assign pilot_ready[b] = (state[b] == COMPLETE) && pilot[b] && buffer_current[b];
        assign expired[b] = buffer_waiting[b] && !complete_seen[b] && (timer[b] == 16'd0);
    end

    assign record_hit = record_valid[lookup_tag];
    assign record_newer = {newer_than_buffer[1][lookup_tag], newer_than_buffer[0][lookup_tag]};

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

    // records of discarded bursts, each with whether its phase is newer than that of the burst in each buffer;
    // a buffer that takes a new burst leaves every record no newer than it
    for (genvar b = 0; b < 2; b++) begin : g_insert
        logic [7:0] distance;
        assign distance = record_seq_in - ((assign_valid && (assign_buffer == b[0])) ? assign_seq : buffer_seq[b]);
        assign insert_newer[b] = (distance != 8'd0) && !distance[7];
    end

    assign insert_select = record_insert ? (256'd1 << start_tag) : 256'd0;
    assign clear_select = (record_consume ? (256'd1 << lookup_tag) : 256'd0) | (start_seen ? (256'd1 << start_tag) : 256'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_valid <= '0;
        end else begin
            record_valid <= (record_valid & ~clear_select) | insert_select;
        end
    end

    // read only while the record is valid, so these bits need no reset
    for (genvar b = 0; b < 2; b++) begin : g_buffer_order
        logic [255:0] kept;
        assign kept = (assign_valid && (assign_buffer == b[0])) ? 256'd0 : newer_than_buffer[b];

        always_ff @(posedge clk) begin
            newer_than_buffer[b] <= (kept & ~insert_select) | (insert_newer[b] ? insert_select : 256'd0);
        end
    end

endmodule
