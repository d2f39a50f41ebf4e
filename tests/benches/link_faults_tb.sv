module link_faults_tb
    import bench_pkg::*;
#(
    parameter int ENGINES = 4
);

    logic        core_clk;
    logic        core_rst_n;
    logic        hclk;
    logic        hresetn;
    logic        sym_valid;
    logic        sym_ready;
    logic [63:0] sym_data;
    logic        sym_start;
    logic [7:0]  sym_tag;
    logic        lbl_valid;
    logic        lbl_ready;
    logic [15:0] lbl_data;
    logic [7:0]  lbl_tag;
    logic        dither_phase;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [2:0]  hburst;
    logic [3:0]  hprot;
    logic [31:0] hwdata;
    logic        hready;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;
    logic        irq;
    logic        test_mode;
    logic        scan_en;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    line_monitor #(
        .ENGINES(ENGINES)
    ) dut (.*);

    assign hready = hreadyout;

    localparam int MAX_BURSTS = 400;
    localparam int MAX_LABEL_BURSTS = 410;
    localparam int LEVEL = 16;
    localparam int SHIFT = 2;
    localparam int GUARD_MIN = 1024;

    // run state
    real    core_period = 0.714;
    real    hclk_period = 2.5;
    longint core_cycle;
    int     checks;
    int     failures;
    int     seed = 1;
    string  test_name;
    bit     verbose;

    // checks, one line each
    task automatic expect_equal(string what, longint seen, longint expected);
        checks++;
        if (seen == expected) begin
            $display("pass %s: %0d", what, seen);
        end else begin
            failures++;
            $display("FAIL %s: read %0d, expected %0d", what, seen, expected);
        end
    endtask

    task automatic expect_word(string what, logic [31:0] seen, logic [31:0] expected);
        checks++;
        if (seen === expected) begin
            $display("pass %s: 0x%08h", what, seen);
        end else begin
            failures++;
            $display("FAIL %s: read 0x%08h, expected 0x%08h", what, seen, expected);
        end
    endtask

    task automatic expect_at_most(string what, longint seen, longint limit);
        checks++;
        if (seen <= limit) begin
            $display("pass %s: %0d, limit %0d", what, seen, limit);
        end else begin
            failures++;
            $display("FAIL %s: %0d, limit %0d", what, seen, limit);
        end
    endtask

    task automatic expect_range(string what, longint seen, longint low, longint high);
        checks++;
        if (seen >= low && seen <= high) begin
            $display("pass %s: %0d, expected %0d to %0d", what, seen, low, high);
        end else begin
            failures++;
            $display("FAIL %s: read %0d, expected %0d to %0d", what, seen, low, high);
        end
    endtask

    task automatic expect_true(string what, bit good, string detail);
        checks++;
        if (good) begin
            $display("pass %s: %s", what, detail);
        end else begin
            failures++;
            $display("FAIL %s: %s", what, detail);
        end
    endtask

    task automatic finish_run();
        $display("simulated %0.1f ns, %0d core cycles, %0d checks, %0d failed", $realtime, core_cycle, checks, failures);
        if (failures == 0 && checks > 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "%0d of %0d checks failed", failures, checks);
        end
    endtask

    // the bench acts 50 ps after each clock edge, so its inputs never race the block's flops
    logic bench_core_clk;
    logic bench_hclk;

    assign #0.05 bench_core_clk = core_clk;
    assign #0.05 bench_hclk = hclk;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        core_clk = 1'b0;
        #(0.1);
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        hclk = 1'b0;
        #(0.37);
        forever #(hclk_period / 2.0) hclk = ~hclk;
    end

    // core edges so far
    always @(posedge core_clk) core_cycle = core_cycle + 1;

    task automatic core_wait(int cycles);
        repeat (cycles) @(posedge bench_core_clk);
    endtask

    task automatic hclk_wait(int cycles);
        repeat (cycles) @(posedge bench_hclk);
    endtask

    // ahb-lite master, single transfers, each taking its address phase at the edge that ends the one before
    realtime bus_free_time = -1.0;

    task automatic bus_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                                output logic [31:0] read_data, output bit error);
        bit ready;
        int waits = 0;
        if ($realtime != bus_free_time) @(posedge bench_hclk);
        hsel <= 1'b1;
        htrans <= 2'b10;
        hwrite <= write;
        haddr <= address;
        hsize <= 3'd2;
        do begin
            @(negedge bench_hclk);
            ready = hreadyout;
            @(posedge bench_hclk);
        end while (!ready);
        hsel <= 1'b0;
        htrans <= 2'b00;
        hwdata <= write_data;
        do begin
            @(negedge bench_hclk);
            ready = hreadyout;
            error = hresp;
            read_data = hrdata;
            @(posedge bench_hclk);
            waits++;
        end while (!ready && waits < 200);
        hwrite <= 1'b0;
        bus_free_time = $realtime;
        if (!ready) begin
            error = 1'b1;
            expect_true($sformatf("AHB transfer at 0x%03h", address), 1'b0, "never completed");
        end
    endtask

    task automatic write_reg(logic [11:0] address, logic [31:0] data);
        logic [31:0] unused;
        bit error;
        bus_transfer(1'b1, address, data, unused, error);
        if (error) expect_true($sformatf("write of 0x%03h", address), 1'b0, "answered ERROR");
    endtask

    task automatic read_reg(logic [11:0] address, output logic [31:0] data);
        bit error;
        bus_transfer(1'b0, address, '0, data, error);
        if (error) expect_true($sformatf("read of 0x%03h", address), 1'b0, "answered ERROR");
    endtask

    task automatic expect_reg(string what, logic [11:0] address, longint expected);
        logic [31:0] data;
        read_reg(address, data);
        expect_equal(what, data, expected);
    endtask

    // resets
    function automatic real core_reset_ns();
        real core = 32.0 * core_period;
        real bus = 8.0 * hclk_period;
        return ((core > bus) ? core : bus) + 1.0;
    endfunction

    task automatic wait_core_ready();
        logic [31:0] data;
        int tries = 0;
        do begin
            hclk_wait(8);
            read_reg(REG_IRQ_STATUS, data);
            tries++;
        end while (!data[IRQ_CORE_RESET_DONE] && tries < 100);
        if (!data[IRQ_CORE_RESET_DONE]) expect_true("core reset", 1'b0, "CORE_RESET_DONE never set");
        write_reg(REG_IRQ_STATUS, 32'h3F);
        while (!sym_ready || !lbl_ready) @(posedge bench_core_clk);
    endtask

    task automatic power_on_reset();
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        dither_phase = 1'b0;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr = '0;
        hsize = 3'd2;
        hburst = '0;
        hprot = '0;
        hwdata = '0;
        sym_valid = 1'b0;
        sym_start = 1'b0;
        sym_data = '0;
        sym_tag = '0;
        lbl_valid = 1'b0;
        lbl_data = '0;
        lbl_tag = '0;
        #(core_reset_ns());
        @(posedge bench_hclk);
        hresetn = 1'b1;
        #(1.3);
        core_rst_n = 1'b1;
        wait_core_ready();
    endtask

    // every run starts from a core reset with the dither input low, so no edge follows the release
    task automatic core_reset();
        dither_phase <= 1'b0;
        core_wait(4);
        core_rst_n = 1'b0;
        #(core_reset_ns());
        core_rst_n = 1'b1;
        wait_core_ready();
    endtask

    // traffic plan
    logic [7:0]  burst_tag [MAX_BURSTS];
    int          burst_label_delay [MAX_BURSTS];
    int          burst_beats [MAX_BURSTS];
    bit          burst_waits [MAX_BURSTS];
    logic [63:0] symbol_mem [MAX_BURSTS * 256];
    logic [15:0] label_mem [MAX_BURSTS * 256];
    longint      burst_first_cycle [MAX_BURSTS];
    longint      burst_end_cycle [MAX_BURSTS];
    longint      burst_label_cycle [MAX_BURSTS];
    int          burst_count;
    int          label_source [MAX_LABEL_BURSTS];
    logic [7:0]  label_only_tag [MAX_LABEL_BURSTS];
    int          label_count;

    function automatic logic [7:0] clamp_byte(int value);
        if (value > 127) return 8'd127;
        if (value < -128) return 8'h80;
        return 8'(value);
    endfunction

    task automatic new_plan();
        burst_count = 0;
        label_count = 0;
    endtask

    // random labels, samples within 5 LSB of their ideal points
    task automatic add_burst(logic [7:0] tag, int label_delay);
        int burst = burst_count;
        burst_tag[burst] = tag;
        burst_label_delay[burst] = label_delay;
        burst_beats[burst] = 256;
        burst_waits[burst] = 1'b0;
        for (int beat = 0; beat < 256; beat++) begin
            logic [15:0] labels = 16'($urandom);
            logic [63:0] word;
            for (int k = 0; k < 4; k++) begin
                logic [3:0] point = labels[4 * k +: 4];
                int value_i = ideal_position(point[3:2], LEVEL) + $urandom_range(0, 10) - 5;
                int value_q = ideal_position(point[1:0], LEVEL) + $urandom_range(0, 10) - 5;
                word[16 * k +: 16] = {clamp_byte(value_q), clamp_byte(value_i)};
            end
            symbol_mem[256 * burst + beat] = word;
            label_mem[256 * burst + beat] = labels;
        end
        label_source[label_count] = burst;
        label_count++;
        burst_count++;
    endtask

    // a label burst whose tag no burst has
    task automatic add_unknown_labels(logic [7:0] tag);
        label_source[label_count] = -1;
        label_only_tag[label_count] = tag;
        label_count++;
    endtask

    // a burst whose labels never come
    task automatic add_lost_burst(logic [7:0] tag);
        add_burst(tag, 0);
        label_count--;
    endtask

    // link drivers
    bit traffic_stop;
    bit symbols_stop;
    bit symbols_go;
    bit symbols_done;
    bit labels_done;
    int bursts_sent;

    // both drivers start on a bench edge, because a beat presented between a negedge and the core edge
    // would be taken once more than the drivers count
    task automatic send_symbols();
        @(posedge bench_core_clk);
        for (int burst = 0; burst < burst_count && !symbols_stop && !traffic_stop; burst++) begin
            // a burst marked to wait starts once symbols_go is raised
            if (burst_waits[burst] && !symbols_go) begin
                sym_valid <= 1'b0;
                sym_start <= 1'b0;
                while (!symbols_go && !traffic_stop) @(posedge bench_core_clk);
            end
            for (int beat = 0; beat < burst_beats[burst] && !traffic_stop; beat++) begin
                sym_valid <= 1'b1;
                sym_start <= (beat == 0);
                sym_tag <= (beat == 0) ? burst_tag[burst] : 8'($urandom);
                sym_data <= symbol_mem[256 * burst + beat];
                @(negedge bench_core_clk);
                while (!sym_ready && !traffic_stop) begin
                    @(posedge bench_core_clk);
                    @(negedge bench_core_clk);
                end
                @(posedge bench_core_clk);
            end
            bursts_sent = burst + 1;
        end
        sym_valid <= 1'b0;
        sym_start <= 1'b0;
    endtask

    // labels in burst order, each burst from its delay after its capture's last beat
    task automatic send_labels();
        @(posedge bench_core_clk);
        for (int entry = 0; entry < label_count && !traffic_stop; entry++) begin
            int burst = label_source[entry];
            logic [7:0] tag = (burst >= 0) ? burst_tag[burst] : label_only_tag[entry];
            if (burst >= 0) begin
                lbl_valid <= 1'b0;
                while (!traffic_stop && !(burst_end_cycle[burst] >= 0 && core_cycle >= burst_end_cycle[burst] + burst_label_delay[burst])) begin
                    if (symbols_done && burst >= bursts_sent) break;
                    @(posedge bench_core_clk);
                end
                if (burst_end_cycle[burst] < 0) break;
            end
            for (int beat = 0; beat < 256 && !traffic_stop; beat++) begin
                lbl_valid <= 1'b1;
                lbl_tag <= tag;
                lbl_data <= (burst >= 0) ? label_mem[256 * burst + beat] : 16'($urandom);
                @(negedge bench_core_clk);
                while (!lbl_ready && !traffic_stop) begin
                    @(posedge bench_core_clk);
                    @(negedge bench_core_clk);
                end
                @(posedge bench_core_clk);
                if (beat == 0 && burst >= 0) burst_label_cycle[burst] = core_cycle;
            end
        end
        lbl_valid <= 1'b0;
    endtask

    // symbol link monitor, a beat seen with valid and ready is taken at the next core edge
    int symbol_beat;
    int symbol_burst;

    always @(negedge bench_core_clk) begin
        if (sym_valid && sym_ready && core_rst_n) begin
            if (symbol_beat == 0 && symbol_burst < MAX_BURSTS) burst_first_cycle[symbol_burst] = core_cycle + 1;
            symbol_beat++;
            if (symbol_beat == 256) begin
                if (symbol_burst < MAX_BURSTS) burst_end_cycle[symbol_burst] = core_cycle + 1;
                symbol_beat = 0;
                symbol_burst++;
            end
        end
    end

    task automatic run_traffic(int timeout_cycles);
        longint deadline = core_cycle + timeout_cycles;
        for (int burst = 0; burst < MAX_BURSTS; burst++) begin
            burst_first_cycle[burst] = -1;
            burst_end_cycle[burst] = -1;
            burst_label_cycle[burst] = -1;
        end
        symbol_beat = 0;
        symbol_burst = 0;
        bursts_sent = 0;
        traffic_stop = 1'b0;
        symbols_go = 1'b0;
        symbols_done = 1'b0;
        labels_done = 1'b0;
        fork
            begin
                send_symbols();
                symbols_done = 1'b1;
            end
            begin
                send_labels();
                labels_done = 1'b1;
            end
        join_none
        while (!(symbols_done && labels_done) && core_cycle < deadline) @(posedge bench_core_clk);
        if (!(symbols_done && labels_done)) begin
            expect_true("traffic", 1'b0, $sformatf("not finished after %0d cycles: %0d of %0d bursts sent, symbols %0d labels %0d",
                                                   timeout_cycles, bursts_sent, burst_count, symbols_done, labels_done));
            traffic_stop = 1'b1;
            wait (symbols_done && labels_done);
        end
    endtask

    // bench model of the moment store
    longint model_moment [16][6];

    task automatic model_clear();
        for (int point = 0; point < 16; point++) for (int m = 0; m < 6; m++) model_moment[point][m] = 0;
    endtask

    task automatic model_add(int burst);
        for (int beat = 0; beat < 256; beat++) begin
            logic [63:0] word = symbol_mem[256 * burst + beat];
            logic [15:0] labels = label_mem[256 * burst + beat];
            for (int k = 0; k < 4; k++) begin
                logic [3:0] point = labels[4 * k +: 4];
                int coord_i = 2 * bin_index(int'($signed(word[16 * k +: 8])), point[3:2], LEVEL, SHIFT) - 7;
                int coord_q = 2 * bin_index(int'($signed(word[16 * k + 8 +: 8])), point[1:0], LEVEL, SHIFT) - 7;
                model_moment[point][0] += 1;
                model_moment[point][1] += coord_i;
                model_moment[point][2] += coord_q;
                model_moment[point][3] += coord_i * coord_i;
                model_moment[point][4] += coord_q * coord_q;
                model_moment[point][5] += coord_i * coord_q;
            end
        end
    endtask

    task automatic check_moments(string what);
        int wrong = 0;
        string first = "";
        for (int point = 0; point < 16; point++) begin
            for (int m = 0; m < 6; m++) begin
                logic [11:0] address = REG_MOMENT + 12'(32 * point + 4 * m);
                logic [31:0] seen;
                logic [31:0] expected = 32'(model_moment[point][m]);
                read_reg(address, seen);
                if (seen !== expected) begin
                    if (wrong == 0) first = $sformatf(", first at 0x%03h read 0x%08h, expected 0x%08h", address, seen, expected);
                    wrong++;
                end
            end
        end
        expect_true($sformatf("%s MOMENT", what), wrong == 0, $sformatf("%0d of 96 words differ from the bench model%s", wrong, first));
    endtask

    // posting by RESULT_SEQ
    task automatic wait_result_seq(logic [7:0] seq, int timeout_cycles, output bit posted);
        logic [31:0] status;
        longint deadline = core_cycle + timeout_cycles;
        do begin
            read_reg(REG_STATUS, status);
        end while (status[23:16] != seq && core_cycle < deadline);
        posted = status[23:16] == seq;
    endtask

    task automatic toggle_dither();
        @(posedge bench_core_clk);
        dither_phase <= !dither_phase;
    endtask

    task automatic check_label_counters(string what, int accepted, int histogrammed, int discarded, int unknown);
        logic [31:0] status;
        expect_reg({what, " BURSTS_ACCEPTED"}, REG_BURSTS_ACCEPTED, accepted);
        expect_reg({what, " BURSTS_HISTOGRAMMED"}, REG_BURSTS_HISTOGRAMMED, histogrammed);
        expect_reg({what, " BURSTS_DISCARDED"}, REG_BURSTS_DISCARDED, discarded);
        expect_reg({what, " UNKNOWN_TAGS"}, REG_UNKNOWN_TAGS, unknown);
        expect_reg({what, " RELEASED_PHASE"}, REG_RELEASED_PHASE, 0);
        expect_reg({what, " RELEASED_TIMEOUT"}, REG_RELEASED_TIMEOUT, 0);
        expect_reg({what, " SHORT_BURSTS"}, REG_SHORT_BURSTS, 0);
        read_reg(REG_IRQ_STATUS, status);
        expect_equal({what, " LABEL_ERROR"}, status[IRQ_LABEL_ERROR], unknown > 0);
    endtask

    // most discarded bursts captured and waiting for their labels at one time, with every burst discarded
    // but those whose index is a multiple of kept_every
    function automatic int most_waiting(int kept_every);
        int most = 0;
        for (int burst = 0; burst < burst_count; burst++) begin
            int waiting = 0;
            if (burst_label_cycle[burst] < 0) continue;
            for (int later = burst; later < burst_count; later++) begin
                if ((kept_every == 0 || later % kept_every != 0) && burst_first_cycle[later] >= 0
                    && burst_first_cycle[later] < burst_label_cycle[burst]) waiting++;
            end
            if (waiting > most) most = waiting;
        end
        return most;
    endfunction

    // discarded bursts waiting for labels, by decimation
    task automatic decimation_run(int bursts, int unknown_after);
        string what = (unknown_after >= 0) ? "decimation with an unknown tag" : "decimation";
        int kept = 0;
        bit posted;
        core_reset();
        write_reg(REG_DECIM, 32'd3);
        new_plan();
        model_clear();
        for (int burst = 0; burst < bursts; burst++) begin
            add_burst(8'(8'h10 + burst), 1000);
            if (burst % 8 == 0) begin
                model_add(burst);
                kept++;
            end
            if (burst == unknown_after) add_unknown_labels(8'hE7);
        end
        run_traffic(40 * 1024 + 8 * bursts * 512);
        core_wait(1000);
        expect_range({what, " discarded bursts waiting at once"}, most_waiting(8), 5, bursts);
        check_label_counters(what, bursts, kept, bursts - kept, unknown_after >= 0);
        if (unknown_after >= 0) return;

        // the histogrammed bursts alone reach the half-period's results
        toggle_dither();
        wait_result_seq(8'd1, 8000, posted);
        expect_true({what, " posting"}, posted, "RESULT_SEQ reached 1 after the dither edge");
        expect_reg({what, " SAMPLES_LO"}, REG_SAMPLES_LO, 1024 * kept);
        expect_reg({what, " SAMPLES_HI"}, REG_SAMPLES_HI, 0);
        check_moments(what);
    endtask

    // discarded bursts waiting for labels, by the guard
    task automatic guard_run(int bursts, int unknown_after);
        string what = $sformatf("guard N=%0d", bursts);
        core_reset();
        write_reg(REG_GUARD, 32'hFFFF);
        if (unknown_after >= 0) what = {what, " with an unknown tag"};
        new_plan();
        for (int burst = 0; burst < bursts; burst++) begin
            add_burst(8'(8'h40 + burst), 256 * bursts + 100);
            if (burst == unknown_after) add_unknown_labels(8'h3C);
        end
        toggle_dither();
        run_traffic(20000 + 3 * 1024 * bursts);
        core_wait(600);
        if (bursts > 16) expect_range({what, " discarded bursts waiting at once"}, most_waiting(0), 17, bursts);
        else $display("%s: %0d discarded bursts waiting at once", what, most_waiting(0));
        check_label_counters(what, bursts, 0, bursts, unknown_after >= 0);
    endtask

    task automatic test_discarded_waiting();
        int counts [5] = '{2, 4, 5, 8, 40};
        decimation_run(40, -1);
        decimation_run(40, 20);
        foreach (counts[index]) guard_run(counts[index], -1);
        guard_run(8, 2);
    endtask

    // postings, read when PHASE_DONE raises irq
    logic [31:0] first_info;
    logic [31:0] first_power;
    bit          first_read;
    longint      first_seen_cycle;
    logic [31:0] last_info;
    logic [31:0] last_power;
    logic [31:0] last_status;

    // the overrun posting of a half-period can replace the one before it within about 80 cycles, less than
    // three bridge reads, so the first posting is taken from a PHASE_POWER read followed by a PHASE_INFO
    // read that still shows its PHASE_SEQ, and the last one is read once the block is quiet
    task automatic read_postings(logic [7:0] first_seq, logic [7:0] last_seq, int timeout_cycles);
        longint deadline = core_cycle + timeout_cycles;
        logic [31:0] info;
        logic [31:0] power;
        logic [31:0] status = '0;
        longint seen_cycle;
        first_read = 1'b0;
        while (status[23:16] != 8'(last_seq + 1) && core_cycle < deadline) begin
            @(negedge bench_hclk);
            if (!irq) continue;
            seen_cycle = core_cycle;
            read_reg(REG_PHASE_POWER, power);
            read_reg(REG_PHASE_INFO, info);
            write_reg(REG_IRQ_STATUS, 32'd1 << IRQ_PHASE_DONE);
            read_reg(REG_STATUS, status);
            if (verbose) $display("%0d: irq seen at %0d, PHASE_POWER 0x%08h, PHASE_INFO 0x%08h, STATUS 0x%08h",
                                  core_cycle, seen_cycle, power, info, status);
            if (!first_read && info[15:8] == first_seq) begin
                first_info = info;
                first_power = power;
                first_seen_cycle = seen_cycle;
                first_read = 1'b1;
            end
        end
        if (status[23:16] != 8'(last_seq + 1)) begin
            expect_true("postings", 1'b0, $sformatf("RESULT_SEQ %0d after %0d cycles, expected %0d", status[23:16], timeout_cycles, 8'(last_seq + 1)));
        end
        core_wait(1000);
        read_reg(REG_PHASE_POWER, last_power);
        read_reg(REG_PHASE_INFO, last_info);
        read_reg(REG_STATUS, last_status);
    endtask

    function automatic logic [31:0] phase_info(int seq, bit phase);
        return {16'd0, 8'(seq), 4'd0, 3'(SHIFT), phase};
    endfunction

    task automatic kept_half_period(int bursts, logic [7:0] tag, bit after_edge);
        new_plan();
        for (int burst = 0; burst < bursts; burst++) add_burst(8'(tag + burst), 0);
        // past the guard, so every burst is kept
        if (after_edge) core_wait(GUARD_MIN + 100);
        run_traffic(20000);
        core_wait(200);
    endtask

    // two dither edges a given number of cycles apart, after three valid half-periods
    task automatic edge_pair(int spacing);
        logic [31:0] powers [5] = '{32'h3F80_0000, 32'h3F8C_CCCD, 32'h3F66_6666, 32'h3F86_6666, 32'h3F73_3333};
        string what = $sformatf("spacing %0d", spacing);
        logic [31:0] value;
        logic [31:0] updates_before;
        logic [31:0] overruns_before;
        logic [31:0] updates_after;
        logic [31:0] overruns_after;
        bit phase_before_pair;
        longint pair_cycle;
        core_reset();
        write_reg(REG_IRQ_ENABLE, 32'd1 << IRQ_PHASE_DONE);

        // half-periods 0 to 2, each valid and posted before the next edge
        for (int half = 0; half < 3; half++) begin
            bit phase = dither_phase;
            kept_half_period(2, 8'(16 * half), half > 0);
            write_reg(REG_POWER, powers[half + 1]);
            toggle_dither();
            read_postings(8'(half), 8'(half), 20000);
            expect_true($sformatf("%s half-period %0d posted valid", what, half),
                        last_status[7:4] == 4'd0 && last_info == phase_info(half, phase) && last_power == powers[half],
                        $sformatf("STATUS 0x%08h, PHASE_INFO 0x%08h, PHASE_POWER 0x%08h", last_status, last_info, last_power));
        end

        // half-period 3 holds three bursts, so its moments differ from those before it
        new_plan();
        model_clear();
        for (int burst = 0; burst < 3; burst++) begin
            add_burst(8'(8'hA0 + burst), 0);
            model_add(burst);
        end
        core_wait(GUARD_MIN + 100);
        run_traffic(20000);
        write_reg(REG_POWER, powers[4]);
        core_wait(300);
        read_reg(REG_FIT_UPDATES, updates_before);
        read_reg(REG_OVERRUNS, overruns_before);
        write_reg(REG_IRQ_STATUS, 32'h3F);

        // the pair: half-period 4 lasts spacing cycles
        phase_before_pair = dither_phase;
        @(posedge bench_core_clk);
        dither_phase <= !dither_phase;
        pair_cycle = core_cycle;
        repeat (spacing) @(posedge bench_core_clk);
        dither_phase <= phase_before_pair;
        read_postings(8'd3, 8'd4, 20000);
        if (first_read) $display("%s: first posting seen %0d cycles after the first edge", what, first_seen_cycle - pair_cycle);

        read_reg(REG_FIT_UPDATES, updates_after);
        read_reg(REG_OVERRUNS, overruns_after);
        expect_equal({what, " FIT_UPDATES rise"}, updates_after - updates_before, 1);
        expect_equal({what, " OVERRUNS rise"}, overruns_after - overruns_before, 1);
        read_reg(REG_IRQ_STATUS, value);
        expect_equal({what, " FIT_DONE"}, value[IRQ_FIT_DONE], 1);
        expect_equal({what, " OVERRUN"}, value[IRQ_OVERRUN], 1);
        expect_true({what, " first half-period read at its posting"}, first_read,
                    "PHASE_INFO with PHASE_SEQ 3 read after PHASE_POWER");
        if (first_read) begin
            expect_word({what, " first half-period PHASE_INFO"}, first_info, phase_info(3, phase_before_pair));
            expect_word({what, " first half-period PHASE_POWER"}, first_power, powers[3]);
        end
        expect_equal({what, " second half-period LAST_OVERRUN"}, last_status[6], 1);
        expect_equal({what, " second half-period RESULT_SEQ"}, last_status[23:16], 5);
        expect_word({what, " second half-period PHASE_INFO"}, last_info, phase_info(4, !phase_before_pair));
        expect_word({what, " second half-period PHASE_POWER"}, last_power, powers[4]);
        check_moments({what, " first half-period"});
    endtask

    task automatic test_edge_pairs();
        for (int spacing = 1; spacing <= 3; spacing++) edge_pair(spacing);
    endtask

    // burst intervals at full rate with dither edges every 5,000 to 9,000 cycles
    longint edge_cycle [16];
    int     edges_done;

    task automatic test_edge_throughput();
        int limit = (1024 + ENGINES - 1) / ENGINES;
        int span_limit = 3072 / ENGINES;
        int edges = 8;
        longint worst = 0;
        longint worst_span = 0;
        int worst_burst = 0;
        int guard_low = 0;
        int guard_high = 0;
        logic [31:0] discarded;
        logic [31:0] status;
        core_reset();
        new_plan();
        for (int burst = 0; burst < MAX_BURSTS; burst++) add_burst(8'(burst), 0);
        symbols_stop = 1'b0;
        edges_done = 0;
        fork
            begin
                core_wait(3000);
                for (int edge_index = 0; edge_index < edges; edge_index++) begin
                    toggle_dither();
                    edge_cycle[edge_index] = core_cycle;
                    edges_done++;
                    core_wait((edge_index == edges - 1) ? 4000 : $urandom_range(5000, 9000));
                end
                symbols_stop = 1'b1;
            end
        join_none
        run_traffic(120000);
        wait (symbols_stop);
        core_wait(1500);

        // intervals between first beats, and the guard each start falls in
        for (int burst = 1; burst < bursts_sent; burst++) begin
            longint interval = burst_first_cycle[burst] - burst_first_cycle[burst - 1];
            if (interval > worst) begin
                worst = interval;
                worst_burst = burst;
            end
            if (burst >= 3 && burst_first_cycle[burst] - burst_first_cycle[burst - 3] > worst_span) begin
                worst_span = burst_first_cycle[burst] - burst_first_cycle[burst - 3];
            end
        end
        for (int burst = 0; burst < bursts_sent; burst++) begin
            longint after_edge = -1;
            for (int edge_index = 0; edge_index < edges_done; edge_index++) begin
                if (edge_cycle[edge_index] <= burst_first_cycle[burst]) after_edge = burst_first_cycle[burst] - edge_cycle[edge_index];
            end
            // a start within two cycles of the guard's end may fall either side
            if (after_edge >= 2 && after_edge < GUARD_MIN - 2) guard_low++;
            if (after_edge >= 0 && after_edge < GUARD_MIN + 3) guard_high++;
        end
        // the worst interval after each edge, for the record
        for (int edge_index = 0; edge_index < edges_done; edge_index++) begin
            longint edge_worst = 0;
            longint edge_offset = 0;
            longint next_edge = (edge_index + 1 < edges_done) ? edge_cycle[edge_index + 1] : burst_first_cycle[bursts_sent - 1] + 1;
            for (int burst = 1; burst < bursts_sent; burst++) begin
                if (burst_first_cycle[burst] > edge_cycle[edge_index] && burst_first_cycle[burst] <= next_edge
                    && burst_first_cycle[burst] - burst_first_cycle[burst - 1] > edge_worst) begin
                    edge_worst = burst_first_cycle[burst] - burst_first_cycle[burst - 1];
                    edge_offset = burst_first_cycle[burst] - edge_cycle[edge_index];
                end
            end
            $display("dither edge %0d at cycle %0d: worst interval %0d cycles, ending %0d cycles after the edge",
                     edge_index, edge_cycle[edge_index], edge_worst, edge_offset);
        end
        $display("%0d bursts, %0d dither edges, worst interval ends at burst %0d", bursts_sent, edges_done, worst_burst);
        expect_at_most($sformatf("ENGINES=%0d worst burst interval", ENGINES), worst, limit);
        expect_at_most($sformatf("ENGINES=%0d worst span of three burst intervals", ENGINES), worst_span, span_limit);
        expect_equal("dither edges made", edges_done, edges);
        expect_reg("BURSTS_ACCEPTED", REG_BURSTS_ACCEPTED, bursts_sent);
        read_reg(REG_BURSTS_DISCARDED, discarded);
        expect_range("BURSTS_DISCARDED", discarded, guard_low, guard_high);
        expect_reg("BURSTS_HISTOGRAMMED", REG_BURSTS_HISTOGRAMMED, bursts_sent - discarded);
        expect_reg("UNKNOWN_TAGS", REG_UNKNOWN_TAGS, 0);
        expect_reg("RELEASED_PHASE", REG_RELEASED_PHASE, 0);
        expect_reg("RELEASED_TIMEOUT", REG_RELEASED_TIMEOUT, 0);
        read_reg(REG_IRQ_STATUS, status);
        expect_equal("LABEL_ERROR", status[IRQ_LABEL_ERROR], 0);
    endtask

    // a held burst in buffer 1 released by the labels of the discarded burst in the fourth phase record, while
    // a complete burst of that newer phase waits in buffer 0
    task automatic test_phase_records();
        localparam int HELD = 1;
        localparam int FIRST_DISCARDED = 2;
        localparam int LAST_DISCARDED = 5;
        localparam int NEWER = 6;
        // the guard pacing of two and three engines lets only three bursts into 1,024 cycles, so the guard is
        // four burst intervals
        int guard = 4096 / ENGINES;
        int timeout = 16'hFFFF;
        int edge_offset = 128;
        string what = "phase records";
        longint edge_at = -1;
        bit early_read = 1'b0;
        logic [31:0] early_released;
        logic [31:0] early_unknown;
        logic [31:0] early_status;
        logic [31:0] status;
        bit posted;
        core_reset();
        if (guard != GUARD_MIN) write_reg(REG_GUARD, guard);
        write_reg(REG_TIMEOUT, timeout);

        // no two tags differ in bit 6 alone, so a wrong bit 6 in a stored tag matches no burst
        new_plan();
        model_clear();
        add_burst(8'h60, 0);
        model_add(0);
        add_lost_burst(8'h61);
        for (int burst = FIRST_DISCARDED; burst < LAST_DISCARDED; burst++) add_lost_burst(8'(8'h60 + burst));

        // last discarded labels once the newer burst is complete
        add_burst(8'h65, 256 + 64);

        // The newer burst's labels come after the held burst's timeout would have fired, because their own head
        // would release the held burst as well.
        add_burst(8'h66, timeout - 512);

        // the edge during the held burst's capture, and the counters once the last discarded labels are in
        fork
            begin
                while (burst_first_cycle[HELD] <= 0) @(posedge bench_core_clk);
                core_wait(edge_offset);
                toggle_dither();
                edge_at = core_cycle;
            end
            begin
                while (burst_label_cycle[LAST_DISCARDED] <= 0 && !labels_done) @(posedge bench_core_clk);
                core_wait(2000);
                read_reg(REG_RELEASED_PHASE, early_released);
                read_reg(REG_UNKNOWN_TAGS, early_unknown);
                read_reg(REG_STATUS, early_status);
                early_read = 1'b1;
            end
        join_none
        run_traffic(timeout + 20000);
        wait (early_read);
        core_wait(1000);

        // placement of the bursts and labels
        for (int burst = 0; burst <= NEWER; burst++) begin
            longint after_edge = burst_first_cycle[burst] - edge_at;
            if (burst <= HELD) expect_range($sformatf("%s burst %0d start before the edge", what, burst), -after_edge, 1, 1023);
            else if (burst <= LAST_DISCARDED) expect_range($sformatf("%s burst %0d start in the guard", what, burst), after_edge, 2, guard - 3);
            else expect_range($sformatf("%s burst %0d start after the guard", what, burst), after_edge, guard + 3, guard + 1023);
        end
        expect_true({what, " last discarded labels"}, burst_label_cycle[LAST_DISCARDED] > burst_end_cycle[NEWER],
                    $sformatf("first beat at %0d, newer burst complete at %0d", burst_label_cycle[LAST_DISCARDED], burst_end_cycle[NEWER]));
        expect_range({what, " newer labels after the held timeout"}, burst_label_cycle[NEWER] - burst_end_cycle[HELD] - timeout,
                     256, burst_end_cycle[NEWER] - burst_end_cycle[HELD] - 256);
        $display("%s: edge at cycle %0d, bursts %0d to %0d start %0d to %0d cycles after it, burst %0d at %0d, guard %0d",
                 what, edge_at, FIRST_DISCARDED, LAST_DISCARDED, burst_first_cycle[FIRST_DISCARDED] - edge_at,
                 burst_first_cycle[LAST_DISCARDED] - edge_at, NEWER, burst_first_cycle[NEWER] - edge_at, guard);

        // released by the last discarded labels, long before any timeout
        expect_equal({what, " RELEASED_PHASE after the last discarded labels"}, early_released, 1);
        expect_equal({what, " UNKNOWN_TAGS after the last discarded labels"}, early_unknown, 0);
        expect_equal({what, " RESULT_SEQ after the last discarded labels"}, early_status[23:16], 1);

        // counters once the newer burst has drained
        expect_reg({what, " BURSTS_ACCEPTED"}, REG_BURSTS_ACCEPTED, NEWER + 1);
        expect_reg({what, " BURSTS_DISCARDED"}, REG_BURSTS_DISCARDED, LAST_DISCARDED - FIRST_DISCARDED + 1);
        expect_reg({what, " BURSTS_HISTOGRAMMED"}, REG_BURSTS_HISTOGRAMMED, 2);
        expect_reg({what, " UNKNOWN_TAGS"}, REG_UNKNOWN_TAGS, 0);
        expect_reg({what, " RELEASED_PHASE"}, REG_RELEASED_PHASE, 1);
        expect_reg({what, " RELEASED_TIMEOUT"}, REG_RELEASED_TIMEOUT, 0);
        expect_reg({what, " SHORT_BURSTS"}, REG_SHORT_BURSTS, 0);
        read_reg(REG_IRQ_STATUS, status);
        expect_equal({what, " LABEL_ERROR"}, status[IRQ_LABEL_ERROR], 1);
        expect_equal({what, " PHASE_DONE"}, status[IRQ_PHASE_DONE], 1);

        // the old half-period holds the drained burst alone
        expect_reg({what, " old half-period PHASE_INFO"}, REG_PHASE_INFO, phase_info(0, 1'b0));
        expect_reg({what, " old half-period SAMPLES_LO"}, REG_SAMPLES_LO, 1024);
        check_moments({what, " old half-period"});

        // and the new one the newer burst, drained against its own labels
        model_clear();
        model_add(NEWER);
        toggle_dither();
        wait_result_seq(8'd2, 8000, posted);
        expect_true({what, " new half-period posting"}, posted, "RESULT_SEQ reached 2 after the second edge");
        expect_reg({what, " new half-period PHASE_INFO"}, REG_PHASE_INFO, phase_info(1, 1'b1));
        expect_reg({what, " new half-period SAMPLES_LO"}, REG_SAMPLES_LO, 1024);
        check_moments({what, " new half-period"});
    endtask

    // a held burst whose labels are lost, released by the labels of the last of a run of guard bursts whose
    // other labels are lost too
    task automatic lost_labels_run(int bursts);
        localparam int HELD = 0;
        localparam int EDGE_AFTER_HELD = 50;
        localparam int LABEL_DELAY = 300;
        int timeout = 20000;
        // The guard covers the latest starts that the guard pacing allows, the first one pace after the held
        // burst's first beat (306 cycles before the edge), with one more pace and 200 cycles to spare. Five
        // bursts at four engines give 1,480.
        int pace = (ENGINES == 4) ? 256 : 1024 / ENGINES - 3;
        int first_start = (pace > 256 + EDGE_AFTER_HELD) ? pace - 256 - EDGE_AFTER_HELD : 0;
        int guard = (first_start + bursts * pace + 200 > GUARD_MIN) ? first_start + bursts * pace + 200 : GUARD_MIN;
        string what = $sformatf("labels lost N=%0d", bursts);
        longint edge_at = -1;
        logic [31:0] released_phase;
        logic [31:0] released_timeout;
        logic [31:0] discarded;
        logic [31:0] status;
        core_reset();
        write_reg(REG_GUARD, guard);
        write_reg(REG_TIMEOUT, timeout);
        read_reg(REG_RELEASED_PHASE, released_phase);
        read_reg(REG_RELEASED_TIMEOUT, released_timeout);
        read_reg(REG_BURSTS_DISCARDED, discarded);

        // tags from a counter, labels for the last guard burst alone
        new_plan();
        add_lost_burst(8'h20);
        for (int burst = 1; burst < bursts; burst++) add_lost_burst(8'(8'h20 + burst));
        add_burst(8'(8'h20 + bursts), LABEL_DELAY);
        burst_waits[HELD + 1] = 1'b1;

        // the edge after the held burst's capture, and the guard bursts from the edge
        fork
            begin
                @(posedge bench_core_clk);
                while (burst_end_cycle[HELD] < 0 || core_cycle < burst_end_cycle[HELD] + EDGE_AFTER_HELD - 1) @(posedge bench_core_clk);
                toggle_dither();
                edge_at = core_cycle;
                symbols_go = 1'b1;
            end
        join_none
        run_traffic(timeout);
        while (core_cycle < burst_end_cycle[bursts] + 1000) @(posedge bench_core_clk);

        $display("%s: guard %0d, edge %0d cycles after the held capture, guard bursts start %0d to %0d cycles after it",
                 what, guard, edge_at - burst_end_cycle[HELD], burst_first_cycle[HELD + 1] - edge_at, burst_first_cycle[bursts] - edge_at);
        for (int burst = HELD + 1; burst <= bursts; burst++) begin
            expect_range($sformatf("%s burst %0d start in the guard", what, burst), burst_first_cycle[burst] - edge_at, 1, guard - 3);
        end
        expect_range({what, " last labels after their capture"}, burst_label_cycle[bursts] - burst_end_cycle[bursts], LABEL_DELAY, 999);

        // released by the last labels, long before its timeout
        expect_reg({what, " RELEASED_PHASE rise"}, REG_RELEASED_PHASE, released_phase + 1);
        expect_reg({what, " RELEASED_TIMEOUT rise"}, REG_RELEASED_TIMEOUT, released_timeout);
        expect_reg({what, " UNKNOWN_TAGS"}, REG_UNKNOWN_TAGS, 0);
        expect_reg({what, " BURSTS_DISCARDED rise"}, REG_BURSTS_DISCARDED, discarded + bursts);

        // the released burst no longer holds back the sweep, so its half-period posts with no samples
        read_reg(REG_STATUS, status);
        expect_equal({what, " RESULT_SEQ"}, status[23:16], 1);
        expect_equal({what, " LAST_EMPTY"}, status[4], 1);
        read_reg(REG_IRQ_STATUS, status);
        expect_equal({what, " LABEL_ERROR"}, status[IRQ_LABEL_ERROR], 1);
    endtask

    // runs of three, five and twelve guard bursts
    task automatic test_labels_lost();
        int counts [3] = '{3, 5, 12};
        foreach (counts[index]) lost_labels_run(counts[index]);
    endtask

    // a guard burst whose labels are lost, 255 bursts later a burst with its tag starting inside another burst
    task automatic wrapped_tag_run(int cut_beat);
        localparam logic [7:0] FIRST_TAG = 8'hC3;
        localparam int CUT = 255;
        string what = $sformatf("wrapped tag k=%0d", cut_beat);
        longint edge_at;
        bit irq_early = 1'b1;
        core_reset();
        write_reg(REG_IRQ_ENABLE, 32'd1 << IRQ_LABEL_ERROR);

        // the burst after the cut one reuses the first tag and is never recorded, so its labels are unknown
        new_plan();
        add_lost_burst(FIRST_TAG);
        for (int burst = 1; burst <= CUT; burst++) add_burst(8'(FIRST_TAG + burst), 0);
        burst_beats[CUT] = cut_beat;
        add_lost_burst(FIRST_TAG);
        add_unknown_labels(FIRST_TAG);

        // only the first burst falls in the guard
        toggle_dither();
        edge_at = core_cycle;
        core_wait(GUARD_MIN - 128);
        fork
            begin
                @(posedge bench_core_clk);
                while (burst_label_cycle[CUT] < 0 && !labels_done) @(posedge bench_core_clk);
                irq_early = irq;
            end
        join_none
        run_traffic(300 * 1024);
        core_wait(300);

        expect_range({what, " first burst start in the guard"}, burst_first_cycle[0] - edge_at, 1, GUARD_MIN - 3);
        expect_range({what, " second burst start after the guard"}, burst_first_cycle[1] - edge_at, GUARD_MIN + 3, GUARD_MIN + 1023);
        expect_true({what, " framing at the pins"}, symbol_burst == CUT + 1 && symbol_beat == cut_beat,
                    $sformatf("%0d bursts and %0d beats taken", symbol_burst, symbol_beat));
        check_label_counters(what, CUT + 1, CUT, 1, 1);
        expect_equal({what, " irq before the cut burst's labels"}, irq_early, 0);
        expect_equal({what, " irq"}, irq, 1);
    endtask

    task automatic test_wrapped_unknown_tag();
        wrapped_tag_run(1);
        wrapped_tag_run(200);
    endtask

    task automatic wait_until(longint cycle);
        while (core_cycle < cycle && !traffic_stop) @(posedge bench_core_clk);
    endtask

    // open the start gate for one burst and close it once the burst is taken
    task automatic start_gated(int burst);
        longint deadline = core_cycle + 20000;
        symbols_go = 1'b1;
        while (burst_first_cycle[burst] < 0 && core_cycle < deadline && !traffic_stop) @(posedge bench_core_clk);
        symbols_go = 1'b0;
    endtask

    task automatic wait_captured(int burst);
        longint deadline = core_cycle + 20000;
        while (burst_end_cycle[burst] < 0 && core_cycle < deadline && !traffic_stop) @(posedge bench_core_clk);
    endtask

    // let labels that the plan held back go, and give the link time to take them
    task automatic send_held_labels(int burst, int cycles);
        longint deadline = core_cycle + 20000;
        burst_label_delay[burst] = 0;
        while (burst_label_cycle[burst] < 0 && core_cycle < deadline && !traffic_stop) @(posedge bench_core_clk);
        core_wait(cycles);
    endtask

    task automatic check_releases(string what, string step, int by_phase, int by_timeout);
        expect_reg({what, " RELEASED_PHASE ", step}, REG_RELEASED_PHASE, by_phase);
        expect_reg({what, " RELEASED_TIMEOUT ", step}, REG_RELEASED_TIMEOUT, by_timeout);
        expect_reg({what, " UNKNOWN_TAGS ", step}, REG_UNKNOWN_TAGS, 0);
    endtask

    task automatic expect_result_seq(string what, logic [7:0] seq, int wait_cycles);
        logic [31:0] status;
        longint deadline = core_cycle + wait_cycles;
        do begin
            read_reg(REG_STATUS, status);
        end while (status[23:16] != seq && core_cycle < deadline);
        expect_equal(what, status[23:16], seq);
    endtask

    // An older and a newer held burst wait at once, with guard bursts after each dither edge. The first to leave
    // is the older one by a guard 1 burst's labels or by its timeout, or the newer one by its timeout, and a guard 2
    // burst's labels then release the other.
    task automatic two_held_run(string order, logic [7:0] first_tag);
        // Two guard bursts follow each edge, so that at most four discarded bursts newer than a held burst wait
        // at once, the number of phase records that the release notes give for this release.
        localparam int OLDER = 0;
        localparam int GUARD1_FIRST = 1;
        localparam int GUARD1_SECOND = 2;
        localparam int NEWER = 3;
        localparam int GUARD2_LOST = 4;
        localparam int GUARD2_LABELLED = 5;
        localparam int KEPT_FIRST = 6;
        localparam int KEPT_SECOND = 7;
        localparam int KEPT_THIRD = 8;
        localparam int EDGE_DELAY = 50;
        localparam int HELD_BACK = 1 << 30;
        localparam int LONG_TIMEOUT = 16'hFFFF;
        // With two engines the guard 2 bursts wait for the first release, which comes up to 1,200 cycles after the
        // second edge, and two of them then need one pace of 509 cycles, so the guard is 2,560 for every order.
        localparam int GUARD = 2560;
        // the older burst times out about 1,030 cycles after the second edge, the newer one about 1,150
        localparam int OLDER_TIMEOUT = GUARD + 1400;
        localparam int NEWER_TIMEOUT = 1200;
        int gated [5] = '{GUARD1_FIRST, NEWER, GUARD2_LOST, KEPT_FIRST, KEPT_SECOND};
        int held_timeout = (order == "older timeout") ? OLDER_TIMEOUT : LONG_TIMEOUT;
        int final_phase = (order == "labels") ? 2 : 1;
        int final_timeout = (order == "labels") ? 0 : 1;
        string what = {"two held ", order};
        longint edge1_at = -1;
        longint edge2_at = -1;
        longint both_held_at = -1;
        bit steps_done = 1'b0;
        logic [31:0] status;
        bit posted;
        core_reset();
        write_reg(REG_GUARD, GUARD);
        write_reg(REG_TIMEOUT, held_timeout);

        new_plan();
        model_clear();
        add_lost_burst(first_tag);
        for (int burst = GUARD1_FIRST; burst <= GUARD1_SECOND; burst++) begin
            if (order == "newer timeout") add_lost_burst(8'(first_tag + burst));
            else add_burst(8'(first_tag + burst), HELD_BACK);
        end
        add_lost_burst(8'(first_tag + NEWER));
        add_lost_burst(8'(first_tag + GUARD2_LOST));
        add_burst(8'(first_tag + GUARD2_LABELLED), HELD_BACK);
        add_burst(8'(first_tag + KEPT_FIRST), HELD_BACK);
        add_burst(8'(first_tag + KEPT_SECOND), 600);
        add_burst(8'(first_tag + KEPT_THIRD), 0);
        for (int burst = KEPT_FIRST; burst <= KEPT_THIRD; burst++) model_add(burst);
        foreach (gated[index]) burst_waits[gated[index]] = 1'b1;

        fork
            begin
                // first edge after the older capture
                wait_captured(OLDER);
                wait_until(burst_end_cycle[OLDER] + EDGE_DELAY);
                toggle_dither();
                edge1_at = core_cycle;
                start_gated(GUARD1_FIRST);

                // The newer burst's short timeout is written before its start and the long one back after its
                // capture, so that it applies to that burst alone, whether TIMEOUT is taken at the start or at the
                // end of a capture.
                if (order == "newer timeout") write_reg(REG_TIMEOUT, NEWER_TIMEOUT);

                // newer held burst after the guard, second edge after its capture
                wait_until(edge1_at + GUARD + 16);
                start_gated(NEWER);
                wait_captured(NEWER);
                wait_until(burst_end_cycle[NEWER] + EDGE_DELAY);
                toggle_dither();
                edge2_at = core_cycle;
                fork
                    start_gated(GUARD2_LOST);
                join_none
                if (order == "newer timeout") write_reg(REG_TIMEOUT, LONG_TIMEOUT);

                wait_until(edge2_at + 600);
                both_held_at = core_cycle;
                check_releases(what, "with both held", 0, 0);

                // first release
                if (order == "older timeout") begin
                    wait_until(burst_end_cycle[OLDER] + OLDER_TIMEOUT + 20);
                    check_releases(what, "after the older timeout", 0, 1);
                    expect_result_seq({what, " RESULT_SEQ after the older timeout"}, 8'd1, 2000);
                end
                if (order == "newer timeout") begin
                    wait_until(burst_end_cycle[NEWER] + NEWER_TIMEOUT + 20);
                    check_releases(what, "after the newer timeout", 0, 1);
                    expect_result_seq({what, " RESULT_SEQ after the newer timeout"}, 8'd0, 0);
                end
                if (order != "newer timeout") begin
                    send_held_labels(GUARD1_FIRST, 300);
                    check_releases(what, "after the first guard 1 labels", order == "labels", order == "older timeout");
                    expect_result_seq({what, " RESULT_SEQ after the first guard 1 labels"}, 8'd1, 2000);
                    send_held_labels(GUARD1_SECOND, 300);
                    check_releases(what, "after the second guard 1 labels", order == "labels", order == "older timeout");
                    expect_result_seq({what, " RESULT_SEQ after the second guard 1 labels"}, 8'd1, 0);
                end

                // A kept burst of the newest phase waits in the freed buffer when the guard 2 labels come, so
                // labels that released every waiting burst would free it as well.
                wait_until(edge2_at + GUARD + 16);
                start_gated(KEPT_FIRST);
                wait_captured(KEPT_FIRST);
                core_wait(20);
                send_held_labels(GUARD2_LABELLED, 300);
                check_releases(what, "after the guard 2 labels", final_phase, final_timeout);
                expect_result_seq({what, " RESULT_SEQ after the guard 2 labels"}, 8'd2, 2000);

                // kept bursts drain, the last two captured into both buffers before any of their labels
                send_held_labels(KEPT_FIRST, 256 * 4 / ENGINES + 300);
                expect_reg({what, " BURSTS_HISTOGRAMMED after the first kept burst"}, REG_BURSTS_HISTOGRAMMED, 1);
                start_gated(KEPT_SECOND);
                steps_done = 1'b1;
            end
        join_none
        run_traffic(60000);
        while (!steps_done) @(posedge bench_core_clk);
        core_wait(300);

        $display("%s: edges at cycles %0d and %0d, guard 1 starts %0d to %0d after the first, newer burst %0d, guard 2 starts %0d and %0d after the second, first kept %0d",
                 what, edge1_at, edge2_at, burst_first_cycle[GUARD1_FIRST] - edge1_at, burst_first_cycle[GUARD1_SECOND] - edge1_at,
                 burst_first_cycle[NEWER] - edge1_at, burst_first_cycle[GUARD2_LOST] - edge2_at,
                 burst_first_cycle[GUARD2_LABELLED] - edge2_at, burst_first_cycle[KEPT_FIRST] - edge2_at);

        // placement of bursts and labels
        for (int burst = GUARD1_FIRST; burst <= GUARD1_SECOND; burst++) begin
            expect_range($sformatf("%s burst %0d start in guard 1", what, burst), burst_first_cycle[burst] - edge1_at, 1, GUARD - 3);
        end
        expect_range({what, " newer burst start after guard 1"}, burst_first_cycle[NEWER] - edge1_at, GUARD + 3, GUARD + 1023);
        for (int burst = GUARD2_LOST; burst <= GUARD2_LABELLED; burst++) begin
            expect_range($sformatf("%s burst %0d start in guard 2", what, burst), burst_first_cycle[burst] - edge2_at, 1, GUARD - 3);
        end
        expect_range({what, " first kept burst start after guard 2"}, burst_first_cycle[KEPT_FIRST] - edge2_at, GUARD + 3, GUARD + 1023);
        if (ENGINES == 4) begin
            expect_true({what, " guard 2 bursts captured with both held"}, burst_end_cycle[GUARD2_LABELLED] < both_held_at,
                        $sformatf("last capture at %0d, counters read from %0d", burst_end_cycle[GUARD2_LABELLED], both_held_at));
        end else begin
            expect_true({what, " guard 2 bursts wait for a free buffer"}, burst_first_cycle[GUARD2_LOST] > both_held_at,
                        $sformatf("first start at %0d, counters read from %0d", burst_first_cycle[GUARD2_LOST], both_held_at));
        end
        if (order == "older timeout") begin
            expect_range({what, " older timeout after the newer capture"}, burst_end_cycle[OLDER] + OLDER_TIMEOUT - burst_end_cycle[NEWER],
                         1, burst_label_cycle[GUARD1_FIRST] - burst_end_cycle[NEWER] - 1);
            expect_range({what, " guard 2 labels before the newer timeout"}, burst_end_cycle[NEWER] + OLDER_TIMEOUT - burst_label_cycle[GUARD2_LABELLED],
                         1, OLDER_TIMEOUT);
        end
        if (order == "newer timeout") begin
            expect_range({what, " guard 2 labels after the newer timeout"}, burst_label_cycle[GUARD2_LABELLED] - burst_end_cycle[NEWER] - NEWER_TIMEOUT,
                         1, LONG_TIMEOUT);
        end
        expect_true({what, " both buffers free"}, burst_first_cycle[KEPT_THIRD] >= 0 && burst_first_cycle[KEPT_THIRD] < burst_label_cycle[KEPT_SECOND],
                    $sformatf("third kept burst starts at %0d, second kept burst's labels at %0d",
                              burst_first_cycle[KEPT_THIRD], burst_label_cycle[KEPT_SECOND]));

        // counters
        expect_reg({what, " BURSTS_ACCEPTED"}, REG_BURSTS_ACCEPTED, KEPT_THIRD + 1);
        expect_reg({what, " BURSTS_DISCARDED"}, REG_BURSTS_DISCARDED, 4);
        expect_reg({what, " BURSTS_HISTOGRAMMED"}, REG_BURSTS_HISTOGRAMMED, 3);
        expect_reg({what, " UNKNOWN_TAGS"}, REG_UNKNOWN_TAGS, 0);
        expect_reg({what, " RELEASED_PHASE"}, REG_RELEASED_PHASE, final_phase);
        expect_reg({what, " RELEASED_TIMEOUT"}, REG_RELEASED_TIMEOUT, final_timeout);
        expect_reg({what, " SHORT_BURSTS"}, REG_SHORT_BURSTS, 0);
        expect_reg({what, " OVERRUNS"}, REG_OVERRUNS, 1);
        read_reg(REG_IRQ_STATUS, status);
        expect_equal({what, " LABEL_ERROR"}, status[IRQ_LABEL_ERROR], 1);

        // the newest half-period holds the three kept bursts
        toggle_dither();
        wait_result_seq(8'd3, 20000, posted);
        expect_true({what, " last half-period posting"}, posted, "RESULT_SEQ reached 3 after the third edge");
        expect_reg({what, " last half-period PHASE_INFO"}, REG_PHASE_INFO, phase_info(2, 1'b0));
        expect_reg({what, " last half-period SAMPLES_LO"}, REG_SAMPLES_LO, 3 * 1024);
        check_moments({what, " last half-period"});
    endtask

    task automatic test_two_held();
        two_held_run("labels", 8'h30);
        two_held_run("older timeout", 8'h50);
        two_held_run("newer timeout", 8'h70);
    endtask

    // the run
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        fork
            begin
                #(400000.0);
                expect_true("watchdog", 1'b0, "400 us of simulated time");
                finish_run();
            end
        join_none
        power_on_reset();
        $display("test %s, ENGINES=%0d, seed %0d", test_name, ENGINES, seed);
        case (test_name)
            "discarded_waiting": test_discarded_waiting();
            "edge_pairs": test_edge_pairs();
            "edge_throughput": test_edge_throughput();
            "phase_records": test_phase_records();
            "labels_lost": test_labels_lost();
            "wrapped_unknown_tag": test_wrapped_unknown_tag();
            "two_held": test_two_held();
            default: expect_true("test name", 1'b0, $sformatf("unknown test '%s'", test_name));
        endcase
        finish_run();
    end

endmodule
