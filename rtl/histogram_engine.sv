module histogram_engine #(
    parameter int INDEX = 0,
    parameter bit SWEEP_PREFIX_ADD = 1'b0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              smp_valid,
    input  logic              smp_first,
    input  logic [15:0]       smp_data,
    input  logic [3:0]        smp_label,
    input  logic [2:0]        cfg_shift,
    input  logic [6:0]        cfg_level,
    input  logic [7:0]        cfg_llr_scale,
    input  logic              cfg_apply,
    input  logic              cmd_in_valid,
    input  logic              cmd_in_read,
    input  logic [5:0]        cmd_in_addr,
    output logic              cmd_out_valid,
    output logic              cmd_out_read,
    output logic [5:0]        cmd_out_addr,
    input  logic              sum_in_valid,
    input  logic [5:0]        sum_in_addr,
    input  logic [15:0][17:0] sum_in_count,
    input  logic [47:0]       sum_in_samples,
    input  logic [47:0]       sum_in_penalty,
    input  logic              sum_in_saturated,
    output logic              sum_out_valid,
    output logic [5:0]        sum_out_addr,
    output logic [15:0][17:0] sum_out_count,
    output logic [47:0]       sum_out_samples,
    output logic [47:0]       sum_out_penalty,
    output logic              sum_out_saturated,
    output logic              busy,
    output logic              first_write
);

    logic             engine_clk;
    logic             clock_enable;
    logic [2:0]       shift;
    logic [6:0]       level;
    logic [8:0]       level3;
    logic [7:0]       scale;
    logic             sample_valid;
    logic             sample_first;
    logic [15:0]      sample_data;
    logic [3:0]       sample_label;
    logic             bin_read_valid;
    logic [5:0]       bin_read_addr;
    logic             bin_valid;
    logic             bin_first;
    logic [5:0]       bin_addr;
    logic [1:0]       bin_bank;
    logic [1:0]       bin_lane;
    logic             read_enable;
    logic [5:0]       read_addr;
    logic [3:0][63:0] read_data;
    logic [3:0]       write_enable;
    logic [5:0]       write_addr;
    logic [63:0]      write_data;
    logic             update_pending;
    logic             penalty_pending;
    logic             saturated;
    logic [47:0]      samples;
    logic [47:0]      penalty;
    logic             accumulator_clear;

    // clock gate, open for any work, in reset and in test mode
    assign clock_enable = !rst_n || smp_valid || busy || cmd_in_valid || cmd_out_valid || sum_out_valid || cfg_apply;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (clock_enable),
        .test_enable(test_mode),
        .gated_clk  (engine_clk)
    );

    // settings of the half-period
    always_ff @(posedge engine_clk) begin
        if (!rst_n) begin
            shift <= 3'd2;
            level <= 7'd16;
            level3 <= 9'd48;
            scale <= 8'd32;
        end else if (cfg_apply) begin
            shift <= cfg_shift;
            level <= cfg_level;
            level3 <= 9'(cfg_level) * 9'd3;
            scale <= cfg_llr_scale;
        end
    end

    // edge 2: transport
    always_ff @(posedge engine_clk) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_first <= 1'b0;
        end else begin
            sample_valid <= smp_valid;
            sample_first <= smp_valid && smp_first;
        end
    end

    always_ff @(posedge engine_clk) begin
        if (smp_valid) begin
            sample_data <= smp_data;
            sample_label <= smp_label;
        end
    end

    // edges 3 and 4: offset, bin and counter address
    histogram_bin u_bin (
        .clk         (engine_clk),
        .rst_n       (rst_n),
        .shift       (shift),
        .level       (level),
        .level3      (level3),
        .sample_valid(sample_valid),
        .sample_first(sample_first),
        .sample_data (sample_data),
        .sample_label(sample_label),
        .read_valid  (bin_read_valid),
        .read_addr   (bin_read_addr),
        .bin_valid   (bin_valid),
        .bin_first   (bin_first),
        .bin_addr    (bin_addr),
        .bin_bank    (bin_bank),
        .bin_lane    (bin_lane)
    );

    // llrs, penalty and sample count
    histogram_penalty u_penalty (
        .clk         (engine_clk),
        .rst_n       (rst_n),
        .level       (level),
        .scale       (scale),
        .sample_valid(sample_valid),
        .sample_data (sample_data),
        .sample_label(sample_label),
        .clear       (accumulator_clear),
        .penalty     (penalty),
        .samples     (samples),
        .pending     (penalty_pending)
    );

    // read port, shared by samples and the sweep
    assign read_enable = bin_read_valid || (cmd_in_valid && cmd_in_read);
    assign read_addr = cmd_in_valid ? cmd_in_addr : bin_read_addr;

    histogram_store u_store (
        .clk         (engine_clk),
        .read_enable (read_enable),
        .read_addr   (read_addr),
        .read_data   (read_data),
        .write_enable(write_enable),
        .write_addr  (write_addr),
        .write_data  (write_data)
    );

    // edges 5 to 7: read, forward, increment and write
    histogram_update u_update (
        .clk            (engine_clk),
        .rst_n          (rst_n),
        .bin_valid      (bin_valid),
        .bin_first      (bin_first),
        .bin_addr       (bin_addr),
        .bin_bank       (bin_bank),
        .bin_lane       (bin_lane),
        .read_data      (read_data),
        .clear_valid    (cmd_in_valid),
        .clear_addr     (cmd_in_addr),
        .saturated_clear(accumulator_clear),
        .write_enable   (write_enable),
        .write_addr     (write_addr),
        .write_data     (write_data),
        .first_write    (first_write),
        .saturated      (saturated),
        .pending        (update_pending)
    );

    // sweep: command chain, sums and clear
    histogram_sweep #(
        .INDEX(INDEX),
        .PREFIX_ADD(SWEEP_PREFIX_ADD)
    ) u_sweep (
        .clk              (engine_clk),
        .rst_n            (rst_n),
        .cmd_in_valid     (cmd_in_valid),
        .cmd_in_read      (cmd_in_read),
        .cmd_in_addr      (cmd_in_addr),
        .cmd_out_valid    (cmd_out_valid),
        .cmd_out_read     (cmd_out_read),
        .cmd_out_addr     (cmd_out_addr),
        .read_data        (read_data),
        .samples          (samples),
        .penalty          (penalty),
        .saturated        (saturated),
        .accumulator_clear(accumulator_clear),
        .sum_in_count     (sum_in_count),
        .sum_in_samples   (sum_in_samples),
        .sum_in_penalty   (sum_in_penalty),
        .sum_in_saturated (sum_in_saturated),
        .sum_out_valid    (sum_out_valid),
        .sum_out_addr     (sum_out_addr),
        .sum_out_count    (sum_out_count),
        .sum_out_samples  (sum_out_samples),
        .sum_out_penalty  (sum_out_penalty),
        .sum_out_saturated(sum_out_saturated)
    );

    // busy from a flop: any sample in flight after this edge
    always_ff @(posedge engine_clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= smp_valid || sample_valid || bin_read_valid || bin_valid || update_pending || penalty_pending;
        end
    end

    // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // the sweep runs only on an empty pipeline
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) cmd_in_valid |-> !busy);

    // first counter write of a burst on edge 7
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) first_write == $past(smp_valid && smp_first, 5));

    // the sum chain arrives in step with this engine's read data
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) sum_in_valid |-> cmd_out_valid && cmd_out_read && sum_in_addr == cmd_out_addr);

    if (INDEX > 0) begin : g_chain_check
        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) cmd_out_valid && cmd_out_read |-> sum_in_valid);
    end

endmodule
