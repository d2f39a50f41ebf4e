module symbol_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sym_valid,
    output logic        sym_ready,
    input  logic [63:0] sym_data,
    input  logic        sym_start,
    input  logic [7:0]  sym_tag,
    input  logic        links_enable,
    input  logic        cfg_pilot_mode,
    input  logic [3:0]  cfg_decim,
    input  logic        stamp_guard,
    input  logic [7:0]  stamp_seq,
    input  logic        start_allowed,
    input  logic [7:0]  hist_seq,
    output logic        head_valid,
    output logic        head_first,
    output logic        head_pilot,
    output logic [7:0]  head_index,
    output logic [7:0]  head_tag,
    output logic [7:0]  head_seq,
    output logic [63:0] head_data,
    input  logic        head_take,
    output logic        start_seen,
    output logic        start_any,
    output logic [7:0]  start_tag,
    output logic        record_insert,
    output logic [7:0]  record_seq,
    output logic        holds_current,
    output logic        burst_accepted,
    output logic        burst_discarded
);

    // skid entry: {first, pilot, index, tag, seq, data}
    localparam int ENTRY_BITS = 90;

    logic        pin_valid;
    logic        pin_start;
    logic [7:0]  pin_tag;
    logic [63:0] pin_data;
    logic        ready_seen;

    logic        burst_active;
    logic [7:0]  burst_index;
    logic        burst_keep;
    logic        burst_pilot;
    logic [14:0] decim_count;
    logic [14:0] decim_count_next;
    logic [14:0] decim_mask;
    logic        decim_hit;

    logic        beat;
    logic        first;
    logic        member;
    logic        keep_new;
    logic        keep_now;
    logic        push;
    logic [ENTRY_BITS-1:0] pin_entry;

    logic [2:0][ENTRY_BITS-1:0] entry;
    logic [1:0]  count;
    logic [1:0]  fill;
    logic [1:0]  count_next;
    logic        stored;
    logic        queue_take;
    logic [ENTRY_BITS-1:0] head_entry;

    logic        active_next;
    logic [7:0]  index_next;
    logic        inflight;
    logic        more_expected;
    logic        room;
    logic        ready_next;

    // pin registers, no logic in front
    always_ff @(posedge clk) begin
        pin_valid <= sym_valid;
        pin_start <= sym_start;
        pin_tag <= sym_tag;
        pin_data <= sym_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= sym_ready;
        end
    end

    // burst tracking at the pin registers
    assign beat = pin_valid && ready_seen;
    assign first = beat && !burst_active && pin_start;
    assign member = beat && (burst_active || pin_start);

    assign keep_new = !stamp_guard && decim_hit;
    assign keep_now = first ? keep_new : burst_keep;
    assign push = member && keep_now;

    assign pin_entry = {
        first,
        first ? cfg_pilot_mode : burst_pilot,
        first ? 8'd0 : burst_index,
        pin_tag,
        stamp_seq,
        pin_data
    };

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            burst_active <= 1'b0;
            burst_index <= 8'd0;
            burst_keep <= 1'b0;
            burst_pilot <= 1'b0;
        end else if (first) begin
            burst_active <= 1'b1;
            burst_index <= 8'd1;
            burst_keep <= keep_new;
            burst_pilot <= cfg_pilot_mode;
        end else if (beat && burst_active) begin
            burst_index <= burst_index + 8'd1;
            if (burst_index == 8'd255) begin
                burst_active <= 1'b0;
            end
        end
    end

    // decimation index among the bursts the guard let through, decided a cycle ahead
    always_comb begin
        if (stamp_guard) begin
            decim_count_next = 15'd0;
        end else if (first) begin
            decim_count_next = decim_count + 15'd1;
        end else begin
            decim_count_next = decim_count;
        end
    end

    assign decim_mask = ~(15'h7fff << cfg_decim);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decim_count <= 15'd0;
            decim_hit <= 1'b1;
        end else begin
            decim_count <= decim_count_next;
            decim_hit <= (decim_count_next & decim_mask) == 15'd0;
        end
    end

    assign start_seen = first;
    assign start_any = beat && pin_start;
    assign start_tag = pin_tag;
    assign record_insert = first && !keep_new && !cfg_pilot_mode;
    assign record_seq = stamp_seq;
    assign burst_accepted = first;
    assign burst_discarded = first && !keep_new;

    // skid with bypass
    assign head_valid = (count != 2'd0) || push;
    assign head_entry = (count != 2'd0) ? entry[0] : pin_entry;
    assign head_first = head_entry[89];
    assign head_pilot = head_entry[88];
    assign head_index = head_entry[87:80];
    assign head_tag = head_entry[79:72];
    assign head_seq = head_entry[71:64];
    assign head_data = head_entry[63:0];

    assign queue_take = head_take && (count != 2'd0);
    assign stored = push && !(head_take && (count == 2'd0));
    assign fill = count - {1'b0, queue_take};
    assign count_next = fill + {1'b0, stored};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else begin
            count <= count_next;
        end
    end

    for (genvar i = 0; i < 3; i++) begin : g_entry
        if (i < 2) begin : g_shift
            always_ff @(posedge clk) begin
                if (stored && (fill == i[1:0])) begin
                    entry[i] <= pin_entry;
                end else if (queue_take) begin
                    entry[i] <= entry[i+1];
                end
            end
        end else begin : g_last
            always_ff @(posedge clk) begin
                if (stored && (fill == i[1:0])) begin
                    entry[i] <= pin_entry;
                end
            end
        end
    end

    assign holds_current = (push && first && (stamp_seq == hist_seq))
        || ((count != 2'd0) && entry[0][89] && (entry[0][71:64] == hist_seq))
        || ((count >= 2'd2) && entry[1][89] && (entry[1][71:64] == hist_seq))
        || ((count == 2'd3) && entry[2][89] && (entry[2][71:64] == hist_seq));

    // ready for the next cycle
    assign active_next = first || (burst_active && !(beat && (burst_index == 8'd255)));
    assign index_next = first ? 8'd1 : (beat ? burst_index + 8'd1 : burst_index);
    assign inflight = sym_ready && pin_valid;
    assign more_expected = active_next && !(inflight && (index_next == 8'd255));

    // two beats can still arrive after ready falls, on top of the entry that a
    // burst start leaves held when it waited for its buffer
    assign room = (count_next <= 2'd1) || ((count_next == 2'd2) && !sym_ready);
    assign ready_next = links_enable && room && (more_expected || start_allowed);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_ready <= 1'b0;
        end else begin
            sym_ready <= ready_next;
        end
    end

    // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(stored && (fill == 2'd3)));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !head_take || head_valid);

endmodule
