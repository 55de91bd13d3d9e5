--- a/tb/sardinella_model.sv
+++ b/tb/sardinella_model.sv
@@ -210,6 +210,7 @@
                 BEAT_HEADER:   open_frame(data);
                 BEAT_VOLTAGE:  voltage_beat(data);
                 BEAT_CONFIG:   config_beat(data);
+                BEAT_RESERVED: reserved_beat();
                 default:       discard_beat();
             endcase
         endfunction
@@ -219,6 +220,13 @@
             error_pending = 1'b1;
         endfunction
 
+        // From release 1.1 a reserved beat fills an idle cycle of the link: it
+        // is discarded, an open frame continues, and the error flag stays as
+        // it was.
+        function void reserved_beat();
+            beats_discarded++;
+        endfunction
+
         function void abandon_frame();
             frames_abandoned++;
             frame_open    = 1'b0;
--- a/tb/sardinella_epic_tb.sv
+++ b/tb/sardinella_epic_tb.sv
@@ -301,6 +301,18 @@
     int          presented_image  = -1;
     real         presented_time   = 0.0;
 
+    // Error flag that a run expects in the header of an image, by image
+    // ordinal, with the case it stands for. It is checked as each header
+    // arrives, apart from the model's header word.
+    bit          error_expected [int];
+    string       error_case     [int];
+    int          error_checks     = 0;
+
+    function automatic void expect_error(int ordinal, bit error, string what);
+        error_expected[ordinal] = error;
+        error_case[ordinal]     = what;
+    endfunction
+
     function automatic string header_text(logic [31:0] header);
         return $sformatf("%h (padded %0d, error %0d, sequence %0d, length %0d)",
                          header, header[31], header[30], header[29:16], header[15:0]);
@@ -363,6 +375,13 @@
             if (word !== image.header) begin
                 fail($sformatf("image %0d header %s, expected %s", image_ordinal, header_text(word), header_text(image.header)));
             end
+            if (error_expected.exists(image_ordinal)) begin
+                error_checks++;
+                if (word[30] !== error_expected[image_ordinal]) begin
+                    fail($sformatf("image %0d error flag %0d, expected %0d (%s)", image_ordinal, word[30],
+                                   error_expected[image_ordinal], error_case[image_ordinal]));
+                end
+            end
         end else begin
             // after rst_core_n up to four buffered words may precede the zeros
             pixel    = word_index - 1;
@@ -1901,7 +1920,10 @@
 
     // Each flagged event is sent after the previous image's header has
     // arrived and before the last frame of its own integration, so the image
-    // it belongs to does not depend on the block's latency.
+    // it belongs to does not depend on the block's latency. Reserved beats
+    // keep to the same rule: from release 1.1 they flag nothing, and a block
+    // that still flagged them would show it in a known image. Every image's
+    // error flag is checked on its own as its header arrives.
     task automatic run_malformed();
         int images;
 
@@ -1911,6 +1933,7 @@
         images = 0;
 
         // clean
