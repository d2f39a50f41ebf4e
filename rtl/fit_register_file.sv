module fit_register_file #(
    parameter int REGISTERS = 32,
    parameter int ADDRESS_BITS = $clog2(REGISTERS)
) (
    input  logic                    clk,
    input  logic                    write_enable,
    input  logic [ADDRESS_BITS-1:0] write_address,
    input  logic [31:0]             write_data,
    input  logic [ADDRESS_BITS-1:0] read_address_a,
    input  logic [ADDRESS_BITS-1:0] read_address_b,
    input  logic [ADDRESS_BITS-1:0] read_address_c,
    output logic [31:0]             read_data_a,
    output logic [31:0]             read_data_b,
    output logic [31:0]             read_data_c
);

    // no reset: the program writes every register before it reads it
    logic [31:0] registers [REGISTERS];

    always_ff @(posedge clk) begin
        if (write_enable) begin
            registers[write_address] <= write_data;
        end
    end

    assign read_data_a = registers[read_address_a];
    assign read_data_b = registers[read_address_b];
    assign read_data_c = registers[read_address_c];

endmodule
