`timescale 1ps / 1ps

module reset_xcheck;

    localparam int CORE_HALF_PS = 357;
    localparam int BUS_HALF_PS = 1250;
    localparam int CORE_RESET_CORE_CYCLES = 32;
    localparam int CORE_RESET_BUS_CYCLES = 8;
    localparam int BUS_RESET_BUS_CYCLES = 8;
    localparam int BUS_RESET_CORE_CYCLES = 8;
    localparam int CLEAR_CYCLES = 64;

    logic        core_clk;
    logic        core_rst_n = 1'bx;
    logic        hclk;
    logic        hresetn = 1'bx;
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

    line_monitor dut (.*);

    assign hready = hreadyout;

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("XCHECK FAIL at %0t ps: %s", $time, message);
        if (errors >= 20) begin
            $display("XCHECK FAIL: stopped after %0d errors", errors);
            $fatal(1, "unknown or wrong control output");
        end
    endtask

    // clocks, hclk at a seed-chosen phase
    int unsigned seed = 1;
    int unsigned bus_offset_ps;

    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF_PS) core_clk = !core_clk;
    end

    initial begin
        hclk = 1'b0;
        #(bus_offset_ps + 1);
        forever #(BUS_HALF_PS) hclk = !hclk;
    end

    longint core_cycle = 0;
    longint bus_cycle = 0;

    always @(posedge core_clk) core_cycle++;
    always @(posedge hclk) bus_cycle++;

    // a register of the bench that nothing writes shows whether the run started in four states
    logic start_probe;
    logic never_clk = 1'b0;

    always_ff @(posedge never_clk) start_probe <= 1'b0;

    // checks on the outputs
    bit checks_on = 1'b0;
    bit core_in_reset = 1'b1;
    bit bus_in_reset = 1'b1;
    bit bus_reset_edge_seen = 1'b0;

    always @(negedge core_rst_n) core_in_reset = 1'b1;
    always @(negedge hresetn) begin
        bus_in_reset = 1'b1;
        bus_reset_edge_seen = 1'b0;
    end
    always @(posedge hclk) if (!hresetn) bus_reset_edge_seen <= 1'b1;

    task automatic check_core(input string when);
        if (!checks_on) return;
        if (core_in_reset) begin
            if (sym_ready !== 1'b0) fail($sformatf("sym_ready is %b during core reset (%s)", sym_ready, when));
            if (lbl_ready !== 1'b0) fail($sformatf("lbl_ready is %b during core reset (%s)", lbl_ready, when));
        end else begin
            if ($isunknown(sym_ready)) fail($sformatf("sym_ready unknown after core reset (%s)", when));
            if ($isunknown(lbl_ready)) fail($sformatf("lbl_ready unknown after core reset (%s)", when));
        end
    endtask

    task automatic check_bus(input string when);
        if (!checks_on) return;
        if (bus_in_reset) begin
            if (hreadyout !== 1'b1) fail($sformatf("hreadyout is %b during hresetn (%s)", hreadyout, when));
            if (hresp !== 1'b0) fail($sformatf("hresp is %b during hresetn (%s)", hresp, when));
            if (bus_reset_edge_seen && irq !== 1'b0) fail($sformatf("irq is %b during hresetn (%s)", irq, when));
        end else begin
            if ($isunknown(hreadyout)) fail($sformatf("hreadyout unknown after hresetn (%s)", when));
            if ($isunknown(hresp)) fail($sformatf("hresp unknown after hresetn (%s)", when));
            if ($isunknown(irq)) fail($sformatf("irq unknown after hresetn (%s)", when));
        end
    endtask

    always @(posedge core_clk) #1 check_core("after the core_clk edge");
    always @(negedge core_clk) check_core("before the core_clk edge");
    always @(posedge hclk) #1 check_bus("after the hclk edge");
    always @(negedge hclk) check_bus("before the hclk edge");

    // ready falls with the reset itself
    always @(negedge core_rst_n) #1 check_core("1 ps after core_rst_n fell");
    always @(negedge hresetn) #1 check_bus("1 ps after hresetn fell");

    // read data at the end of each OKAY read
    bit         read_in_data_phase = 1'b0;
    logic [11:0] read_address;
    int          reads_checked = 0;
    int          read_errors_seen = 0;

    always @(posedge hclk) begin
        if (hresetn && read_in_data_phase && hreadyout === 1'b1) begin
            if (hresp === 1'b0) begin
                reads_checked++;
                if ($isunknown(hrdata)) fail($sformatf("hrdata is %h in the OKAY read of 0x%03h", hrdata, read_address));
            end else begin
                read_errors_seen++;
                $display("ERROR response to the read of 0x%03h at %0t ps", read_address, $time);
            end
        end
        if (!hresetn) begin
            read_in_data_phase <= 1'b0;
        end else if (hreadyout === 1'b1) begin
            read_in_data_phase <= hsel && htrans[1] && !hwrite;
            read_address <= haddr;
        end
    end

    // AHB-Lite master, single transfers with x outside their phases
    task automatic bus_idle();
        hsel <= 1'b0;
        htrans <= 2'b00;
        haddr <= 'x;
        hwrite <= 1'bx;
        hsize <= 'x;
        hburst <= 'x;
        hprot <= 'x;
    endtask

    task automatic bus_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= address;
        hwrite <= write;
        hsize <= 3'b010;
        hburst <= 3'b000;
        hprot <= 4'b0011;
        @(posedge hclk);
        while (hreadyout !== 1'b1) @(posedge hclk);
        bus_idle();
        hwdata <= write ? data : 'x;
        @(posedge hclk);
        while (hreadyout !== 1'b1 && hresetn) @(posedge hclk);
        read_data = hrdata;
        error = hresp;
        hwdata <= 'x;
    endtask

    task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic error);
        bus_transfer(address, 1'b0, 'x, data, error);
    endtask

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic error;
        bus_transfer(address, 1'b1, data, unused, error);
    endtask

    // links idle, data x
    task automatic links_idle();
        sym_valid <= 1'b0;
        sym_start <= 1'bx;
        sym_data <= 'x;
        sym_tag <= 'x;
        lbl_valid <= 1'b0;
        lbl_data <= 'x;
        lbl_tag <= 'x;
    endtask

    // resets at their minimum lengths, released on a core_clk falling edge
    task automatic wait_cycles(input int core_count, input int bus_count);
        fork
            repeat (core_count) @(posedge core_clk);
            repeat (bus_count) @(posedge hclk);
        join
        @(negedge core_clk);
    endtask

    task automatic release_core();
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
    endtask

    task automatic release_bus();
        hresetn = 1'b1;
        bus_in_reset = 1'b0;
    endtask

    task automatic power_on(input string order);
        case (order)
            "together": begin
                wait_cycles(CORE_RESET_CORE_CYCLES, CORE_RESET_BUS_CYCLES);
                release_core();
                release_bus();
            end
            "bus_first": begin
                wait_cycles(CORE_RESET_CORE_CYCLES, CORE_RESET_BUS_CYCLES);
                release_bus();
                wait_cycles(0, 5);
                release_core();
            end
            "core_first": begin
                wait_cycles(CORE_RESET_CORE_CYCLES, CORE_RESET_BUS_CYCLES);
                release_core();
                wait_cycles(0, 5);
                release_bus();
            end
            default: $fatal(1, "XCHECK FAIL: unknown +order=%s", order);
        endcase
        $display("resets released (%s) at core cycle %0d, hclk cycle %0d", order, core_cycle, bus_cycle);
    endtask

    task automatic core_reset_alone();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        wait_cycles(CORE_RESET_CORE_CYCLES, CORE_RESET_BUS_CYCLES);
        release_core();
    endtask

    task automatic bus_reset_alone();
        @(negedge hclk);
        hresetn = 1'b0;
        wait_cycles(BUS_RESET_CORE_CYCLES, BUS_RESET_BUS_CYCLES);
        release_bus();
    endtask

    // symbol and label bursts
    task automatic symbol_burst(input logic [7:0] tag);
        int beat = 0;
        while (beat < 256) begin
            sym_valid <= 1'b1;
            sym_start <= (beat == 0);
            sym_tag <= tag;
            sym_data <= {$urandom, $urandom};
            @(posedge core_clk);
            if (sym_ready === 1'b1) beat++;
            if (!core_rst_n) break;
        end
        links_idle();
    endtask

    task automatic label_burst(input logic [7:0] tag);
        int beat = 0;
        while (beat < 256) begin
            lbl_valid <= 1'b1;
            lbl_tag <= tag;
            lbl_data <= 16'($urandom);
            @(posedge core_clk);
            if (lbl_ready === 1'b1) beat++;
            if (!core_rst_n) break;
        end
        links_idle();
    endtask

    // every register word of the map
    task automatic read_map(input string label);
        logic [31:0] data;
        logic error;
        int first = reads_checked;
        int first_errors = read_errors_seen;
        for (int address = 'h000; address < 'h600; address += 4) begin
            if (!(address < 'h144 || address >= 'h200)) continue;
            bus_read(12'(address), data, error);
        end
        $display("%s: %0d OKAY reads checked, %0d ERROR", label, reads_checked - first, read_errors_seen - first_errors);
    endtask

    task automatic wait_core_ready();
        logic [31:0] data;
        logic error;
        int tries = 0;
        do begin
            bus_read(12'h004, data, error);
            tries++;
            if (tries > 200) begin
                fail("CORE_RESET_DONE never set");
                return;
            end
        end while (data[5] !== 1'b1);
        bus_write(12'h004, 32'h20);
    endtask

    task automatic wait_links_ready();
        int cycles = 0;
        while (!(sym_ready === 1'b1 && lbl_ready === 1'b1)) begin
            @(posedge core_clk);
            cycles++;
            if (cycles > 4 * CLEAR_CYCLES + 100) begin
                fail("links not ready after the histogram clear");
                return;
            end
        end
    endtask

    string order = "together";
    logic [31:0] data;
    logic error;

    initial begin
        void'($value$plusargs("order=%s", order));
        void'($value$plusargs("seed=%d", seed));
        bus_offset_ps = $urandom(seed) % (2 * BUS_HALF_PS);
        $display("order %s, seed %0d, hclk offset %0d ps", order, seed, bus_offset_ps);

        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 'x;
        dither_phase = 1'b0;
        hwdata = 'x;
        links_idle();
        bus_idle();

        // resets fall 1 ps in, after every process waits on them
        #1;
        if (!$isunknown(start_probe)) begin
            $fatal(1, "XCHECK FAIL: registers did not start unknown, so the run proves nothing");
        end
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        checks_on = 1'b1;

        // power-on from x
        power_on(order);
        bus_read(12'h000, data, error);
        $display("ID read right after the release: %h", data);
        bus_read(12'h00C, data, error);
        bus_read(12'h080, data, error);
        wait_core_ready();
        bus_read(12'h000, data, error);
        if (data !== {16'h4C4D, 8'h02, 8'd4}) fail($sformatf("ID reads %h", data));
        wait_links_ready();
        read_map("after power-on");

        // interrupt on, traffic
        bus_write(12'h008, 32'h3F);
        fork
            symbol_burst(8'h11);
            begin
                repeat (300) @(posedge core_clk);
                label_burst(8'h11);
            end
        join
        read_map("after one burst");

        // core reset alone in mid-burst, then an access in the first cycle after it
        fork
            symbol_burst(8'h22);
            begin
                repeat (100) @(posedge core_clk);
                core_reset_alone();
            end
        join
        links_idle();
        bus_read(12'h080, data, error);
        wait_core_ready();
        wait_links_ready();
        read_map("after core reset alone");

        // hclk reset alone during a bridge access
        fork
            bus_read(12'h080, data, error);
            begin
                repeat (3) @(posedge hclk);
                bus_reset_alone();
            end
        join
        bus_idle();
        bus_read(12'h000, data, error);
        bus_read(12'h080, data, error);
        read_map("after hclk reset alone");

        repeat (20) @(posedge hclk);
        if (reads_checked == 0) fail("no read was checked");
        if (errors == 0) begin
            $display("XCHECK PASS: %0d reads checked, %0d ERROR reads, %0d core cycles", reads_checked, read_errors_seen, core_cycle);
        end else begin
            $fatal(1, "XCHECK FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(50_000_000);
        $fatal(1, "XCHECK FAIL: watchdog");
    end

endmodule
