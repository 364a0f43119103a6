diff --git a/rtl/fcm_core.sv b/rtl/fcm_core.sv
index 9c13f57..6b12d79 100644
--- a/rtl/fcm_core.sv
+++ b/rtl/fcm_core.sv
@@ -266,6 +266,7 @@ module fcm_core
     .clear_index         (clear_index),
     .request_valid       (result_valid),
     .request_class       (result_class),
+    .request_errored     (result_set[0]),
     .request_destination (result_destination),
     .request_source      (result_source),
     .request_length      (result_length),
diff --git a/rtl/fcm_flow_table.sv b/rtl/fcm_flow_table.sv
index 5ad217e..af658c5 100644
--- a/rtl/fcm_flow_table.sv
+++ b/rtl/fcm_flow_table.sv
@@ -10,6 +10,7 @@ module fcm_flow_table
 
   input  logic                   request_valid,
   input  logic [1:0]             request_class,
+  input  logic                   request_errored,
   input  logic [23:0]            request_destination,
   input  logic [23:0]            request_source,
   input  logic [LENGTH_BITS-1:0] request_length,
@@ -45,6 +46,7 @@ module fcm_flow_table
   logic                   write_q;
   logic [8:0]             index_q;
   logic [1:0]             class_q;
+  logic                   errored_q;
   logic [23:0]            destination_q;
   logic [23:0]            source_q;
   logic [LENGTH_BITS-1:0] length_q;
@@ -73,6 +75,7 @@ module fcm_flow_table
     if (!rst_n) begin
       index_q <= '0;
       class_q <= '0;
+      errored_q <= 1'b0;
       destination_q <= '0;
       source_q <= '0;
       length_q <= '0;
@@ -80,6 +83,7 @@ module fcm_flow_table
     end else if (request_valid) begin
       index_q <= flow_hash;
       class_q <= request_class;
+      errored_q <= request_errored;
       destination_q <= request_destination;
       source_q <= request_source;
       length_q <= request_length;
@@ -141,14 +145,21 @@ module fcm_flow_table
   logic [31:0] frames_write_data;
   logic [31:0] words_write_data;
 
-  assign tag_write = clear_active || write_q;
+  // Revision 2: an errored frame that misses its entry leaves it as it was.
+  // The write stage keeps the update unless the frame is errored and missed
+  // the tag; the address, the data and the retire still follow write_q.
+  logic write_kept;
+  logic tag_miss_q;
+
+  assign write_kept = write_q && !(errored_q && tag_miss_q);
+  assign tag_write = clear_active || write_kept;
   assign tag_enable = tag_write || issue_q || snapshot_issue;
   assign tag_address = clear_active ? clear_index : ((issue_q || write_q) ? index_q : read_entry);
   assign tag_write_data = clear_active ? 64'd0 : {13'd0, 1'b1, class_q, destination_q, source_q};
 
   assign count_read = issue_q || snapshot_issue;
   assign count_read_address = issue_q ? index_q : read_entry;
-  assign count_write = clear_active || write_q;
+  assign count_write = clear_active || write_kept;
   assign count_write_address = clear_active ? clear_index : index_q;
   assign frames_write_data = clear_active ? 32'd0 : frames_new;
   assign words_write_data = clear_active ? 32'd0 : words_new_q;
@@ -215,6 +226,11 @@ module fcm_flow_table
     end
   end
 
+  // The tag compare of the merge stage is held into the write stage.
+  always_ff @(posedge clk) begin
+    tag_miss_q <= !flow_hit;
+  end
+
   assign frames_new = {frames_high_q + 16'(frames_carry_q), frames_low_q};
 
   assign retire = write_q;
diff --git a/rtl/fcm_pkg.sv b/rtl/fcm_pkg.sv
index 7db480f..4156d4e 100644
--- a/rtl/fcm_pkg.sv
+++ b/rtl/fcm_pkg.sv
@@ -46,7 +46,7 @@ package fcm_pkg;
   localparam logic [15:0] ADDR_TERMS = 16'h0100;      // 4 words a term
   localparam logic [15:0] ADDR_COUNTERS = 16'h1000;   // {kind, set[2:0], rule[5:0]}
   localparam logic [15:0] ADDR_FLOWS = 16'h4000;      // 4 words an entry
-  localparam logic [31:0] CHIP_ID = 32'h4643_4D01;
+  localparam logic [31:0] CHIP_ID = 32'h4643_4D02;   // revision 2 in the low byte
 
   // CLEAR SWEEP
   localparam int FLOW_ENTRIES = 512;
