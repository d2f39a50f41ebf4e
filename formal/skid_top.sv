// symbol input and burst write control with every other input free
module skid_top (
    input logic        clk,
    input logic        rst_n,
    input logic        sym_valid,
    input logic [63:0] sym_data,
    input logic        sym_start,
    input logic [7:0]  sym_tag,
    input logic        links_enable,
    input logic        cfg_pilot_mode,
    input logic [3:0]  cfg_decim,
    input logic        stamp_guard,
    input logic [7:0]  stamp_seq,
    input logic        start_allowed,
    input logic [7:0]  hist_seq,
    input logic [1:0]  buffer_free
);

    logic        sym_ready;
    logic        head_valid;
    logic        head_first;
    logic        head_pilot;
    logic        head_take;
    logic [7:0]  head_index;
    logic [7:0]  head_tag;
    logic [7:0]  head_seq;
    logic [63:0] head_data;
    logic        start_seen;
    logic        start_any;
    logic        record_insert;
    logic        holds_current;
    logic        burst_accepted;
    logic        burst_discarded;
    logic [7:0]  start_tag;
    logic [7:0]  record_seq;
    logic        assign_valid;
    logic        assign_buffer;
    logic        complete_valid;
    logic        complete_buffer;
    logic [1:0]  write_enable;
    logic [7:0]  write_address;
    logic [63:0] write_data;

    symbol_input u_input (.*);
    burst_write_control u_write (.*);

endmodule
