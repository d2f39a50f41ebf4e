module ahb_slave #(
    parameter int ENGINES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hresetn,
    input  logic        core_rst_n,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,
    output logic        irq,
    output logic        br_req,
    output logic        br_write,
    output logic [11:2] br_addr,
    output logic [31:0] br_wdata,
    input  logic        br_ack,
    input  logic [31:0] br_rdata,
    input  logic [5:0]  event_toggle
);

    // interface revision 2
    localparam logic [31:0] ID_VALUE = {16'h4C4D, 8'h02, 8'(ENGINES)};

    // crossings from the core domain
    logic       core_active;
    logic       ack_sync;
    logic [5:0] toggle_sync;

    sync_2ff #(
        .WIDTH(1)
    ) u_core_active_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (core_rst_n),
        .q    (core_active)
    );

    sync_2ff #(
        .WIDTH(1)
    ) u_ack_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (br_ack),
        .q    (ack_sync)
    );

    sync_2ff #(
        .WIDTH(6)
    ) u_event_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (event_toggle),
        .q    (toggle_sync)
    );

    // address phase
    logic transfer;
    logic core_space;
    logic bad_access;
    logic start_error;
    logic start_core;
    logic start_local;

    assign transfer = hsel && hready && ((htrans == 2'b10) || (htrans == 2'b11));
    assign core_space = (haddr[11:6] != 6'd0);
    assign bad_access = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || (core_space && !core_active);
    assign start_error = transfer && bad_access;
    assign start_core = transfer && !bad_access && core_space;
    assign start_local = transfer && !bad_access && !core_space;

    // a transfer can start while the synchronized reset is still low, because hresetn rises
    // synchronously to hclk. It is held and served in the first cycle out of reset.
    logic        transfer_held;
    logic [11:0] held_addr;
    logic        held_write;
    logic [2:0]  held_size;
    logic        held_serve;
    logic        held_error;
    logic        held_local;

    always_ff @(posedge clk or negedge hresetn) begin
        if (!hresetn) begin
            transfer_held <= 1'b0;
        end else begin
            transfer_held <= !rst_n && (transfer_held || transfer);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n && !transfer_held) begin
            held_addr <= haddr;
            held_write <= hwrite;
            held_size <= hsize;
        end
    end

    // core_active is still low in that cycle, so a held core access is an error
    assign held_serve = transfer_held && rst_n;
    assign held_error = held_serve && ((held_size != 3'b010) || (held_addr[1:0] != 2'b00) || (held_addr[11:6] != 6'd0));
    assign held_local = held_serve && !held_error;

    // local register access, from the pins or held
    logic       local_access;
    logic       local_write;
    logic [3:0] local_index;

    assign local_access = start_local || held_local;
    assign local_write = held_serve ? held_write : hwrite;
    assign local_index = held_serve ? held_addr[5:2] : haddr[5:2];

    // core access in its data phase
    logic core_pending;
    logic core_done;
    logic core_abort;
    logic error_first;

    assign core_done = core_pending && br_req && ack_sync;
    assign core_abort = core_pending && !core_active && !core_done;
    assign error_first = hresp && !hreadyout;

    // response flops drop with hresetn itself
    always_ff @(posedge clk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else if (!rst_n) begin
            hreadyout <= !(transfer_held || transfer);
            hresp <= 1'b0;
        end else if (error_first) begin
            hreadyout <= 1'b1;
            hresp <= 1'b1;
        end else if (core_pending) begin
            hreadyout <= core_done;
            hresp <= core_abort;
        end else if (start_error || held_error) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
        end else begin
            hreadyout <= !start_core;
            hresp <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_pending <= 1'b0;
        end else if (core_pending) begin
            core_pending <= !(core_done || core_abort);
        end else begin
            core_pending <= start_core;
        end
    end

    // bridge request; address and data stay put while br_req is high
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            br_req <= 1'b0;
        end else if (br_req) begin
            br_req <= !(ack_sync || !core_active);
        end else begin
            br_req <= core_pending && !ack_sync && core_active;
        end
    end

    always_ff @(posedge clk) begin
        if (start_core) begin
            br_write <= hwrite;
            br_addr <= haddr[11:2];
        end
    end

    always_ff @(posedge clk) begin
        if (core_pending && !br_req) begin
            br_wdata <= hwdata;
        end
    end

    // events seen only while the core domain is steadily out of reset
    logic [5:0] toggle_delayed;
    logic [5:0] toggle_delayed2;
    logic [2:0] active_history;
    logic       armed;
    logic [5:0] event_pulse;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            toggle_delayed <= '0;
            toggle_delayed2 <= '0;
            active_history <= '0;
        end else begin
            toggle_delayed <= toggle_sync;
            toggle_delayed2 <= toggle_delayed;
            active_history <= {active_history[1:0], core_active};
        end
    end

    assign armed = core_active && (active_history == 3'b111);
    assign event_pulse = armed ? (toggle_delayed ^ toggle_delayed2) : 6'd0;

    // interrupt registers, IRQ_TEST at index 4
    logic       write_status;
    logic       write_enable;
    logic       write_test;
    logic [5:0] irq_status;
    logic [5:0] irq_enable;
    logic [5:0] status_next;
    logic [5:0] enable_next;

    assign status_next = (irq_status & ~(write_status ? hwdata[5:0] : 6'd0)) | event_pulse | (write_test ? hwdata[5:0] : 6'd0);
    assign enable_next = write_enable ? hwdata[5:0] : irq_enable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_status <= 1'b0;
            write_enable <= 1'b0;
            write_test <= 1'b0;
            irq_status <= '0;
            irq_enable <= '0;
            irq <= 1'b0;
        end else begin
            write_status <= local_access && local_write && (local_index == 4'd1);
            write_enable <= local_access && local_write && (local_index == 4'd2);
            write_test <= local_access && local_write && (local_index == 4'd4);
            irq_status <= status_next;
            irq_enable <= enable_next;
            irq <= |(status_next & enable_next);
        end
    end

    // read data, local registers as they stand after this edge
    logic [31:0] local_word;

    always_comb begin
        case (local_index)
            4'd0: local_word = ID_VALUE;
            4'd1: local_word = {26'd0, status_next};
            4'd2: local_word = {26'd0, enable_next};
            4'd3: local_word = {31'd0, core_active};
            default: local_word = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hrdata <= '0;
        end else if (core_done) begin
            hrdata <= br_rdata;
        end else if (local_access && !local_write) begin
            hrdata <= local_word;
        end
    end

    // assertions wait for this domain's first reset, since a random start leaves every flop undefined before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // the held transfer's data phase waits, and no other transfer can start meanwhile
    assert property (@(posedge clk) disable iff (!hresetn || !reset_seen) !transfer_held || (!hreadyout && !hresp));
    assert property (@(posedge clk) disable iff (!hresetn || !reset_seen) !held_serve || (!core_active && !transfer));

endmodule
