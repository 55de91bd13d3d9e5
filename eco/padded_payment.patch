diff --git a/rtl/sardinella_output_port.sv b/rtl/sardinella_output_port.sv
index 772b074..dbf5417 100644
--- a/rtl/sardinella_output_port.sv
+++ b/rtl/sardinella_output_port.sv
@@ -88,11 +88,10 @@ module sardinella_output_port (
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            position          <= '0;
-            padding           <= 1'b0;
-            header_shown      <= 1'b0;
-            header_accepted_q <= 1'b0;
-            running_q         <= 1'b0;
+            position     <= '0;
+            padding      <= 1'b0;
+            header_shown <= 1'b0;
+            running_q    <= 1'b0;
         end else begin
             if (take_pad || take_fifo) begin
                 position <= (position == LAST_WORD) ? '0 : position + 1'b1;
@@ -100,9 +99,8 @@ module sardinella_output_port (
             if (load) begin
                 header_shown <= take_fifo && is_header;
             end
-            padding           <= padding_next;
-            header_accepted_q <= out_valid && out_ready && header_shown;
-            running_q         <= 1'b1;
+            padding      <= padding_next;
+            running_q    <= 1'b1;
         end
     end
 
@@ -112,6 +110,14 @@ module sardinella_output_port (
     // paid once a header carrying it is accepted, since an output reset
     // discards a header that is only presented. Only both resets together
     // clear it otherwise.
+    //
+    // The acceptance is held one edge for the flag. It has no reset either,
+    // so that an output reset between the acceptance and the next edge
+    // leaves the payment in place; in reset it loads 0 from out_valid.
+    always_ff @(posedge clk) begin
+        header_accepted_q <= out_valid && out_ready && header_shown;
+    end
+
     sardinella_sync #(
         .WIDTH (1)
     ) u_core_reset_sync (
