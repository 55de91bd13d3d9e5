--- a/rtl/sardinella_parser.sv
+++ b/rtl/sardinella_parser.sv
@@ -36,7 +36,6 @@
     localparam logic [1:0] BEAT_HEADER   = 2'd0;
     localparam logic [1:0] BEAT_VOLTAGE  = 2'd1;
     localparam logic [1:0] BEAT_CONFIG   = 2'd2;
-    localparam logic [1:0] BEAT_RESERVED = 2'd3;
 
     logic        frame_active_q;
     logic [2:0]  beat_count_q;
@@ -77,9 +76,10 @@
     assign beat_pop     = pop_header || pop_other;
     assign load_voltage = pop_other && (beat_type == BEAT_VOLTAGE) && frame_active_q;
 
+    // Reserved beats fill idle cycles on the link, so they are dropped
+    // without an error.
     assign discard = pop_other
-                  && ((beat_type == BEAT_RESERVED)
-                   || ((beat_type == BEAT_VOLTAGE) && !frame_active_q)
+                  && (((beat_type == BEAT_VOLTAGE) && !frame_active_q)
                    || ((beat_type == BEAT_CONFIG) && opcode_unused));
 
     // A header ahead of the eighth voltage beat is left in the buffer and
