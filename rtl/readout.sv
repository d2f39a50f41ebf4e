module readout #(
    parameter int ENGINES = 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              phase,
    input  logic [7:0]        phase_seq,
    input  logic              dither_edge,
    input  logic              current_pending,
    input  logic              engines_busy,
    output logic [7:0]        hist_seq,
    output logic              cfg_apply,
    output logic              clear_busy,
    output logic              cmd_valid,
    output logic              cmd_read,
    output logic [5:0]        cmd_addr,
    input  logic              sum_valid,
    input  logic [5:0]        sum_addr,
    input  logic [15:0][17:0] sum_count,
    input  logic [47:0]       sum_samples,
    input  logic [47:0]       sum_penalty,
    input  logic              sum_saturated,
    input  logic [31:0]       power_latched,
    input  logic [2:0]        cfg_shift,
    input  logic [6:0]        cfg_level,
    input  logic              fit_store_busy,
    input  logic              fit_busy,
    output logic              phase_done,
    output logic [47:0]       ph_samples,
    output logic [47:0]       ph_penalty,
    output logic              ph_saturated,
    output logic              ph_overrun,
    output logic [7:0]        ph_seq,
    output logic              ph_phase,
    output logic [2:0]        ph_shift,
    output logic [6:0]        ph_level,
    output logic [31:0]       ph_power,
    input  logic [6:0]        mom_fit_addr,
    output logic [31:0]       mom_fit_data,
    input  logic [6:0]        mom_bus_addr,
    output logic [31:0]       mom_bus_data
);

    logic             gated_clk;
    logic             work;
    logic             sweeping;
    logic             discard;
    logic             last_point;
    logic             store_write;
    logic             moment_valid;
    logic [5:0]       moment_addr;
    logic [5:0][1:0][31:0] moment_part;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (work || !rst_n),
        .test_enable(test_mode),
        .gated_clk  (gated_clk)
    );

    sweep_sequencer #(
        .ENGINES(ENGINES)
    ) u_sequencer (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .phase          (phase),
        .phase_seq      (phase_seq),
        .dither_edge    (dither_edge),
        .current_pending(current_pending),
        .engines_busy   (engines_busy),
        .fit_store_busy (fit_store_busy),
        .fit_busy       (fit_busy),
        .power_latched  (power_latched),
        .cfg_shift      (cfg_shift),
        .cfg_level      (cfg_level),
        .sum_valid      (sum_valid),
        .sum_addr       (sum_addr),
        .sum_samples    (sum_samples),
        .sum_penalty    (sum_penalty),
        .sum_saturated  (sum_saturated),
        .store_last     (last_point),
        .sweeping       (sweeping),
        .discard        (discard),
        .work           (work),
        .hist_seq       (hist_seq),
        .cfg_apply      (cfg_apply),
        .clear_busy     (clear_busy),
        .cmd_valid      (cmd_valid),
        .cmd_read       (cmd_read),
        .cmd_addr       (cmd_addr),
        .phase_done     (phase_done),
        .ph_samples     (ph_samples),
        .ph_penalty     (ph_penalty),
        .ph_saturated   (ph_saturated),
        .ph_overrun     (ph_overrun),
        .ph_seq         (ph_seq),
        .ph_phase       (ph_phase),
        .ph_shift       (ph_shift),
        .ph_level       (ph_level),
        .ph_power       (ph_power)
    );

    moment_tree u_tree (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .in_valid  (sum_valid && sweeping),
        .in_addr   (sum_addr),
        .in_count  (sum_count),
        .out_valid (moment_valid),
        .out_addr  (moment_addr),
        .out_part  (moment_part)
    );

    moment_store u_store (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .beat_valid (moment_valid),
        .beat_addr  (moment_addr),
        .beat_part  (moment_part),
        .discard    (discard),
        .last_point (last_point),
        .write      (store_write),
        .fit_addr   (mom_fit_addr),
        .fit_data   (mom_fit_data),
        .bus_addr   (mom_bus_addr),
        .bus_data   (mom_bus_data)
    );

    // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // the fit owns the store while it reads it
    assert property (@(posedge gated_clk) disable iff (!rst_n || !reset_seen) store_write |-> !fit_store_busy);

endmodule
