--- a/rtl/srch_ecio.sv
+++ b/rtl/srch_ecio.sv
@@ -67,8 +67,8 @@
     if (peak_energy == 24'd0 || io_sum == 28'd0) begin
       ecio = 10'h200;
     end else begin
-      // 25 scales the peak against the mean sample power
-      ecio = {2'b00, peak_log} - {2'b00, io_log} + 10'd25;
+      // 33 scales the peak against the mean sample power
+      ecio = {2'b00, peak_log} - {2'b00, io_log} + 10'd33;
     end
   end
 
--- a/rtl/srch_reset_sync.sv
+++ b/rtl/srch_reset_sync.sv
@@ -20,8 +20,11 @@
     stage4_q <= stage3_q;
   end
 
+  // the ports open only after the clear is released, so that no port register loads 1
+  // at the edge where the clear starts
+  assign port_enable = scan_mode | (stage2_q & stage3_q & stage4_q);
+
   // scan test drives the reset straight from the pin
-  assign port_enable = scan_mode | stage2_q;
   assign rst_sync_n = scan_mode ? rst_n : stage4_q;
 
 endmodule
