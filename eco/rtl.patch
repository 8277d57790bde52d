--- a/rtl/rsw_tx.sv
+++ b/rtl/rsw_tx.sv
@@ -168,13 +168,16 @@
   end
 
   // FCT requests
+  // A request made while the transmit reset is seen is dropped. The crossing is cleared only
+  // once in a hold, so a request counted after that clear would be sent when the link is up
+  // again, on top of the credit granted anew.
   rsw_gray_count_crossing #(
     .WIDTH (4)
   ) u_fct_count (
     .clk_source        (clk_sys),
     .rst_source_n      (rst_sys_n),
     .source_clear      (link_source_clear),
-    .source_increment  (fct_request),
+    .source_increment  (fct_request && !tx_reset_seen),
     .source_count      (),
     .clk_destination   (clk_tx),
     .rst_destination_n (rst_tx_n),
