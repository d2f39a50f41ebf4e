module line_monitor_e3_tb;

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

    line_monitor_e3 dut (.*);

    bench_harness #(
        .ENGINES(3)
    ) bench (.*);

endmodule
