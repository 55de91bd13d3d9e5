// ============================================================================
// port_bench.sv  Output port around resets and stalls
// ============================================================================

`timescale 1ns/1ps

module sardinella_port_tb;

`ifdef PORT_BENCH_PATHS
    localparam int FFT_PATHS = `PORT_BENCH_PATHS;
`else
    localparam int FFT_PATHS = 2;
`endif

    localparam real CORE_HIGH_NS  = 5.882;
    localparam real CORE_LOW_NS   = 5.883;
    localparam real CORE_CYCLE_NS = CORE_HIGH_NS + CORE_LOW_NS;
    localparam real IN_HIGH_NS    = 9.765;
    localparam real IN_LOW_NS     = 9.766;
    localparam real OUT_HALF_NS   = 8.0;
    localparam real OUT_CYCLE_NS  = 2.0 * OUT_HALF_NS;
    localparam real IN_PHASE_NS   = 3.217;
    localparam real OUT_PHASE_NS  = 7.411;
    localparam real STROBE_NS     = 1.0;

    localparam int  PIXELS        = 1024;
    localparam int  IMAGE_WORDS   = PIXELS + 1;
    localparam int  ANTENNAS      = 64;
    localparam int  LENGTH        = 2;
    localparam int  CHANNEL       = 5;
    localparam int  SET           = 2;
    localparam int  SCALE         = 4096;
    localparam int  HELD_WORDS    = 5;
    localparam int  STALL_CYCLES  = 3500;
    localparam int  QUIET_CYCLES  = 300;
    localparam real WAIT_NS       = 200_000.0;
    localparam real RUN_LIMIT_NS  = 10_000_000.0;

    localparam logic [1:0] BEAT_HEADER  = 2'd0;
    localparam logic [1:0] BEAT_VOLTAGE = 2'd1;
    localparam logic [1:0] BEAT_CONFIG  = 2'd2;

    localparam logic [3:0] OP_POSITION = 4'd1;
    localparam logic [3:0] OP_SCALE    = 4'd2;
    localparam logic [3:0] OP_LENGTH   = 4'd3;

    // ========================================================================
    // Clocks
    // ========================================================================

    // Stream ports are sampled one nanosecond before each rising edge, and
    // the bench drives them on falling edges.
    logic clk_core = 1'b0;
    logic clk_in   = 1'b0;
    logic clk_out  = 1'b0;

    event in_strobe;
    event out_strobe;

    initial begin
        forever begin
            #(CORE_LOW_NS)  clk_core = 1'b1;
            #(CORE_HIGH_NS) clk_core = 1'b0;
        end
    end

    initial begin
        #(IN_PHASE_NS);
        forever begin
            #(IN_LOW_NS - STROBE_NS) -> in_strobe;
            #(STROBE_NS)  clk_in = 1'b1;
            #(IN_HIGH_NS) clk_in = 1'b0;
        end
    end

    initial begin
        #(OUT_PHASE_NS);
        forever begin
            #(OUT_HALF_NS - STROBE_NS) -> out_strobe;
            #(STROBE_NS)   clk_out = 1'b1;
            #(OUT_HALF_NS) clk_out = 1'b0;
        end
    end

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        rst_core_n = 1'b0;
    logic        rst_in_n   = 1'b0;
    logic        rst_out_n  = 1'b0;
    logic        in_valid   = 1'b0;
    logic        in_ready;
    logic [1:0]  in_type    = '0;
    logic [63:0] in_data    = '0;
    logic        out_valid;
    logic        out_ready  = 1'b0;
    logic [31:0] out_data;
    logic [14:0] scan_out;

    sardinella_epic #(
        .FFT_PATHS (FFT_PATHS)
    ) dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_in     (clk_in),
        .rst_in_n   (rst_in_n),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_type    (in_type),
        .in_data    (in_data),
        .clk_out    (clk_out),
        .rst_out_n  (rst_out_n),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .scan_clk   (1'b0),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (15'd0),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Failures and verdict
    // ========================================================================

    string check_name      = "output_reset";
    int    failures        = 0;
    string first_failure   = "";
    bit    monitoring      = 1'b0;
    int    images_complete = 0;
    int    words_received  = 0;

    function automatic void note(string message);
        $display("%s: %0.3f ns  %s", check_name, $realtime, message);
    endfunction

    function automatic void fail(string message);
        failures++;
        if (failures == 1) first_failure = message;
        if (failures <= 30) note({"FAILED ", message});
    endfunction

    task automatic finish_run();
        if (failures == 0) begin
            $display("PORT BENCH PASS: %s (FFT_PATHS=%0d), %0d images checked, %0d words", check_name,
                     FFT_PATHS, images_complete, words_received);
            $finish;
        end
        $display("PORT BENCH FAIL: %s (FFT_PATHS=%0d): %s%s", check_name, FFT_PATHS, first_failure,
                 failures > 1 ? $sformatf(" (and %0d more)", failures - 1) : "");
        $fatal(1, "port bench failed");
    endtask

    initial begin
        #(RUN_LIMIT_NS);
        fail($sformatf("the run did not end within %0.0f us", RUN_LIMIT_NS / 1000.0));
        finish_run();
    end

    // ========================================================================
    // Input stream
    // ========================================================================

    typedef struct packed {
        logic [1:0]  kind;
        logic [63:0] data;
    } beat_t;

    beat_t       beats [$];
    logic [63:0] frame_a [8];
    logic [63:0] frame_b [8];
    int          position_x [ANTENNAS];
    int          position_y [ANTENNAS];

    int frames_to_queue = 0;
    bit next_is_b       = 1'b0;
    bit in_taken        = 1'b0;
    int headers_taken   = 0;

    function automatic void queue_beat(logic [1:0] kind, logic [63:0] data);
        beats.push_back('{kind: kind, data: data});
    endfunction

    function automatic void queue_config(logic [3:0] opcode, int address, logic [31:0] value);
        logic [63:0] data = '0;
        data[63:60] = opcode;
        data[55:48] = address[7:0];
        data[31:0]  = value;
        queue_beat(BEAT_CONFIG, data);
    endfunction

    // Scales and length, and the table of the set in use after power-up
    function automatic void queue_setup(bit with_table);
        if (with_table) begin
            for (int antenna = 0; antenna < ANTENNAS; antenna++)
                queue_config(OP_POSITION, 64 * SET + antenna,
                             {position_x[antenna][15:0], position_y[antenna][15:0]});
        end
        for (int channel = 0; channel < 8; channel++)
            queue_config(OP_SCALE, channel, SCALE);
        queue_config(OP_LENGTH, 0, LENGTH);
        next_is_b = 1'b0;
    endfunction

    function automatic void queue_frame();
        logic [63:0] header = '0;
        header[2:0] = CHANNEL;
        header[5:4] = SET;
        queue_beat(BEAT_HEADER, header);
        for (int beat = 0; beat < 8; beat++)
            queue_beat(BEAT_VOLTAGE, next_is_b ? frame_b[beat] : frame_a[beat]);
        next_is_b = !next_is_b;
    endfunction

    always @(in_strobe) begin
        in_taken = in_valid && (in_ready === 1'b1) && rst_in_n;
        if (monitoring && rst_in_n && $isunknown(in_ready)) fail("in_ready unknown");
    end

    // The frame source keeps two frames ahead of the port, so in_valid stays
    // high for as long as frames are due.
    always @(negedge clk_in) begin
        if (in_taken) begin
            if (beats[0].kind == BEAT_HEADER) headers_taken++;
            void'(beats.pop_front());
            in_taken = 1'b0;
        end
        while (frames_to_queue > 0 && beats.size() < 18) begin
            queue_frame();
            frames_to_queue--;
        end
        if (beats.size() > 0) begin
            in_valid = 1'b1;
            in_type  = beats[0].kind;
            in_data  = beats[0].data;
        end else begin
            in_valid = 1'b0;
        end
    end

    // ========================================================================
    // Output monitor
    // ========================================================================

    logic [31:0] reference [PIXELS];
    bit          have_reference    = 1'b0;
    bit          taking_reference  = 1'b0;

    int          position          = 0;
    int          current_sequence  = -1;
    int          expected_sequence = 0;
    bit          expected_padded   = 1'b0;
    string       header_context    = "";
    bit          zero_fill         = 1'b0;
    int          words_after_reset = 0;
    int          pixel_mismatches  = 0;
    string       first_mismatch    = "";
    int          finished_sequences [$];
    realtime     header_times [$];

    bit          out_taken = 1'b0;
    logic [31:0] out_word  = '0;
    event        word_received;

    function automatic string header_text(logic [31:0] header);
        return $sformatf("%h (padded %0d, error %0d, sequence %0d, length %0d)",
                         header, header[31], header[30], header[29:16], header[15:0]);
    endfunction

    function automatic void check_header(logic [31:0] word);
        logic [31:0] expected;
        expected = {expected_padded, 1'b0, expected_sequence[13:0], 16'(LENGTH)};
        if (word !== expected)
            fail($sformatf("header %s, expected %s%s", header_text(word), header_text(expected), header_context));
        else
            note($sformatf("header %s%s", header_text(word), header_context));
        header_times.push_back($realtime);
        current_sequence  = $isunknown(word[29:16]) ? expected_sequence : int'(word[29:16]);
        expected_sequence = (current_sequence + 1) % (1 << 14);
        expected_padded   = 1'b0;
        header_context    = "";
        taking_reference  = !have_reference;
        pixel_mismatches  = 0;
    endfunction

    function automatic void pixel_mismatch(int pixel, logic [31:0] word, logic [31:0] expected);
        if (pixel_mismatches == 0)
            first_mismatch = $sformatf("pixel %0d is %h, expected %h", pixel, word, expected);
        pixel_mismatches++;
    endfunction

    // After rst_core_n the presented word and up to four buffered words may
    // still carry pixels, and every later word of the image must be zero.
    function automatic void check_pixel(int pixel, logic [31:0] word);
        if (zero_fill) begin
            words_after_reset++;
            if (words_after_reset > HELD_WORDS || !have_reference) begin
                if (word !== '0) pixel_mismatch(pixel, word, '0);
            end else if (word !== '0 && word !== reference[pixel]) begin
                pixel_mismatch(pixel, word, reference[pixel]);
            end
        end else if (taking_reference) begin
            reference[pixel] = word;
        end else if (word !== reference[pixel]) begin
            pixel_mismatch(pixel, word, reference[pixel]);
        end
    endfunction

    function automatic void finish_image();
        int nonzero = 0;
        images_complete++;
        position = 0;
        finished_sequences.push_back(current_sequence);
        if (taking_reference) begin
            foreach (reference[pixel]) begin
                if ($isunknown(reference[pixel])) fail($sformatf("reference pixel %0d unknown", pixel));
                if (reference[pixel] != 0) nonzero++;
            end
            note($sformatf("image %0d taken as the reference, %0d pixels nonzero", current_sequence, nonzero));
            if (nonzero < PIXELS / 2) fail($sformatf("reference image has only %0d nonzero pixels", nonzero));
            have_reference   = 1'b1;
            taking_reference = 1'b0;
        end
        if (pixel_mismatches > 0)
            fail($sformatf("image %0d: %0d pixel words wrong, first %s", current_sequence, pixel_mismatches,
                           first_mismatch));
        if (zero_fill) begin
            note($sformatf("image %0d completed to %0d words, %0d of them after rst_core_n", current_sequence,
                           IMAGE_WORDS, words_after_reset));
            zero_fill         = 1'b0;
            expected_sequence = 0;
            expected_padded   = 1'b1;
            header_context    = ", the first header after rst_core_n";
        end
    endfunction

    function automatic void receive_word(logic [31:0] word);
        words_received++;
        if (position == 0) check_header(word);
        else check_pixel(position - 1, word);
        position++;
        if (position == IMAGE_WORDS) finish_image();
    endfunction

    always @(out_strobe) begin
        out_taken = (out_valid === 1'b1) && (out_ready === 1'b1) && rst_out_n;
        out_word  = out_data;
        if (monitoring) begin
            if (rst_out_n && $isunknown(out_valid)) fail("out_valid unknown");
            if (!rst_out_n && out_valid !== 1'b0) fail("out_valid high while rst_out_n is low");
            if (out_valid === 1'b1 && $isunknown(out_data)) fail($sformatf("out_data %h while out_valid", out_data));
        end
    end

    // A reset that falls between the strobe and the edge takes the word back.
    always @(posedge clk_out) begin
        if (out_taken && rst_out_n) begin
            receive_word(out_word);
            -> word_received;
        end
        out_taken = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Resets seen by the monitor
    // ------------------------------------------------------------------------

    always @(negedge rst_out_n) begin
        if (monitoring) begin
            if (position != 0) begin
                note($sformatf("rst_out_n cuts image %0d after %0d of %0d words", current_sequence, position,
                               IMAGE_WORDS));
                taking_reference = 1'b0;
            end
            position       = 0;
            zero_fill      = 1'b0;
            header_context = header_context == "" ? ", the first header after rst_out_n"
                                                  : {header_context, " and rst_out_n"};
            #0.1;
            if (out_valid !== 1'b0) fail("out_valid still high 0.1 ns after rst_out_n fell");
        end
    end

    always @(negedge rst_core_n) begin
        if (monitoring) begin
            if (position != 0) begin
                zero_fill         = 1'b1;
                words_after_reset = 0;
            end else begin
                expected_sequence = 0;
                header_context    = ", the first header after rst_core_n";
            end
        end
    end

    // ========================================================================
    // Waits
    // ========================================================================

    // Returns once the given word of the image has been accepted, or fails
    // when a later image shows up first.
    task automatic await_word(int image, int accepted);
        realtime start = $realtime;
        while (!(current_sequence == image && position == accepted)) begin
            if (current_sequence > image || $realtime - start > WAIT_NS) begin
                fail($sformatf("word %0d of image %0d never accepted", accepted, image));
                finish_run();
            end
            @(word_received);
        end
    endtask

    task automatic await_header(int words);
        realtime start = $realtime;
        while (words_received <= words) begin
            if ($realtime - start > WAIT_NS) begin
                fail("no header within 200 us");
                finish_run();
            end
            @(posedge clk_out);
        end
    endtask

    // Returns at the edge that takes the first word after the given count,
    // with that word.
    task automatic await_accepted(int words, output logic [31:0] word);
        realtime start = $realtime;
        while (words_received <= words) begin
            if ($realtime - start > WAIT_NS) begin
                fail("no header within 200 us");
                finish_run();
            end
            @(word_received or posedge clk_out);
        end
        word = out_word;
    endtask

    task automatic await_images(int count);
        realtime start = $realtime;
        while (images_complete < count) begin
            if ($realtime - start > WAIT_NS) begin
                fail($sformatf("%0d images complete, %0d expected", images_complete, count));
                finish_run();
            end
            @(posedge clk_out);
        end
    endtask

    task automatic await_quiet();
        int quiet = 0;
        realtime start = $realtime;
        while (quiet < QUIET_CYCLES) begin
            @(out_strobe);
            quiet = (out_valid === 1'b0) ? quiet + 1 : 0;
            if ($realtime - start > WAIT_NS) begin
                fail("out_valid did not stay low");
                finish_run();
            end
        end
    endtask

    // Three frame intervals as the first two headers show them, and never
    // less than 3,500 core cycles. A frame of the build with one FFT path
    // takes about 2,200 core cycles, against 1,150 with two.
    task automatic stall_core();
        int cycles = STALL_CYCLES;
        if (header_times.size() >= 2)
            cycles = int'(1.5 * (header_times[1] - header_times[0]) / CORE_CYCLE_NS);
        if (cycles < STALL_CYCLES) cycles = STALL_CYCLES;
        note($sformatf("stall of %0d core cycles", cycles));
        repeat (cycles) @(posedge clk_core);
    endtask

    // A delay in picoseconds, so that no reset edge meets a clock edge by design
    function automatic real random_ns(real low, real high);
        return low + real'($urandom_range(int'((high - low) * 1000.0))) / 1000.0;
    endfunction

    // ========================================================================
    // Checks
    // ========================================================================

    // An output reset after a long stall near the end of an image. Checks
    // that out_valid falls at once, that the rest of the image is dropped,
    // and that the next two images follow whole, in sequence and equal to
    // the reference.
    task automatic output_reset_case(int image, int words_left, real pulse_cycles);
        int  complete;
        int  taken;
        int  failures_before = failures;
        real pulse;

        await_word(image, IMAGE_WORDS - words_left);
        @(negedge clk_out);
        out_ready = 1'b0;
        taken     = headers_taken;
        note($sformatf("out_ready low with %0d words of image %0d left", words_left, image));
        stall_core();

        #(random_ns(0.5, 15.5));
        if (out_valid !== 1'b1) fail("out_valid fell during the stall with words left");
        pulse    = pulse_cycles * OUT_CYCLE_NS;
        complete = images_complete;
        note($sformatf("rst_out_n low for %0.3f ns, %0d frame headers taken in the stall", pulse,
                       headers_taken - taken));
        rst_out_n = 1'b0;
        #(pulse);
        rst_out_n = 1'b1;
        @(negedge clk_out);
        out_ready = 1'b1;

        await_images(complete + 2);
        if (finished_sequences[$-1] != image + 1 || finished_sequences[$] != image + 2)
            fail($sformatf("images %0d and %0d sent after rst_out_n, expected %0d and %0d",
                           finished_sequences[$-1], finished_sequences[$], image + 1, image + 2));
        note($sformatf("output reset in image %0d %s", image,
                       failures == failures_before ? "passed" : "failed"));
    endtask

    // A core reset in the middle of image 1, with the input idle, and an
    // output reset once the image has been completed with zeros. Checks that
    // the image is exactly 1,025 words, the words after the reset are zero,
    // and the next header is 0x80000002.
    task automatic padded_flag_case(int accepted, real core_pulse, real out_pulse, int frames_after);
        int words;
        int failures_before = failures;

        await_word(1, accepted);
        if (beats.size() != 0 || in_valid) fail("input still busy at rst_core_n");
        #(random_ns(0.3, 11.0));
        note($sformatf("rst_core_n low for %0.3f ns after %0d words of image 1", core_pulse, accepted));
        rst_core_n = 1'b0;
        #(core_pulse);
        rst_core_n = 1'b1;

        await_quiet();
        words = words_received;
        if (position != 0)
            fail($sformatf("image 1 stopped at %0d of %0d words after rst_core_n", position, IMAGE_WORDS));
        if (zero_fill || finished_sequences[$] != 1)
            fail("image 1 was not completed after rst_core_n");

        #(random_ns(0.5, 30.0));
        note($sformatf("rst_out_n low for %0.3f ns", out_pulse));
        rst_out_n = 1'b0;
        #(out_pulse);
        rst_out_n = 1'b1;

        @(negedge clk_in);
        queue_setup(1'b0);
        frames_to_queue = frames_after;
        await_header(words);
        note($sformatf("padded flag after %0d words %s", accepted,
                       failures == failures_before ? "passed" : "failed"));
    endtask

    // A core reset in the middle of image 1 and its zero words, then the
    // next header presented with out_ready low and dropped by an output
    // reset. Checks that the presented header carries the padded flag and
    // that the header after the reset, of image 1, still does.
    task automatic padded_header_case(int accepted, real core_pulse, real hold_ns);
        int      words;
        realtime start;

        await_word(1, accepted);
        if (beats.size() != 0 || in_valid) fail("input still busy at rst_core_n");
        #(random_ns(0.3, 11.0));
        note($sformatf("rst_core_n low for %0.3f ns after %0d words of image 1", core_pulse, accepted));
        rst_core_n = 1'b0;
        #(core_pulse);
        rst_core_n = 1'b1;

        await_quiet();
        words = words_received;
        @(negedge clk_out);
        out_ready = 1'b0;
        @(negedge clk_in);
        queue_setup(1'b0);
        frames_to_queue = 6;

        start = $realtime;
        while (out_valid !== 1'b1) begin
            if ($realtime - start > WAIT_NS) begin
                fail("no header presented within 200 us");
                finish_run();
            end
            @(posedge clk_out);
        end
        #(hold_ns);
        if (out_data !== 32'h8000_0002)
            fail($sformatf("presented header %s, expected %s", header_text(out_data), header_text(32'h8000_0002)));
        note($sformatf("header %h held for %0.1f ns, then rst_out_n", out_data, hold_ns));
        rst_out_n = 1'b0;
        #(random_ns(1.0, 30.0));
        rst_out_n = 1'b1;

        // Image 0 was dropped with its header, so image 1 comes next.
        expected_sequence = 1;
        @(negedge clk_out);
        out_ready = 1'b1;
        await_header(words);
    endtask

    // A core reset in the middle of image 1 and its zero words, then the
    // next header accepted and an output reset inside the clk_out cycle
    // after that edge, which drops the rest of image 0. Checks that the
    // accepted header is 0x80000002 and that the header of image 1 after
    // the release is 0x00010002.
    task automatic padded_paid_case(int accepted, real core_pulse, real offset_low, real offset_high,
                                    real out_pulse);
        int          words;
        realtime     accepted_at;
        real         offset;
        logic [31:0] header;
        int          failures_before = failures;

        await_word(1, accepted);
        if (beats.size() != 0 || in_valid) fail("input still busy at rst_core_n");
        #(random_ns(0.3, 11.0));
        note($sformatf("rst_core_n low for %0.3f ns after %0d words of image 1", core_pulse, accepted));
        rst_core_n = 1'b0;
        #(core_pulse);
        rst_core_n = 1'b1;

        await_quiet();
        words = words_received;
        if (position != 0)
            fail($sformatf("image 1 stopped at %0d of %0d words after rst_core_n", position, IMAGE_WORDS));
        if (zero_fill || finished_sequences[$] != 1)
            fail("image 1 was not completed after rst_core_n");

        // Image 0 and its padded header
        @(negedge clk_in);
        queue_setup(1'b0);
        frames_to_queue = 2;
        await_accepted(words, header);
        accepted_at = $realtime;
        if (header !== 32'h8000_0002)
            fail($sformatf("accepted header %s, expected %s", header_text(header), header_text(32'h8000_0002)));

        // Output reset before the next clk_out edge
        offset = random_ns(offset_low, offset_high);
        #(offset);
        if (words_received != words + 1 || $realtime - accepted_at >= OUT_CYCLE_NS)
            fail("rst_out_n later than the clk_out cycle after the header");
        note($sformatf("rst_out_n low for %0.3f ns, %0.3f ns after the header was accepted", out_pulse, offset));
        rst_out_n = 1'b0;
        #(out_pulse);
        rst_out_n = 1'b1;

        // Image 1
        words = words_received;
        @(negedge clk_in);
        queue_setup(1'b0);
        frames_to_queue = 2;
        await_accepted(words, header);
        if (header !== 32'h0001_0002)
            fail($sformatf("header after rst_out_n %s, expected %s", header_text(header),
                           header_text(32'h0001_0002)));
        note($sformatf("padded flag paid with rst_out_n %0.3f ns after the header %s", offset,
                       failures == failures_before ? "passed" : "failed"));
    endtask

    // out_ready low near the end of an image for three frame intervals.
    // Every word after it is checked by the monitor, and an assertion of the
    // design fails the run through the simulator's exit status.
    task automatic end_stall_case(int image, int words_left);
        await_word(image, IMAGE_WORDS - words_left);
        @(negedge clk_out);
        out_ready = 1'b0;
        note($sformatf("out_ready low with %0d words of image %0d left", words_left, image));
        stall_core();
        @(negedge clk_out);
        out_ready = 1'b1;
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    task automatic make_frames();
        for (int beat = 0; beat < 8; beat++) begin
            frame_a[beat] = {$urandom, $urandom};
            frame_b[beat] = {$urandom, $urandom};
        end
        for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
            position_x[antenna] = $urandom_range(511);
            position_y[antenna] = $urandom_range(511);
        end
    endtask

    initial begin
        void'($value$plusargs("check=%s", check_name));
        $display("%s: FFT_PATHS %0d", check_name, FFT_PATHS);
        make_frames();

        // Power-up
        #(random_ns(240.0, 260.0));
        rst_core_n = 1'b1;
        rst_in_n   = 1'b1;
        rst_out_n  = 1'b1;
        monitoring = 1'b1;
        out_ready  = 1'b1;
        @(negedge clk_in);
        queue_setup(1'b1);

        case (check_name)
            "output_reset": begin
                frames_to_queue = 1_000_000;
                output_reset_case(1, 20, 1.0);
                output_reset_case(finished_sequences[$] + 1, 120, 3.0);
                output_reset_case(finished_sequences[$] + 1, 45, 2.3);
                output_reset_case(finished_sequences[$] + 1, 95, 1.6);
                output_reset_case(finished_sequences[$] + 1, 70, 2.7);
            end
            "padded_flag": begin
                frames_to_queue = 5;
                padded_flag_case(100, 2.0, 100.0, 5);
                padded_flag_case(900, 22.0, 1.0, 5);
                padded_flag_case(480, 9.5, 37.0, 4);
                await_images(images_complete + 2);
            end
            "padded_header": begin
                frames_to_queue = 5;
                padded_header_case(300, 20.0, 500.0);
                await_images(images_complete + 2);
            end
            "padded_paid": begin
                frames_to_queue = 4;
                padded_paid_case(100, 2.0, 0.5, 1.0, 1.0);
                padded_paid_case(900, 22.0, 15.0, 15.5, 51.0);
                padded_paid_case(480, 9.5, 0.5, 15.5, 23.0);
                padded_paid_case(250, 14.0, 14.0, 15.0, 6.5);
                padded_paid_case(700, 5.0, 1.0, 3.0, 37.0);
                await_images(images_complete + 1);
            end
            "end_stall": begin
                frames_to_queue = 1_000_000;
                for (int left = 150; left <= 178; left++) end_stall_case(2 * left - 299, left);
                await_images(images_complete + 3);
            end
            default: begin
                fail($sformatf("no check named %s", check_name));
            end
        endcase

        finish_run();
    end

endmodule
