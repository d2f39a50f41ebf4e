module burst_buffer (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [63:0] read_data
);

    fakeram_256x64 u_ram (
        .clk    (clk),
        .ce_in  (write_enable || read_enable),
        .we_in  (write_enable),
        .addr_in(write_enable ? write_address : read_address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
