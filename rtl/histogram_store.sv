module histogram_store (
    input  logic             clk,
    input  logic             read_enable,
    input  logic [5:0]       read_addr,
    output logic [3:0][63:0] read_data,
    input  logic [3:0]       write_enable,
    input  logic [5:0]       write_addr,
    input  logic [63:0]      write_data
);

    // one bank per {I bin[0], Q bin[2]}, read address shared
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        fakeregfile_64x64 u_macro (
            .rclk     (clk),
            .ren_in   (read_enable),
            .raddr_in (read_addr),
            .rdata_out(read_data[bank]),
            .wclk     (clk),
            .wen_in   (write_enable[bank]),
            .waddr_in (write_addr),
            .wmask_in ({64{1'b1}}),
            .wdata_in (write_data)
        );
    end

endmodule
