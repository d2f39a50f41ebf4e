module core_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        br_req,
    input  logic        br_write,
    input  logic [11:2] br_addr,
    input  logic [31:0] br_wdata,
    output logic        br_ack,
    output logic [31:0] br_rdata,
    output logic        cfg_pilot_mode,
    output logic [15:0] cfg_guard,
    output logic [15:0] cfg_timeout,
    output logic [3:0]  cfg_decim,
    output logic [2:0]  cfg_shift,
    output logic [6:0]  cfg_level,
    output logic [7:0]  cfg_llr_scale,
    output logic [23:0] cfg_min_count,
    output logic [3:0]  cfg_avg_shift,
    output logic [31:0] cfg_forget,
    output logic [31:0] cfg_prior_a,
    output logic [31:0] cfg_prior_var_a,
    output logic [31:0] cfg_prior_var_b,
    output logic [31:0] cfg_prior_var_c,
    output logic [7:0]  cfg_level_memory,
    output logic        fit_clear,
    input  logic        dither_edge,
    output logic [31:0] power_latched,
    input  logic        phase,
    input  logic [7:0]  phase_seq,
    input  logic        clear_busy,
    input  logic        fit_busy,
    input  logic        three_level,
    input  logic        last_empty,
    input  logic        last_saturated,
    input  logic        last_overrun,
    input  logic        last_low_signal,
    input  logic [7:0]  result_seq,
    input  logic [3:0]  latency,
    input  logic [31:0] fit_updates,
    input  logic        ev_accepted,
    input  logic        ev_histogrammed,
    input  logic        ev_discarded,
    input  logic        ev_unknown_tag,
    input  logic        ev_released_phase,
    input  logic        ev_released_timeout,
    input  logic        ev_short_burst,
    input  logic        phase_done,
    input  logic        ph_overrun,
    input  logic        ev_posted,
    input  logic        ev_fit_done,
    input  logic        ev_overrun,
    input  logic        ev_saturated,
    output logic [6:0]  mom_addr,
    input  logic [31:0] mom_data,
    output logic [11:2] fit_rd_addr,
    input  logic [31:0] fit_rd_data,
    output logic [5:0]  event_toggle
);

    // bridge request
    logic req_sync;

    sync_2ff #(
        .WIDTH(1)
    ) u_req_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (br_req),
        .q    (req_sync)
    );

    typedef enum logic [1:0] {
        IDLE,
        ACCESS,
        RESPOND,
        HOLD
    } bridge_t;

    bridge_t     bridge;
    logic        access_write;
    logic [11:2] access_addr;
    logic [31:0] access_wdata;
    logic        write_strobe;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bridge <= IDLE;
            br_ack <= 1'b0;
            access_write <= 1'b0;
            access_addr <= '0;
        end else begin
            case (bridge)
                IDLE: begin
                    if (req_sync) begin
                        bridge <= ACCESS;
                        access_write <= br_write;
                        access_addr <= br_addr;
                    end
                end
                ACCESS: begin
                    bridge <= RESPOND;
                end
                RESPOND: begin
                    bridge <= HOLD;
                    br_ack <= 1'b1;
                end
                default: begin
                    if (!req_sync) begin
                        bridge <= IDLE;
                        br_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // write data is held by the hclk side while the request is high
    always_ff @(posedge clk) begin
        if ((bridge == IDLE) && req_sync) begin
            access_wdata <= br_wdata;
        end
    end

    assign write_strobe = (bridge == ACCESS) && access_write;
    assign mom_addr = access_addr[8:2];
    assign fit_rd_addr = access_addr;

    // configuration
    logic        pilot_mode;
    logic [2:0]  bin_shift;
    logic [6:0]  bin_level;
    logic [7:0]  llr_scale;
    logic [15:0] guard;
    logic [15:0] timeout;
    logic [3:0]  decim;
    logic [23:0] min_count;
    logic [3:0]  avg_shift;
    logic [31:0] power;
    logic [31:0] forget;
    logic [31:0] prior_a;
    logic [31:0] prior_var_a;
    logic [31:0] prior_var_b;
    logic [31:0] prior_var_c;
    logic [7:0]  level_memory;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pilot_mode <= 1'b0;
            fit_clear <= 1'b0;
            bin_shift <= 3'd2;
            bin_level <= 7'd16;
            llr_scale <= 8'h20;
            guard <= 16'h0400;
            timeout <= 16'h1000;
            decim <= '0;
            min_count <= 24'h000400;
            avg_shift <= 4'd3;
            power <= 32'h3F800000;
            forget <= 32'h3F7D70A4;
            prior_a <= 32'h3A83126F;
            prior_var_a <= 32'h358637BD;
            prior_var_b <= 32'h3C23D70A;
            prior_var_c <= 32'h3C23D70A;
            level_memory <= 8'h20;
        end else begin
            fit_clear <= 1'b0;
            if (write_strobe && (access_addr[11:8] == 4'h0)) begin
                case (access_addr[7:2])
                    6'h10: begin
                        pilot_mode <= access_wdata[0];
                        fit_clear <= access_wdata[1];
                    end
                    6'h11: begin
                        bin_shift <= access_wdata[2:0];
                        bin_level <= access_wdata[14:8];
                    end
                    6'h12: llr_scale <= access_wdata[7:0];
                    6'h13: guard <= access_wdata[15:0];
                    6'h14: timeout <= access_wdata[15:0];
                    6'h15: decim <= access_wdata[3:0];
                    6'h16: min_count <= access_wdata[23:0];
                    6'h17: avg_shift <= access_wdata[3:0];
                    6'h18: power <= access_wdata;
                    6'h19: forget <= access_wdata;
                    6'h1A: prior_a <= access_wdata;
                    6'h1B: prior_var_a <= access_wdata;
                    6'h1C: prior_var_b <= access_wdata;
                    6'h1D: prior_var_c <= access_wdata;
                    6'h1E: level_memory <= access_wdata[7:0];
                    default: begin
                    end
                endcase
            end
        end
    end

    assign cfg_pilot_mode = pilot_mode;
    assign cfg_shift = bin_shift;
    assign cfg_level = bin_level;
    assign cfg_llr_scale = llr_scale;
    assign cfg_guard = (guard[15:10] == 6'd0) ? 16'd1024 : guard;
    assign cfg_timeout = timeout;
    assign cfg_decim = decim;
    assign cfg_min_count = min_count;
    assign cfg_avg_shift = avg_shift;
    assign cfg_forget = forget;
    assign cfg_prior_a = prior_a;
    assign cfg_prior_var_a = prior_var_a;
    assign cfg_prior_var_b = prior_var_b;
    assign cfg_prior_var_c = prior_var_c;
    assign cfg_level_memory = level_memory;

    // power of the half-period that ended last
    logic [31:0] power_current;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            power_current <= 32'h3F800000;
            power_latched <= 32'h3F800000;
        end else if (dither_edge) begin
            power_current <= power;
            power_latched <= power_current;
        end
    end

    // event counters
    localparam int COUNTERS = 8;

    logic [COUNTERS-1:0]       count_event;
    logic [COUNTERS-1:0][31:0] counter;

    assign count_event = {ev_short_burst, phase_done && ph_overrun, ev_released_timeout, ev_released_phase,
                          ev_unknown_tag, ev_discarded, ev_histogrammed, ev_accepted};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            counter <= '0;
        end else begin
            for (int k = 0; k < COUNTERS; k++) begin
                if (count_event[k]) begin
                    counter[k] <= counter[k] + 32'd1;
                end
            end
        end
    end

    // local read mux
    logic [31:0] local_word;
    logic [31:0] status;

    assign status = {8'd0, result_seq, phase_seq, last_low_signal, last_overrun, last_saturated,
                     last_empty, clear_busy, three_level, fit_busy, phase};

    always_comb begin
        local_word = '0;
        case (access_addr[7:2])
            6'h10: local_word = {31'd0, pilot_mode};
            6'h11: local_word = {17'd0, bin_level, 5'd0, bin_shift};
            6'h12: local_word = {24'd0, llr_scale};
            6'h13: local_word = {16'd0, guard};
            6'h14: local_word = {16'd0, timeout};
            6'h15: local_word = {28'd0, decim};
            6'h16: local_word = {8'd0, min_count};
            6'h17: local_word = {28'd0, avg_shift};
            6'h18: local_word = power;
            6'h19: local_word = forget;
            6'h1A: local_word = prior_a;
            6'h1B: local_word = prior_var_a;
            6'h1C: local_word = prior_var_b;
            6'h1D: local_word = prior_var_c;
            6'h1E: local_word = {24'd0, level_memory};
            6'h20: local_word = status;
            6'h21: local_word = {28'd0, latency};
            6'h22: local_word = counter[0];
            6'h23: local_word = counter[1];
            6'h24: local_word = counter[2];
            6'h25: local_word = counter[3];
            6'h26: local_word = counter[4];
            6'h27: local_word = counter[5];
            6'h28: local_word = counter[6];
            6'h29: local_word = fit_updates;
            6'h2A: local_word = counter[7];
            default: local_word = '0;
        endcase
    end

    // read data, one register stage per source
    logic [31:0] local_rdata;
    logic [31:0] mom_rdata;
    logic [31:0] fit_rdata;
    logic        local_region;
    logic        mom_region;
    logic        fit_region;

    assign local_region = (access_addr[11:8] == 4'h0) && (access_addr[7:6] != 2'b11);
    assign mom_region = (access_addr[11:9] == 3'b001);
    assign fit_region = ((access_addr[11:8] == 4'h0) && (access_addr[7:6] == 2'b11))
                        || (access_addr[11:8] == 4'h1) || (access_addr[11:9] == 3'b010);

    always_ff @(posedge clk) begin
        if (bridge == ACCESS) begin
            local_rdata <= local_region ? local_word : 32'd0;
            mom_rdata <= mom_region ? mom_data : 32'd0;
            fit_rdata <= fit_region ? fit_rd_data : 32'd0;
        end
    end

    // held while br_ack is high, and kept through a core reset
    always_ff @(posedge clk) begin
        if (bridge == RESPOND) begin
            br_rdata <= local_rdata | mom_rdata | fit_rdata;
        end
    end

    // events to the hclk domain, paced so that each toggle is seen
    logic       clear_busy_delayed;
    logic [5:0] event_pulse;
    logic [5:0] event_pending;
    logic [3:0] holdoff;

    assign event_pulse = {clear_busy_delayed && !clear_busy,
                          ev_unknown_tag || ev_released_phase || ev_released_timeout || ev_short_burst,
                          ev_saturated, ev_overrun, ev_fit_done, ev_posted};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_busy_delayed <= 1'b1;
            event_pending <= '0;
            event_toggle <= '0;
            holdoff <= '0;
        end else begin
            clear_busy_delayed <= clear_busy;
            if (holdoff != 4'd0) begin
                holdoff <= holdoff - 4'd1;
                event_pending <= event_pending | event_pulse;
            end else if (event_pending != 6'd0) begin
                event_toggle <= event_toggle ^ event_pending;
                event_pending <= event_pulse;
                holdoff <= 4'd15;
            end else begin
                event_pending <= event_pulse;
            end
        end
    end

    // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) br_ack |-> (bridge == HOLD));

endmodule
