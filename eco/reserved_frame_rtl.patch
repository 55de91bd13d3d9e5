--- a/rtl/sardinella_parser.sv
+++ b/rtl/sardinella_parser.sv
@@ -36,6 +36,7 @@
     localparam logic [1:0] BEAT_HEADER   = 2'd0;
     localparam logic [1:0] BEAT_VOLTAGE  = 2'd1;
     localparam logic [1:0] BEAT_CONFIG   = 2'd2;
+    localparam logic [1:0] BEAT_RESERVED = 2'd3;
 
     logic        frame_active_q;
     logic [2:0]  beat_count_q;
@@ -76,10 +77,12 @@
     assign beat_pop     = pop_header || pop_other;
     assign load_voltage = pop_other && (beat_type == BEAT_VOLTAGE) && frame_active_q;
 
-    // Reserved beats fill idle cycles on the link, so they are dropped
-    // without an error.
+    // Reserved beats fill idle cycles between frames. One inside an open
+    // frame means that the framer has slipped, so it sets the error flag,
+    // while the frame goes on.
     assign discard = pop_other
-                  && (((beat_type == BEAT_VOLTAGE) && !frame_active_q)
+                  && (((beat_type == BEAT_RESERVED) && frame_active_q)
+                   || ((beat_type == BEAT_VOLTAGE) && !frame_active_q)
                    || ((beat_type == BEAT_CONFIG) && opcode_unused));
 
     // A header ahead of the eighth voltage beat is left in the buffer and