+        expect_error(images, 1'b0, "clean");
         random_frame();
         send_frame(0, 0);
         random_frame();
@@ -1918,7 +1941,8 @@
         wait_word(images, 1);
         images++;
 
-        // reserved beat between frames
+        // one reserved beat, the only event of the integration, ahead of its first frame
+        expect_error(images, 1'b0, "one reserved beat alone");
         send_beat(BEAT_RESERVED, {$urandom, $urandom});
         random_frame();
         send_frame(0, 0);
@@ -1927,13 +1951,58 @@
         wait_word(images, 1);
         images++;
 
-        // reserved beat and unused opcodes inside an open frame, which continues
+        // one reserved beat between the integration's two frames
+        expect_error(images, 1'b0, "reserved beat between frames");
+        random_frame();
+        send_frame(1, 2);
+        send_beat(BEAT_RESERVED, {$urandom, $urandom});
+        random_frame();
+        send_frame(1, 3);
+        wait_word(images, 1);
+        images++;
+
+        // reserved beats inside an open frame, right after the header, between
+        // voltage beats and before the eighth: the frame continues and is
+        // counted, or this image never forms
+        expect_error(images, 1'b0, "reserved beats inside an open frame");
         random_frame();
         send_header(2, 2);
         for (int b = 0; b < 8; b++) begin
-            if (b == 3) begin
+            if (b == 0 || b == 3 || b == 7) begin
                 send_beat(BEAT_RESERVED, {$urandom, $urandom});
             end
+            send_beat(BEAT_VOLTAGE, frame_beats[b]);
+        end
+        random_frame();
+        send_frame(2, 2);
+        wait_word(images, 1);
+        images++;
+
+        // reserved beats back to back, as idle fill between frames and inside one
+        expect_error(images, 1'b0, "reserved beats back to back");
+        for (int k = 0; k < 12; k++) begin
+            send_beat(BEAT_RESERVED, {$urandom, $urandom});
+        end
+        random_frame();
+        send_header(3, 1);
+        for (int b = 0; b < 8; b++) begin
+            if (b == 5) begin
+                for (int k = 0; k < 4; k++) begin
+                    send_beat(BEAT_RESERVED, {$urandom, $urandom});
+                end
+            end
+            send_beat(BEAT_VOLTAGE, frame_beats[b]);
+        end
+        random_frame();
+        send_frame(3, 0);
+        wait_word(images, 1);
+        images++;
+
+        // unused opcodes inside an open frame, which continues
+        expect_error(images, 1'b1, "unused opcodes inside an open frame");
+        random_frame();
+        send_header(2, 2);
+        for (int b = 0; b < 8; b++) begin
             if (b == 6) begin
                 send_config(4'd0, 64 * 2 + 50, 32'h0100_0100);
                 send_config(4'd7, 64 * 2 + 51, 32'h0100_0100);
@@ -1946,6 +2015,7 @@
         images++;
 
         // every unused opcode between frames, aimed at the set and channel in use
+        expect_error(images, 1'b1, "unused opcodes between frames");
         random_frame();
         send_frame(3, 3);
         for (int opcode = 4; opcode < 16; opcode++) begin
@@ -1957,6 +2027,7 @@
         images++;
 
         // clean again, so the flag is cleared
+        expect_error(images, 1'b0, "clean after flagged images");
         random_frame();
         send_frame(0, 0);
         random_frame();
@@ -1964,17 +2035,21 @@
         wait_word(images, 1);
         images++;
 
-        // voltage beats with no frame open, before the first and after an eighth
+        // voltage beats with no frame open, before the first and after an
+        // eighth; a reserved beat behind them leaves the flag set
+        expect_error(images, 1'b1, "voltage beats with no frame open");
         send_beat(BEAT_VOLTAGE, {8{8'h88}});
         random_frame();
         send_frame(1, 0);
         send_beat(BEAT_VOLTAGE, {8{8'h77}});
+        send_beat(BEAT_RESERVED, {$urandom, $urandom});
         random_frame();
         send_frame(1, 1);
         wait_word(images, 1);
         images++;
 
         // short frame: five voltage beats then a header
+        expect_error(images, 1'b1, "header before the eighth voltage beat");
         uniform_frame(-8, -8);
         send_header(0, 0);
         for (int b = 0; b < 5; b++) begin
@@ -1988,6 +2063,7 @@
         images++;
 
         // missing voltage beat: seven of eight, and a header with none at all
+        expect_error(images, 1'b1, "missing voltage beat, header with none");
         uniform_frame(7, 7);
         send_header(2, 3);
         for (int b = 0; b < 8; b++) begin
@@ -2004,14 +2080,15 @@
         images++;
 
         // clean
+        expect_error(images, 1'b0, "clean at the end");
         random_frame();
         send_frame(5, 0);
         random_frame();
         send_frame(6, 0);
 
-        expected_images   = 9;
-        expected_received = 9;
-        expected_errors   = 6;
+        expected_images   = 12;
+        expected_received = 12;
+        expected_errors   = 5;
     endtask
 
     // ------------------------------------------------------------------------
@@ -2191,9 +2268,15 @@
         if (test_name == "saturation" && (model.cells_saturated == 0 || model.pixels_saturated == 0)) begin
             fail("bench: no grid cell or image sum saturated");
         end
+        if (error_checks != error_expected.num()) begin
+            fail($sformatf("%0d of %0d expected error flags checked", error_checks, error_expected.num()));
+        end
         if (test_name == "malformed" && model.frames_abandoned != 3) begin
             fail($sformatf("bench: %0d frames abandoned, expected 3", model.frames_abandoned));
         end
+        if (test_name == "malformed" && model.frames_completed != 2 * expected_images) begin
+            fail($sformatf("bench: %0d frames completed, expected %0d", model.frames_completed, 2 * expected_images));
+        end
 
         $display("%s: %0d beats, %0d frames (%0d abandoned), %0d images formed, %0d received, %0d discarded, %0d words",
                  test_name, beats_sent, model.frames_completed, model.frames_abandoned, model.images_formed,
