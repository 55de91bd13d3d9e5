--- a/tb/sardinella_model.sv
+++ b/tb/sardinella_model.sv
@@ -220,11 +220,14 @@
             error_pending = 1'b1;
         endfunction
 
-        // From release 1.1 a reserved beat fills an idle cycle of the link: it
-        // is discarded, an open frame continues, and the error flag stays as
-        // it was.
+        // A reserved beat is idle fill between frames. Inside an open frame it
+        // means that the framer has slipped, so it sets the error flag, and the
+        // frame continues.
         function void reserved_beat();
             beats_discarded++;
+            if (frame_open) begin
+                error_pending = 1'b1;
+            end
         endfunction
 
         function void abandon_frame();
--- a/tb/sardinella_epic_tb.sv
+++ b/tb/sardinella_epic_tb.sv
@@ -1918,11 +1918,11 @@
     // Malformed streams
     // ------------------------------------------------------------------------
 
-    // Each flagged event is sent after the previous image's header has
-    // arrived and before the last frame of its own integration, so the image
-    // it belongs to does not depend on the block's latency. Reserved beats
-    // keep to the same rule: from release 1.1 they flag nothing, and a block
-    // that still flagged them would show it in a known image. Every image's
+    // Each event is sent after the previous image's header has arrived and
+    // before the last frame of its own integration, so the image it belongs
+    // to does not depend on the block's latency. Reserved beats keep to the
+    // same rule whether they flag or not, so a block that flags one outside a
+    // frame, or misses one inside, shows it in a known image. Every image's
     // error flag is checked on its own as its header arrives.
     task automatic run_malformed();
         int images;
@@ -1964,7 +1964,7 @@
         // reserved beats inside an open frame, right after the header, between
         // voltage beats and before the eighth: the frame continues and is
         // counted, or this image never forms
-        expect_error(images, 1'b0, "reserved beats inside an open frame");
+        expect_error(images, 1'b1, "reserved beats inside an open frame");
         random_frame();
         send_header(2, 2);
         for (int b = 0; b < 8; b++) begin
@@ -1979,7 +1979,7 @@
         images++;
 
         // reserved beats back to back, as idle fill between frames and inside one
-        expect_error(images, 1'b0, "reserved beats back to back");
+        expect_error(images, 1'b1, "reserved beats back to back");
         for (int k = 0; k < 12; k++) begin
             send_beat(BEAT_RESERVED, {$urandom, $urandom});
         end
@@ -1998,6 +1998,74 @@
         wait_word(images, 1);
         images++;
 
+        // one reserved beat right after a header
+        expect_error(images, 1'b1, "reserved beat right after a header");
+        random_frame();
+        send_header(4, 1);
+        send_beat(BEAT_RESERVED, {$urandom, $urandom});
+        for (int b = 0; b < 8; b++) begin
+            send_beat(BEAT_VOLTAGE, frame_beats[b]);
+        end
+        random_frame();
+        send_frame(4, 2);
+        wait_word(images, 1);
+        images++;
+
+        // one reserved beat behind the eighth voltage beat, no header waiting
+        expect_error(images, 1'b0, "reserved beat after the eighth voltage beat");
+        random_frame();
+        send_frame(5, 3);
+        send_beat(BEAT_RESERVED, {$urandom, $urandom});
+        wait_core(200);
+        random_frame();
+        send_frame(5, 0);
+        wait_word(images, 1);
+        images++;
+
+        // one reserved beat between the fourth and fifth voltage beats
+        expect_error(images, 1'b1, "reserved beat between voltage beats");
+        random_frame();
+        send_header(6, 0);
+        for (int b = 0; b < 8; b++) begin
+            if (b == 4) begin
+                send_beat(BEAT_RESERVED, {$urandom, $urandom});
+            end
+            send_beat(BEAT_VOLTAGE, frame_beats[b]);
+        end
+        random_frame();
+        send_frame(6, 1);
+        wait_word(images, 1);
+        images++;
+
+        // one reserved beat between frames, the parser idle on both sides
+        expect_error(images, 1'b0, "reserved beat between frames, parser idle");
+        random_frame();
+        send_frame(7, 2);
+        wait_core(200);
+        send_beat(BEAT_RESERVED, {$urandom, $urandom});
+        wait_core(200);
+        random_frame();
+        send_frame(7, 3);
+        wait_word(images, 1);
+        images++;
+
+        // one reserved beat inside a frame that an early header then abandons
+        expect_error(images, 1'b1, "reserved beat inside an abandoned frame");
+        uniform_frame(-8, 7);
+        send_header(1, 1);
+        for (int b = 0; b < 5; b++) begin
+            if (b == 3) begin
+                send_beat(BEAT_RESERVED, {$urandom, $urandom});
+            end
+            send_beat(BEAT_VOLTAGE, frame_beats[b]);
+        end
+        random_frame();
+        send_frame(1, 2);
+        random_frame();
+        send_frame(1, 3);
+        wait_word(images, 1);
+        images++;
+
         // unused opcodes inside an open frame, which continues
         expect_error(images, 1'b1, "unused opcodes inside an open frame");
         random_frame();
@@ -2086,9 +2154,9 @@
         random_frame();
         send_frame(6, 0);
 
-        expected_images   = 12;
-        expected_received = 12;
-        expected_errors   = 5;
+        expected_images   = 17;
+        expected_received = 17;
+        expected_errors   = 10;
     endtask
 
     // ------------------------------------------------------------------------
@@ -2271,8 +2339,8 @@
         if (error_checks != error_expected.num()) begin
             fail($sformatf("%0d of %0d expected error flags checked", error_checks, error_expected.num()));
         end
-        if (test_name == "malformed" && model.frames_abandoned != 3) begin
-            fail($sformatf("bench: %0d frames abandoned, expected 3", model.frames_abandoned));
+        if (test_name == "malformed" && model.frames_abandoned != 4) begin
+            fail($sformatf("bench: %0d frames abandoned, expected 4", model.frames_abandoned));
         end
         if (test_name == "malformed" && model.frames_completed != 2 * expected_images) begin
             fail($sformatf("bench: %0d frames completed, expected %0d", model.frames_completed, 2 * expected_images));
