--- a/rtl/rsw_slice.sv
+++ b/rtl/rsw_slice.sv
@@ -189,11 +189,13 @@
     end
   end
 
+  // A character is lost when it comes outside Run, while a closing EEP is owed, or when it finds
+  // no room (no write slot with four queued, or 1024 words held). Each loss is counted.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drop_event <= 1'b0;
     end else begin
-      drop_event <= input_valid & (!link_run | close_owed);
+      drop_event <= input_valid & (!link_run | close_owed | !room);
     end
   end
 
