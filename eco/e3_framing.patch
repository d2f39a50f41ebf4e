The derivative's capture as released in e3 1.1: a burst start taken inside a burst leaves the tag table as it is.
Written by git diff 8f1f513 1e07110 -- rtl/. The three-engine source applied it to its copy of rtl/ up to commit
9b7c4f8, where make e3-final builds release e3 1.1; it stays here outside the build and CI. Patch skips these lines.

diff --git a/rtl/capture.sv b/rtl/capture.sv
index fd2e3b8..0c10d75 100644
--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -56,7 +56,6 @@ module capture #(
     logic [63:0] head_data;
     logic        head_take;
     logic        start_seen;
-    logic        start_any;
     logic [7:0]  start_tag;
     logic        record_insert;
     logic [7:0]  record_seq_in;
@@ -182,7 +181,6 @@ module capture #(
         .head_data      (head_data),
         .head_take      (head_take),
         .start_seen     (start_seen),
-        .start_any      (start_any),
         .start_tag      (start_tag),
         .record_insert  (record_insert),
         .record_seq     (record_seq_in),
@@ -228,7 +226,7 @@ module capture #(
         .drain_done          (drain_done),
         .drain_done_buffer   (drain_done_buffer),
         .release_phase       (release_phase),
-        .start_any           (start_any),
+        .start_seen          (start_seen),
         .start_tag           (start_tag),
         .record_insert       (record_insert),
         .record_seq_in       (record_seq_in),
diff --git a/rtl/symbol_input.sv b/rtl/symbol_input.sv
index fc2536b..217c7fa 100644
--- a/rtl/symbol_input.sv
+++ b/rtl/symbol_input.sv
@@ -22,7 +22,6 @@ module symbol_input (
     output logic [63:0] head_data,
     input  logic        head_take,
     output logic        start_seen,
-    output logic        start_any,
     output logic [7:0]  start_tag,
     output logic        record_insert,
     output logic [7:0]  record_seq,
@@ -149,7 +148,6 @@ module symbol_input (
     end
 
     assign start_seen = first;
-    assign start_any = beat && pin_start;
     assign start_tag = pin_tag;
     assign record_insert = first && !keep_new && !cfg_pilot_mode;
     assign record_seq = stamp_seq;
diff --git a/rtl/tag_table.sv b/rtl/tag_table.sv
index b96b3bb..fa2491b 100644
--- a/rtl/tag_table.sv
+++ b/rtl/tag_table.sv
@@ -17,7 +17,7 @@ module tag_table #(
     input  logic                         drain_done,
     input  logic                         drain_done_buffer,
     input  logic [1:0]                   release_phase,
-    input  logic                         start_any,
+    input  logic                         start_seen,
     input  logic [7:0]                   start_tag,
     input  logic                         record_insert,
     input  logic [7:0]                   record_seq_in,
@@ -160,7 +160,7 @@ module tag_table #(
 
     // discarded bursts by tag
     assign insert_select = record_insert ? (256'd1 << start_tag) : 256'd0;
-    assign clear_select = (record_consume ? (256'd1 << lookup_tag) : 256'd0) | (start_any ? (256'd1 << start_tag) : 256'd0);
+    assign clear_select = (record_consume ? (256'd1 << lookup_tag) : 256'd0) | (start_seen ? (256'd1 << start_tag) : 256'd0);
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -208,7 +208,7 @@ module tag_table #(
                 record_seq[i] <= record_seq_in;
             end else if (record_consume && record_match[i]) begin
                 record_valid[i] <= 1'b0;
-            end else if (start_any && (record_tag[i] == start_tag)) begin
+            end else if (start_seen && (record_tag[i] == start_tag)) begin
                 record_valid[i] <= 1'b0;
             end else if (!record_relevant[i]) begin
                 record_valid[i] <= 1'b0;
