`timescale 1ns / 1ps

module scan_shift;

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        hclk = 1'b0;
    logic        hresetn = 1'b1;
    logic        sym_valid = 1'b0;
    logic        sym_ready;
    logic [63:0] sym_data = '0;
    logic        sym_start = 1'b0;
    logic [7:0]  sym_tag = '0;
    logic        lbl_valid = 1'b0;
    logic        lbl_ready;
    logic [15:0] lbl_data = '0;
    logic [7:0]  lbl_tag = '0;
    logic        dither_phase = 1'b0;
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = '0;
    logic [2:0]  hburst = '0;
    logic [3:0]  hprot = '0;
    logic [31:0] hwdata = '0;
    logic        hready = 1'b1;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;
    logic        irq;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    line_monitor dut (.*);

    // both clocks at the 100 MHz shift rate, rising at 5 ns and 7.5 ns into each cycle
    initial begin
        forever begin
            #5 core_clk = 1'b1;
            #5 core_clk = 1'b0;
        end
    end

    initial begin
        #2.5;
        forever begin
            #5 hclk = 1'b1;
            #5 hclk = 1'b0;
        end
    end

    // scan_in changes at 1 ns and scan_out is read at 4 ns, ahead of both edges,
    // so a chain of N flops returns in cycle k what went in at cycle k - N
    int unsigned cycles;
    int unsigned seed;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("seed=%d", seed)) begin
            $fatal(1, "scan_shift needs +cycles and +seed");
        end
        void'($urandom(seed));
        for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
            #1 scan_in = 16'($urandom);
            #3 $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
            #6;
        end
        $display("SHIFT END %0d", cycles);
        $finish;
    end

endmodule
