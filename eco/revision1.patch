Interface revision 1 from the current RTL: eco/rtl.patch reversed, written by
  diff -u --label a/rtl/ahb_slave.sv --label b/rtl/ahb_slave.sv REVISION2 REVISION1
on the ahb_slave.sv of the two revisions; patch skips these lines.

--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -25,8 +25,7 @@
     input  logic [5:0]  event_toggle
 );
 
-    // interface revision 2
-    localparam logic [31:0] ID_VALUE = {16'h4C4D, 8'h02, 8'(ENGINES)};
+    localparam logic [31:0] ID_VALUE = {16'h4C4D, 8'h01, 8'(ENGINES)};
 
     // crossings from the core domain
     logic       core_active;
@@ -204,30 +203,27 @@
     assign armed = core_active && (active_history == 3'b111);
     assign event_pulse = armed ? (toggle_delayed ^ toggle_delayed2) : 6'd0;
 
-    // interrupt registers, IRQ_TEST at index 4
+    // interrupt registers
     logic       write_status;
     logic       write_enable;
-    logic       write_test;
     logic [5:0] irq_status;
     logic [5:0] irq_enable;
     logic [5:0] status_next;
     logic [5:0] enable_next;
 
-    assign status_next = (irq_status & ~(write_status ? hwdata[5:0] : 6'd0)) | event_pulse | (write_test ? hwdata[5:0] : 6'd0);
+    assign status_next = (irq_status & ~(write_status ? hwdata[5:0] : 6'd0)) | event_pulse;
     assign enable_next = write_enable ? hwdata[5:0] : irq_enable;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             write_status <= 1'b0;
             write_enable <= 1'b0;
-            write_test <= 1'b0;
             irq_status <= '0;
             irq_enable <= '0;
             irq <= 1'b0;
         end else begin
             write_status <= local_access && local_write && (local_index == 4'd1);
             write_enable <= local_access && local_write && (local_index == 4'd2);
-            write_test <= local_access && local_write && (local_index == 4'd4);
             irq_status <= status_next;
             irq_enable <= enable_next;
             irq <= |(status_next & enable_next);
