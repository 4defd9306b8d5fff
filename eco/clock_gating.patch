diff -ruN a/rtl/srch_capture.sv b/rtl/srch_capture.sv
--- a/rtl/srch_capture.sv
+++ b/rtl/srch_capture.sv
@@ -24,6 +24,7 @@
   logic        wdata_clk;
   logic [63:0] wdata_q;
   logic        write_q;
+  logic        word_clk;
   logic [10:0] word_q;
 
   logic signed [7:0]  sample_i;
@@ -83,14 +84,25 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_q <= 1'b0;
-      word_q <= '0;
     end else begin
       write_q <= word_done;
-      if (capture_start) begin
-        word_q <= '0;
-      end else if (write_q) begin
-        word_q <= word_q + 11'd1;
-      end
+    end
+  end
+
+  srch_clock_gate u_gate_word (
+    .clk        (clk),
+    .enable     (capture_start | write_q),
+    .test_enable(scan_en),
+    .gated_clk  (word_clk)
+  );
+
+  always_ff @(posedge word_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      word_q <= '0;
+    end else if (capture_start) begin
+      word_q <= '0;
+    end else begin
+      word_q <= word_q + 11'd1;
     end
   end
 
diff -ruN a/rtl/srch_parser.sv b/rtl/srch_parser.sv
--- a/rtl/srch_parser.sv
+++ b/rtl/srch_parser.sv
@@ -90,6 +90,7 @@
 
   logic [4:0]  entry_slot;
   logic [31:0] entry_hit;
+  logic        named_clk;
   logic [31:0] named_q;
 
   logic        flags_clk;
@@ -323,7 +324,14 @@
     entry_hit[entry_slot] = 1'b1;
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  srch_clock_gate u_gate_named (
+    .clk        (clk),
+    .enable     (list_end_q | cell_entry_q),
+    .test_enable(scan_en),
+    .gated_clk  (named_clk)
+  );
+
+  always_ff @(posedge named_clk or negedge rst_n) begin
     if (!rst_n) begin
       named_q <= '0;
     end else if (list_end_q) begin
diff -ruN a/rtl/srch_rank.sv b/rtl/srch_rank.sv
--- a/rtl/srch_rank.sv
+++ b/rtl/srch_rank.sv
@@ -30,6 +30,7 @@
     logic [4:0] offset;
   } record_t;
 
+  logic             valid_clk;
   logic [DEPTH-1:0] valid_q;
   logic             report_q;
   record_t          incoming;
@@ -50,22 +51,37 @@
     end
   end
 
-  // valid bits and report state
-  always_ff @(posedge clk or negedge rst_n) begin
+  // valid bits
+  srch_clock_gate u_gate_valid (
+    .clk        (clk),
+    .enable     (wake_start | entry_valid | rank_pop),
+    .test_enable(scan_en),
+    .gated_clk  (valid_clk)
+  );
+
+  always_ff @(posedge valid_clk or negedge rst_n) begin
     if (!rst_n) begin
       valid_q <= '0;
-      report_q <= 1'b0;
     end else if (wake_start) begin
       valid_q <= '0;
-      report_q <= 1'b0;
     end else if (entry_valid) begin
       valid_q <= {valid_q[DEPTH-2:0], 1'b1};
-      report_q <= entry_final;
     end else if (rank_pop) begin
       valid_q <= {1'b0, valid_q[DEPTH-1:1]};
     end
   end
 
+  // report state
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      report_q <= 1'b0;
+    end else if (wake_start) begin
+      report_q <= 1'b0;
+    end else if (entry_valid) begin
+      report_q <= entry_final;
+    end
+  end
+
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(entry_valid && rank_pop))
   else $error("rank insertion during report");
 
