// ============================================================================
// sardinella_epic_tb.sv  Self-checking testbench of the correlator
// ============================================================================

module sardinella_epic_tb;

    import sardinella_model_pkg::*;
    import sardinella_macro_monitor_pkg::*;

    // ========================================================================
    // Clocks
    // ========================================================================

    localparam real IN_PERIOD   = 19.531;
    localparam real OUT_PERIOD  = 16.0;
    localparam real SCAN_PERIOD = 50.0;
    localparam real STROBE_LEAD = 1.0;

    real core_period = 13.333;

    logic clk_core  = 1'b0;
    logic clk_in    = 1'b0;
    logic clk_out   = 1'b0;
    logic scan_clk  = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en   = 1'b0;

    // Every bench input changes on a falling edge and every port is sampled
    // one nanosecond before the rising edge, so no result depends on the
    // order of events within a time step.
    event in_sample;
    event out_sample;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever begin
            #(core_period / 2.0) clk_core = ~clk_core;
        end
    end

    initial begin
        forever begin
            #(IN_PERIOD / 2.0 - STROBE_LEAD);
            if (!test_mode) begin
                -> in_sample;
            end
            #(STROBE_LEAD) clk_in = 1'b1;
            #(IN_PERIOD / 2.0) clk_in = 1'b0;
        end
    end

    initial begin
        forever begin
            #(OUT_PERIOD / 2.0 - STROBE_LEAD);
            if (!test_mode) begin
                -> out_sample;
            end
            #(STROBE_LEAD) clk_out = 1'b1;
            #(OUT_PERIOD / 2.0) clk_out = 1'b0;
        end
    end

    initial begin
        forever begin
            #(SCAN_PERIOD / 2.0 - STROBE_LEAD);
            if (test_mode) begin
                -> in_sample;
                -> out_sample;
            end
            #(STROBE_LEAD) scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
        end
    end

    // In test mode scan_clk drives all three roots, so the bench times both
    // streams and the core from it while the functional clocks run unused.
    wire core_clock = test_mode ? scan_clk : clk_core;
    wire in_clock   = test_mode ? scan_clk : clk_in;
    wire out_clock  = test_mode ? scan_clk : clk_out;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        rst_core_n = 1'b1;
    logic        rst_in_n   = 1'b1;
    logic        rst_out_n  = 1'b1;
    logic        in_valid   = 1'b0;
    logic        in_ready;
    logic [1:0]  in_type    = '0;
    logic [63:0] in_data    = '0;
    logic        out_valid;
    logic        out_ready  = 1'b0;
    logic [31:0] out_data;
    logic [11:0] scan_in    = '0;
    logic [11:0] scan_out;

    sardinella_epic dut (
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
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Run state
    // ========================================================================

    sardinella_model model;

    string test_name = "workload";
    int    seed      = 1;

    int    failures      = 0;
    string first_failure = "";
    bit    checking      = 1'b0;
    bit    run_done      = 1'b0;
    real   last_progress = 0.0;

    function automatic void fail(string message);
        failures++;
        if (failures == 1) begin
            first_failure = message;
        end
        if (failures <= 40) begin
            $display("%t ERROR %s", $realtime, message);
        end
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'($urandom % (high - low + 1));
    endfunction

    // ========================================================================
    // Input driver
    // ========================================================================

    int  beats_sent = 0;
    int  gap_percent = 0;
    real header_times [$];
    bit  header_after_fall [$];
    real last_voltage_time = 0.0;
    bit  measure_frames = 1'b0;
    bit  in_ready_fell  = 1'b0;

    function automatic void record_beat(logic [1:0] kind, logic [63:0] data);
        expect_table_requests(kind, data);
        model.accept_beat(kind, data);
        beats_sent++;
        last_progress = $realtime;
        if (kind == BEAT_HEADER) begin
            header_times.push_back($realtime);
            header_after_fall.push_back(in_ready_fell);
        end
        if (kind == BEAT_VOLTAGE) begin
            last_voltage_time = $realtime;
        end
    endfunction

    // Called on a falling edge of clk_in; returns on the falling edge after the transfer.
    task automatic send_beat(logic [1:0] kind, logic [63:0] data);
        bit  taken;
        real start;
        while (random_range(0, 99) < gap_percent) begin
            @(negedge in_clock);
        end
        in_type  = kind;
        in_data  = data;
        in_valid = 1'b1;
        start    = $realtime;
        taken    = 1'b0;
        while (!taken) begin
            @(in_sample);
            taken = (in_ready === 1'b1) && rst_in_n;
            @(negedge in_clock);
            if (!taken && $realtime - start > 400_000.0) begin
                fail("beat not accepted within 400 us");
                break;
            end
        end
        record_beat(kind, data);
        in_valid = 1'b0;
        in_data  = {$urandom, $urandom};
    endtask

    task automatic send_header(int channel, int set);
        logic [63:0] data;
        data      = {$urandom, $urandom};
        data[2:0] = channel[2:0];
        data[5:4] = set[1:0];
        send_beat(BEAT_HEADER, data);
    endtask

    // Bits outside the opcode, address and data fields carry noise.
    task automatic send_config(logic [3:0] opcode, int address, logic [31:0] value);
        logic [63:0] data;
        data        = {$urandom, $urandom};
        data[63:60] = opcode;
        data[55:48] = address[7:0];
        data[31:0]  = value;
        send_beat(BEAT_CONFIG, data);
    endtask

    task automatic write_position(int set, int antenna, int x, int y);
        send_config(OP_POSITION, 64 * set + antenna, position_word(x, y));
    endtask

    // cell position for a scale of 4096, which puts 16 units in a cell
    task automatic write_cell(int set, int antenna, int row, int column, int row_fraction, int column_fraction);
        write_position(set, antenna, 16 * column + column_fraction, 16 * row + row_fraction);
    endtask

    task automatic write_scale(int channel, int value);
        logic [31:0] data;
        data        = $urandom;
        data[15:0]  = value[15:0];
        send_config(OP_SCALE, (random_range(0, 31) << 3) | channel, data);
    endtask

    task automatic write_length(int value);
        logic [31:0] data;
        data       = $urandom;
        data[15:0] = value[15:0];
        send_config(OP_LENGTH, random_range(0, 255), data);
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    logic [63:0] frame_beats [8];

    task automatic random_frame();
        for (int b = 0; b < 8; b++) begin
            frame_beats[b] = {$urandom, $urandom};
        end
    endtask

    task automatic uniform_frame(int re, int im);
        for (int b = 0; b < 8; b++) begin
            frame_beats[b] = {8{voltage_byte(re, im)}};
        end
    endtask

    task automatic set_antenna(int antenna, int re, int im);
        frame_beats[antenna / 8][8 * (antenna % 8) +: 8] = voltage_byte(re, im);
    endtask

    task automatic send_frame(int channel, int set);
        send_header(channel, set);
        for (int b = 0; b < 8; b++) begin
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Waits, each ending on a falling edge of clk_in
    // ------------------------------------------------------------------------

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge core_clock);
        @(negedge in_clock);
    endtask

    // ========================================================================
    // Output monitor
    // ========================================================================

    localparam int BUFFERED_WORDS = 4;

    int          word_index       = 0;
    int          image_ordinal    = 0;
    int          images_received  = 0;
    int          images_discarded = 0;
    int          headers_received = 0;
    int          error_headers    = 0;
    int          words_received   = 0;
    int          pad_from         = PIXELS;
    bit          padding          = 1'b0;
    int          mismatches       = 0;
    bit          held_valid       = 1'b0;
    logic [31:0] held_data        = '0;
    bit          out_reset_since  = 1'b0;
    logic [31:0] last_header      = '0;
    bit          image_optional   = 1'b0;
    int          images_lost      = 0;
    int          presented_image  = -1;
    real         presented_time   = 0.0;

    // Error flag that a run expects in the header of an image, by image
    // ordinal, with the case it stands for. It is checked as each header
    // arrives, apart from the model's header word.
    bit          error_expected [int];
    string       error_case     [int];
    int          error_checks     = 0;

    function automatic void expect_error(int ordinal, bit error, string what);
        error_expected[ordinal] = error;
        error_case[ordinal]     = what;
    endfunction

    function automatic string header_text(logic [31:0] header);
        return $sformatf("%h (padded %0d, error %0d, sequence %0d, length %0d)",
                         header, header[31], header[30], header[29:16], header[15:0]);
    endfunction

    function automatic void next_image();
        void'(model.images.pop_front());
        image_ordinal++;
        word_index = 0;
        pad_from   = PIXELS;
        padding    = 1'b0;
    endfunction

    // The image after a cut one carries the padded flag.
    function automatic void pad_next_header();
        if (model.images.size() > 1) begin
            model.images[1].padded     = 1'b1;
            model.images[1].header[31] = 1'b1;
        end else begin
            model.padded_pending = 1'b1;
        end
    endfunction

    // An image that the model had formed when rst_core_n fell, with no word
    // of it taken, is either lost or sends its header, up to four buffered
    // words and zeros.
    function automatic void resolve_optional_image(logic [31:0] word);
        image_optional = 1'b0;
        if (word === model.images[0].header) begin
            $display("%t image %0d header left the buffer after rst_core_n", $realtime, image_ordinal);
            pad_from = 0;
            pad_next_header();
        end else begin
            $display("%t image %0d lost at rst_core_n", $realtime, image_ordinal);
            images_lost++;
            next_image();
        end
    endfunction

    function automatic void receive_word(logic [31:0] word);
        sardinella_image image;
        logic [31:0]     expected;
        int              pixel;

        words_received++;
        last_progress = $realtime;
        if (image_optional && word_index == 0) begin
            resolve_optional_image(word);
        end
        if (model.images.size() == 0) begin
            fail($sformatf("word %h arrived with no image due", word));
            return;
        end
        image = model.images[0];

        if (word_index == 0) begin
            headers_received++;
            last_header = word;
            error_headers += int'(word[30]);
            if (word !== image.header) begin
                fail($sformatf("image %0d header %s, expected %s", image_ordinal, header_text(word), header_text(image.header)));
            end
            if (error_expected.exists(image_ordinal)) begin
                error_checks++;
                if (word[30] !== error_expected[image_ordinal]) begin
                    fail($sformatf("image %0d error flag %0d, expected %0d (%s)", image_ordinal, word[30],
                                   error_expected[image_ordinal], error_case[image_ordinal]));
                end
            end
        end else begin
            // after rst_core_n up to four buffered words may precede the zeros
            pixel    = word_index - 1;
            expected = image.words[pixel];
            if (pixel >= pad_from + BUFFERED_WORDS || (pixel >= pad_from && (padding || word !== expected))) begin
                if (!padding) begin
                    $display("%t image %0d padded with zeros from word %0d, %0d buffered words after the presented one",
                             $realtime, image_ordinal, word_index, pixel - pad_from);
                end
                expected = 32'd0;
                padding  = 1'b1;
            end
            if (word !== expected) begin
                mismatches++;
                if (mismatches <= 12) begin
                    fail($sformatf("image %0d (sequence %0d) word %0d pixel (%0d, %0d): seen %h, expected %h%s",
                                   image_ordinal, image.sequence_number, word_index, word_row(pixel), word_column(pixel),
                                   word, expected, padding ? " (padding)" : ""));
                end else begin
                    failures++;
                end
            end
        end

        word_index++;
        if (word_index == IMAGE_WORDS) begin
            images_received++;
            next_image();
        end
    endfunction

    always @(out_sample) begin
        if (checking) begin
            if ($isunknown(out_valid) || $isunknown(out_data)) begin
                fail($sformatf("out_valid %b or out_data %h unknown", out_valid, out_data));
            end
            if (!rst_out_n && out_valid !== 1'b0) begin
                fail("out_valid high during rst_out_n");
            end
            if (held_valid && !out_reset_since) begin
                if (out_valid !== 1'b1 || out_data !== held_data) begin
                    fail($sformatf("word %h withdrawn or changed to %h (out_valid %b) before it was taken",
                                   held_data, out_data, out_valid));
                end
            end
            if (out_valid === 1'b1 && rst_out_n && word_index == 0 && presented_image != image_ordinal) begin
                presented_image = image_ordinal;
                presented_time  = $realtime;
            end
            if (out_valid === 1'b1 && out_ready && rst_out_n) begin
                receive_word(out_data);
            end
            held_valid      = (out_valid === 1'b1) && !out_ready && rst_out_n;
            held_data       = out_data;
            out_reset_since = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // out_ready pattern
    // ------------------------------------------------------------------------

    int ready_percent    = 100;
    bit ready_forced_low = 1'b0;
    int stall_left       = 0;
    int stall_image  [$];
    int stall_word   [$];
    int stall_cycles [$];
    int image_ready_percent [int];

    task automatic add_stall(int image, int word, int cycles);
        stall_image.push_back(image);
        stall_word.push_back(word);
        stall_cycles.push_back(cycles);
    endtask

    always @(negedge out_clock) begin
        if (ready_forced_low) begin
            out_ready = 1'b0;
        end else if (stall_left > 0) begin
            out_ready = 1'b0;
            stall_left--;
        end else if (stall_image.size() > 0 && (image_ordinal > stall_image[0] ||
                     (image_ordinal == stall_image[0] && word_index >= stall_word[0]))) begin
            out_ready  = 1'b0;
            stall_left = stall_cycles[0] - 1;
            void'(stall_image.pop_front());
            void'(stall_word.pop_front());
            void'(stall_cycles.pop_front());
        end else if (image_ready_percent.exists(image_ordinal)) begin
            out_ready = (random_range(0, 99) < image_ready_percent[image_ordinal]);
        end else begin
            out_ready = (random_range(0, 99) < ready_percent);
        end
    end

    // ------------------------------------------------------------------------
    // Input checks
    // ------------------------------------------------------------------------

    bit          beat_waiting     = 1'b0;
    logic [1:0]  held_type        = '0;
    logic [63:0] held_beat        = '0;
    bit          in_reset_since   = 1'b0;

    always @(in_sample) begin
        if (checking) begin
            if ($isunknown(in_ready)) begin
                fail("in_ready unknown");
            end
            if (!rst_in_n && in_ready !== 1'b0) begin
                fail("in_ready high during rst_in_n");
            end
            if (beat_waiting && rst_in_n && !in_reset_since) begin
                if (in_valid !== 1'b1 || in_type !== held_type || in_data !== held_beat) begin
                    fail("bench driver dropped or changed a beat before it was taken");
                end
            end
            beat_waiting   = in_valid && (in_ready !== 1'b1) && rst_in_n;
            held_type      = in_type;
            held_beat      = in_data;
            in_reset_since = 1'b0;
            if (measure_frames && in_ready === 1'b0) begin
                in_ready_fell = 1'b1;
            end
        end
    end

    // ========================================================================
    // Memory traffic and regional clock gates
    // ========================================================================

    // These checks watch only the pins of the seven SRAM models, which the
    // RTL, the netlists and the flattened RTL of the mutant runs all keep,
    // so they name nothing inside the design and run unchanged on each.

    localparam int REGIONS = 3;
    localparam int IW      = 0;
    localparam int SG      = 1;
    localparam int PI      = 2;

    localparam string REGION_NAMES  [REGIONS] = '{"iw", "sg", "pi"};
    localparam string REGION_MACROS [REGIONS] = '{"position table", "grid bank", "image bank"};

    // Core edges a gate may open ahead of its region's first macro access and
    // stay open after its last. The position and RMW pipelines take 10
    // cycles from a table read to the grid, and the column pass up to 50 from
    // its start to its first power write. The sg and pi gates close one cycle
    // after their units' busy signals fall, one more counting the edge that
    // takes the last write.
    localparam int GATE_LEAD [REGIONS] = '{10, 10, 50};
    localparam int GATE_TAIL [REGIONS] = '{10, 2, 2};

    // A beat is parsed within two frame intervals, and the input buffer is
    // cleared within 16 clk_in cycles of a reset's release.
    localparam int PARSE_CYCLES    = 2400;
    localparam int CLEAR_IN_CYCLES = 16;

    // Edges for a core reset's release to pass its synchronizer and the gates
    localparam int SETTLE_EDGES = 4;

    localparam int WRITE_BACK_EDGES = 4;
    localparam int GRID_WORDS       = 256;

    localparam real FOREVER = 1.0e18;

    bit          watching       = 1'b0;
    longint      core_edge      = 0;
    real         edge_time      = 0.0;
    real         next_edge_time = 0.0;
    int          settle_edges   = SETTLE_EDGES;
    int unsigned seen_read_pulses  [MACROS];
    int unsigned seen_write_pulses [MACROS];
    bit          request_next      [MACROS];
    bit          request_last      [MACROS];

    // ------------------------------------------------------------------------
    // Reset windows
    // ------------------------------------------------------------------------

    real last_beat_time      = -FOREVER;
    real input_clear_until   = 0.0;
    bit  output_clearing     = 1'b0;
    bit  output_clear_opened = 1'b0;

    function automatic real core_cycle_ns();
        return test_mode ? SCAN_PERIOD : core_period;
    endfunction

    function automatic real in_cycle_ns();
        return test_mode ? SCAN_PERIOD : IN_PERIOD;
    endfunction

    // ------------------------------------------------------------------------
    // Position table requests, in stream order
    // ------------------------------------------------------------------------

    // A class, so that the call in every beat the bench sends stays small.
    class table_requests;
        int          read_address   [$];
        bit          read_optional  [$];
        int          write_address  [$];
        logic [31:0] write_word     [$];
        bit          write_optional [$];
        int          reads = 0;

        // Each voltage beat of an open frame reads its eight antennas' positions.
        function void expect_beat(logic [1:0] kind, logic [63:0] data, bit frame_open, int set, int beat);
            if (kind == BEAT_VOLTAGE && frame_open) begin
                for (int a = 0; a < 8; a++) begin
                    read_address.push_back(64 * set + 8 * beat + a);
                    read_optional.push_back(1'b0);
                end
            end
            if (kind == BEAT_CONFIG && data[63:60] == OP_POSITION) begin
                write_address.push_back(int'(data[55:48]));
                write_word.push_back(data[31:0]);
                write_optional.push_back(1'b0);
            end
        endfunction

        // Beats still in the input buffer at a reset may be lost.
        function void reset_seen();
            foreach (read_optional[i]) begin
                read_optional[i] = 1'b1;
            end
            foreach (write_optional[i]) begin
                write_optional[i] = 1'b1;
            end
        endfunction

        function string read(int address);
            reads++;
            while (read_address.size() > 0 && read_optional[0] && read_address[0] != address) begin
                void'(read_address.pop_front());
                void'(read_optional.pop_front());
            end
            if (read_address.size() == 0) begin
                return $sformatf("position table read at address %0d with no antenna due", address);
            end
            if (read_address[0] != address) begin
                return $sformatf("position table read at address %0d, the next antenna is at %0d", address, read_address[0]);
            end
            void'(read_address.pop_front());
            void'(read_optional.pop_front());
            return "";
        endfunction

        function string write(int address, logic [31:0] data);
            while (write_address.size() > 0 && write_optional[0] &&
                   (write_address[0] != address || write_word[0] !== data)) begin
                void'(write_address.pop_front());
                void'(write_word.pop_front());
                void'(write_optional.pop_front());
            end
            if (write_address.size() == 0 || write_address[0] != address || write_word[0] !== data) begin
                return $sformatf("position table written at address %0d with %h, not the next position beat", address, data);
            end
            void'(write_address.pop_front());
            void'(write_word.pop_front());
            void'(write_optional.pop_front());
            return "";
        endfunction

        function string missing();
            foreach (read_optional[i]) begin
                if (!read_optional[i]) begin
                    return $sformatf("%0d position table reads never issued, the first at address %0d",
                                     read_address.size() - i, read_address[i]);
                end
            end
            foreach (write_optional[i]) begin
                if (!write_optional[i]) begin
                    return $sformatf("position table write to address %0d never issued", write_address[i]);
                end
            end
            return "";
        endfunction
    endclass

    table_requests table_expected = new();

    // Called for each accepted beat before the model takes it.
    function automatic void expect_table_requests(logic [1:0] kind, logic [63:0] data);
        last_beat_time = $realtime;
        table_expected.expect_beat(kind, data, model.frame_open, model.frame_set, model.voltage_count);
    endfunction

    function automatic void check_message(string message);
        if (message != "") begin
            fail(message);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Image bank reads
    // ------------------------------------------------------------------------

    // A read is the power lane's when the same word is written back within
    // four edges (two for the read data, one for the sum), and otherwise the
    // readout's, which must read every pixel once in the order of the image
    // words. The first frame of an integration writes a pixel some ten cycles
    // after the readout has read it, so its writes never pass for write-backs.
    longint image_read_edge    [$];
    int     image_read_bank    [$];
    int     image_read_address [$];
    real    image_read_time    [$];

    int readout_word        = 0;
    bit readout_open        = 1'b0;
    bit readout_reset_since = 1'b1;
    int readouts_started    = 0;
    int readout_reads       = 0;
    int write_back_reads    = 0;

    function automatic int pixel_bank(int w);
        return word_column(w) % 2;
    endfunction

    function automatic int pixel_address(int w);
        return 16 * word_row(w) + word_column(w) / 2;
    endfunction

    function automatic void check_readout_read(int bank, int address, real at);
        int expected;
        expected = readout_open ? readout_word : 0;
        if (bank == pixel_bank(expected) && address == pixel_address(expected)) begin
            if (expected == 0) begin
                readouts_started++;
                readout_open        = 1'b1;
                readout_reset_since = 1'b0;
                if (readouts_started > model.images_formed) begin
                    fail($sformatf("image bank read at %0.1f ns starts readout %0d, beyond the %0d images formed",
                                   at, readouts_started, model.images_formed));
                end
            end
            readout_reads++;
            readout_word = expected + 1;
            if (readout_word == PIXELS) begin
                readout_open = 1'b0;
                readout_word = 0;
            end
        end else if (readout_reset_since && bank == pixel_bank(0) && address == pixel_address(0)) begin
            // a reset abandoned the last readout
            readouts_started++;
            readout_reads++;
            readout_open        = 1'b1;
            readout_reset_since = 1'b0;
            readout_word        = 1;
        end else begin
            fail($sformatf("image bank %0d read at address %0d at %0.1f ns, neither written back nor the readout's next pixel (word %0d, bank %0d address %0d)",
                           bank, address, at, expected, pixel_bank(expected), pixel_address(expected)));
        end
    endfunction

    function automatic void settle_image_reads(longint up_to_edge);
        while (image_read_edge.size() > 0 && image_read_edge[0] <= up_to_edge) begin
            check_readout_read(image_read_bank[0], image_read_address[0], image_read_time[0]);
            void'(image_read_edge.pop_front());
            void'(image_read_bank.pop_front());
            void'(image_read_address.pop_front());
            void'(image_read_time.pop_front());
        end
    endfunction

    function automatic void observe_image_bank(int bank, bit read, int read_address, bit write, int write_address);
        if (write) begin
            foreach (image_read_edge[i]) begin
                if (core_edge - image_read_edge[i] <= WRITE_BACK_EDGES &&
                    image_read_bank[i] == bank && image_read_address[i] == write_address) begin
                    write_back_reads++;
                    image_read_edge.delete(i);
                    image_read_bank.delete(i);
                    image_read_address.delete(i);
                    image_read_time.delete(i);
                    break;
                end
            end
        end
        if (read) begin
            image_read_edge.push_back(core_edge);
            image_read_bank.push_back(bank);
            image_read_address.push_back(read_address);
            image_read_time.push_back(edge_time);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Grid clear after a core reset
    // ------------------------------------------------------------------------

    // Before the first grid read after a core reset every word of every grid
    // bank must be zeroed, with the sg gate open on every edge of the clear.
    bit                  grid_clear_due     = 1'b0;
    bit                  grid_clear_started = 1'b0;
    bit [GRID_WORDS-1:0] grid_cleared [4];
    int                  grid_clears        = 0;

    function automatic void start_grid_clear();
        grid_clear_due     = 1'b1;
        grid_clear_started = 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
            grid_cleared[bank] = '0;
        end
    endfunction

    function automatic bit grid_clear_complete();
        for (int bank = 0; bank < 4; bank++) begin
            if (!(&grid_cleared[bank])) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void observe_grid_clear(bit gate_open, bit any_read);
        if (!grid_clear_due) begin
            return;
        end
        for (int bank = 0; bank < 4; bank++) begin
            int slot;
            slot = GRID_SLOT + bank;
            if (gate_open && write_valid[slot]) begin
                grid_clear_started = 1'b1;
                if (write_data[slot] !== '0) begin
                    fail($sformatf("grid bank %0d address %0d written with %h during the clear after a core reset",
                                   bank, write_address[slot], write_data[slot]));
                end
                grid_cleared[bank][write_address[slot]] = 1'b1;
            end
        end
        if (grid_clear_complete()) begin
            grid_clear_due = 1'b0;
            grid_clears++;
        end else if (grid_clear_started && !gate_open) begin
            fail($sformatf("sg gate closed at %0.1f ns before the grid clear after a core reset was done", edge_time));
            grid_clear_due = 1'b0;
        end else if (any_read) begin
            fail($sformatf("grid read at %0.1f ns before the grid clear after a core reset was done", edge_time));
            grid_clear_due = 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Regional gates
    // ------------------------------------------------------------------------

    // A gate is open at an edge when its macros see a clock pulse. An open
    // edge with no access on the region's macros must lie within the lead or
    // tail of an access, or in a phase that can last with no access: a
    // frame open or beats waiting (iw), a readout that holds the column pass
    // or waits for the output (all three), and a buffer clear after a reset
    // (iw and pi). Edges that nothing covers wait for an access within the
    // lead, and fail when none comes or the gate closes first.
    class gate_watch;
        string  name;
        string  macros;
        int     lead;
        int     tail;
        int     quiet        = 0;
        bit     after_access = 1'b0;
        bit     reported     = 1'b0;
        longint suspect_edge [$];
        real    suspect_time [$];
        int     open_edges   = 0;
        int     idle_edges   = 0;
        int     errors       = 0;

        function new(string name, string macros, int lead, int tail);
            this.name   = name;
            this.macros = macros;
            this.lead   = lead;
            this.tail   = tail;
        endfunction

        // Only the first edge of each uncovered stretch is reported.
        function string violation(string message);
            errors++;
            if (!reported && message == "") begin
                reported = 1'b1;
                message  = $sformatf("%s gate open at %0.1f ns with no %s access in the %0d edges before or the %0d after, and no phase that holds it open",
                                     name, suspect_time[0], macros, tail, lead);
            end
            void'(suspect_edge.pop_front());
            void'(suspect_time.pop_front());
            return message;
        endfunction

        function string flush();
            string message;
            message = "";
            while (suspect_edge.size() > 0) begin
                message = violation(message);
            end
            return message;
        endfunction

        function string judge(longint edge_number, real at, bit open, bit access, bit excused);
            string message;
            message = "";
            if (!open) begin
                message      = flush();
                after_access = 1'b0;
                quiet        = 0;
                reported     = 1'b0;
            end else if (access) begin
                suspect_edge.delete();
                suspect_time.delete();
                after_access = 1'b1;
                quiet        = 0;
                reported     = 1'b0;
            end else begin
                quiet++;
                idle_edges++;
                if (!(after_access && quiet <= tail) && !excused) begin
                    suspect_edge.push_back(edge_number);
                    suspect_time.push_back(at);
                end
            end
            open_edges += int'(open);
            while (suspect_edge.size() > 0 && edge_number - suspect_edge[0] > lead) begin
                message = violation(message);
            end
            return message;
        endfunction
    endclass

    gate_watch gates [REGIONS];
    int        closed_requests [REGIONS];

    // A request on a macro's select pins at an edge with no clock pulse is
    // lost, so the region needed its gate open.
    function automatic void judge_request(int slot, int region, bit pulsed);
        if (request_last[slot] && !pulsed) begin
            closed_requests[region]++;
            if (closed_requests[region] <= 3) begin
                fail($sformatf("%s gate closed at %0.1f ns while %s requested an access",
                               REGION_NAMES[region], edge_time, SLOT_NAMES[slot]));
            end
        end
    endfunction

    function automatic bit image_due();
        return model.images.size() > 0 || word_index != 0 || image_optional;
    endfunction

    function automatic bit gate_excused(int region);
        if (settle_edges > 0 || image_due()) begin
            return 1'b1;
        end
        case (region)
            IW:      return model.frame_open || ($realtime - last_beat_time < PARSE_CYCLES * core_cycle_ns())
                            || $realtime < input_clear_until;
            PI:      return output_clearing;
            default: return 1'b0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Each core edge
    // ------------------------------------------------------------------------

    function automatic int slot_region(int slot);
        return (slot == TABLE_SLOT) ? IW : (slot < IMAGE_SLOT) ? SG : PI;
    endfunction

    function automatic void observe_macros();
        bit open   [REGIONS];
        bit access [REGIONS];
        bit read   [MACROS];
        bit write  [MACROS];
        bit pulsed [MACROS];
        bit grid_read;

        core_edge++;
        edge_time      = next_edge_time;
        next_edge_time = $realtime;
        open      = '{default: 1'b0};
        access    = '{default: 1'b0};
        grid_read = 1'b0;
        for (int slot = 0; slot < MACROS; slot++) begin
            int region;
            region = slot_region(slot);
            pulsed[slot] = (read_pulses[slot] != seen_read_pulses[slot]);
            read[slot]   = pulsed[slot] && read_valid[slot];
            write[slot]  = (write_pulses[slot] != seen_write_pulses[slot]) && write_valid[slot];
            open[region]   |= pulsed[slot];
            access[region] |= read[slot] || write[slot];
            if (slot >= GRID_SLOT && slot < IMAGE_SLOT) begin
                grid_read |= read[slot];
            end
            seen_read_pulses[slot]  = read_pulses[slot];
            seen_write_pulses[slot] = write_pulses[slot];
        end

        // Nothing is judged while the core is in reset.
        if (!rst_core_n) begin
            settle_edges = SETTLE_EDGES;
            return;
        end
        if (settle_edges > 0) begin
            settle_edges--;
        end

        // The output buffer's clear holds the pi gate open, so the window
        // ends when the gate closes after it has opened for the clear.
        if (output_clearing && rst_out_n) begin
            if (open[PI]) begin
                output_clear_opened = 1'b1;
            end else if (output_clear_opened) begin
                output_clearing = 1'b0;
            end
        end

        observe_grid_clear(open[SG], grid_read);
        if (!checking) begin
            return;
        end

        if (read[TABLE_SLOT]) begin
            check_message(table_expected.read(read_address[TABLE_SLOT]));
        end
        if (write[TABLE_SLOT]) begin
            check_message(table_expected.write(write_address[TABLE_SLOT], write_data[TABLE_SLOT]));
        end

        for (int bank = 0; bank < 2; bank++) begin
            observe_image_bank(bank, read[IMAGE_SLOT + bank], read_address[IMAGE_SLOT + bank],
                               write[IMAGE_SLOT + bank], write_address[IMAGE_SLOT + bank]);
        end
        settle_image_reads(core_edge - WRITE_BACK_EDGES - 1);

        for (int region = 0; region < REGIONS; region++) begin
            check_message(gates[region].judge(core_edge, edge_time, open[region], access[region], gate_excused(region)));
        end
        if (settle_edges == 0) begin
            for (int slot = 0; slot < MACROS; slot++) begin
                judge_request(slot, slot_region(slot), pulsed[slot]);
            end
        end
    endfunction

    always @(posedge core_clock) begin
        if (watching && !run_done) begin
            observe_macros();
        end
    end

    // The select pins for an edge are taken in the low phase before it.
    always @(negedge core_clock) begin
        if (watching) begin
            for (int slot = 0; slot < MACROS; slot++) begin
                request_last[slot] = request_next[slot];
                request_next[slot] = read_request[slot] || write_request[slot];
            end
        end
    end

    // Resets open their windows at once, whatever the clocks do.
    always @(rst_in_n or rst_core_n or rst_out_n) begin
        if (watching) begin
            if (!rst_in_n || !rst_core_n) begin
                input_clear_until = FOREVER;
                table_expected.reset_seen();
            end else if (input_clear_until == FOREVER) begin
                input_clear_until = $realtime + CLEAR_IN_CYCLES * in_cycle_ns() + SETTLE_EDGES * core_cycle_ns();
            end
            if (!rst_out_n || !rst_core_n) begin
                output_clearing     = 1'b1;
                output_clear_opened = 1'b0;
                readout_reset_since = 1'b1;
            end
            if (!rst_core_n) begin
                start_grid_clear();
                image_read_edge.delete();
                image_read_bank.delete();
                image_read_address.delete();
                image_read_time.delete();
            end
        end
    end

    function automatic void start_watching();
        foreach (seen_read_pulses[slot]) begin
            seen_read_pulses[slot]  = read_pulses[slot];
            seen_write_pulses[slot] = write_pulses[slot];
        end
        for (int region = 0; region < REGIONS; region++) begin
            gates[region]           = new(REGION_NAMES[region], REGION_MACROS[region], GATE_LEAD[region], GATE_TAIL[region]);
            closed_requests[region] = 0;
        end
        for (int slot = 0; slot < MACROS; slot++) begin
            request_next[slot] = 1'b0;
            request_last[slot] = 1'b0;
        end
        watching = 1'b1;
        for (int slot = 0; slot < MACROS; slot++) begin
            if (attached[slot] != 1) begin
                fail($sformatf("SRAM monitor: %0d models attached as %s", attached[slot], SLOT_NAMES[slot]));
            end
        end
        if (unknown_macros != 0) begin
            fail($sformatf("SRAM monitor: %0d models with no known instance name", unknown_macros));
        end
    endfunction

    function automatic void finish_macro_checks();
        settle_image_reads(core_edge);
        for (int region = 0; region < REGIONS; region++) begin
            check_message(gates[region].flush());
            if (gates[region].open_edges == 0) begin
                fail($sformatf("no clock pulse seen on the %s macros, so the %s gate went unchecked",
                               REGION_MACROS[region], REGION_NAMES[region]));
            end
        end
        if (readout_open && !readout_reset_since) begin
            fail($sformatf("readout stopped after word %0d of an image", readout_word));
        end
        check_message(table_expected.missing());
        if (grid_clears == 0 || grid_clear_due) begin
            fail("no complete grid clear after the last core reset");
        end
        $display("memory checks: %0d edges, gates open %0d/%0d/%0d with %0d/%0d/%0d idle (iw/sg/pi), %0d table reads, %0d readout and %0d write-back image reads, %0d readouts, %0d grid clears",
                 core_edge, gates[IW].open_edges, gates[SG].open_edges, gates[PI].open_edges,
                 gates[IW].idle_edges, gates[SG].idle_edges, gates[PI].idle_edges,
                 table_expected.reads, readout_reads, write_back_reads, readouts_started, grid_clears);
    endfunction

    // ========================================================================
    // Monitor waits
    // ========================================================================

    task automatic wait_images(int count);
        real start;
        start = $realtime;
        while (image_ordinal < count) begin
            @(negedge out_clock);
            if ($realtime - start > 400_000.0) begin
                fail($sformatf("image %0d not complete after 400 us", count - 1));
                break;
            end
        end
        @(negedge in_clock);
    endtask

    // until word number word (0 is the header) of image ordinal has been taken
    task automatic wait_word(int ordinal, int word);
        real start;
        start = $realtime;
        while (image_ordinal < ordinal || (image_ordinal == ordinal && word_index < word)) begin
            @(negedge out_clock);
            if ($realtime - start > 400_000.0) begin
                fail($sformatf("word %0d of image %0d not taken after 400 us", word, ordinal));
                break;
            end
        end
        @(negedge in_clock);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // The resets fall after time 0 so that every asynchronous reset sees an edge.
    task automatic initial_reset();
        #1;
        rst_core_n = 1'b0;
        rst_in_n   = 1'b0;
        rst_out_n  = 1'b0;
        start_watching();
        repeat (20) @(posedge core_clock);
        @(negedge in_clock);
        #2;
        rst_core_n = 1'b1;
        rst_in_n   = 1'b1;
        rst_out_n  = 1'b1;
        repeat (4) @(negedge out_clock);
        checking = 1'b1;
        @(negedge in_clock);
    endtask

    // Asserted just after a falling edge of clk_in, so no transfer is on its way.
    task automatic pulse_input_reset(int cycles, logic [1:0] first_kind, logic [63:0] first_data);
        int edges;
        bit taken;

        #2;
        in_valid       = 1'b0;
        rst_in_n       = 1'b0;
        in_reset_since = 1'b1;
        model.input_reset();
        #1;
        if (in_ready !== 1'b0) begin
            fail("in_ready still high 1 ns after rst_in_n fell");
        end
        repeat (cycles) @(in_sample);
        @(negedge in_clock);
        #2;
        rst_in_n = 1'b1;

        // first access: offered at once, held until taken
        in_type  = first_kind;
        in_data  = first_data;
        in_valid = 1'b1;
        edges    = 0;
        taken    = 1'b0;
        while (!taken && edges < 400) begin
            @(in_sample);
            edges++;
            taken = (in_ready === 1'b1);
        end
        @(negedge in_clock);
        if (edges <= 2) begin
            fail($sformatf("beat taken at clk_in edge %0d after rst_in_n rose, before a synchronous release", edges));
        end
        if (edges > 17) begin
            fail($sformatf("beat offered after rst_in_n rose was taken at clk_in edge %0d, beyond 16 cycles", edges));
        end
        $display("%t rst_in_n released, first beat taken at clk_in edge %0d", $realtime, edges);
        record_beat(first_kind, first_data);
        in_valid = 1'b0;
    endtask

    // Asserted just after a falling edge of clk_in or clk_out with no beat
    // offered. With forming set, the model's next image may still be forming.
    task automatic pulse_core_reset(int cycles, logic [1:0] first_kind, logic [63:0] first_data, bit forming = 1'b0);
        bit    partly_sent;
        bit    presented;
        int    edges;
        bit    taken;
        string state;

        #2;
        presented   = (out_valid === 1'b1);
        partly_sent = (word_index > 0);
        if (partly_sent) begin
            pad_from = presented ? word_index : word_index - 1;
        end
        if (model.images.size() > (partly_sent ? 1 : 0)) begin
            if (forming && model.images.size() == 1) begin
                image_optional = 1'b1;
            end else begin
                fail("bench: an image formed by the model may not be formed by the design yet at rst_core_n");
            end
        end
        if (partly_sent) begin
            state = "partly sent";
        end else if (image_optional) begin
            state = "forming";
        end else begin
            state = "not started";
        end
        rst_core_n = 1'b0;
        model.core_reset(partly_sent);
        $display("%t rst_core_n asserted, image %0d %s at word %0d", $realtime, image_ordinal, state, word_index);

        // the input side hears of the core reset through a synchronizer
        repeat (4) @(in_sample);
        repeat (cycles) begin
            @(in_sample);
            if (in_ready !== 1'b0) begin
                fail("in_ready high during rst_core_n");
            end
        end
        @(negedge in_clock);
        #2;
        rst_core_n = 1'b1;

        in_type  = first_kind;
        in_data  = first_data;
        in_valid = 1'b1;
        edges    = 0;
        taken    = 1'b0;
        while (!taken && edges < 2000) begin
            @(in_sample);
            edges++;
            taken = (in_ready === 1'b1);
            if (edges <= 2 && taken) begin
                fail($sformatf("in_ready high at clk_in edge %0d after rst_core_n rose", edges));
            end
        end
        @(negedge in_clock);
        if (!taken) begin
            fail("no beat taken within 2000 clk_in cycles of rst_core_n rising");
        end
        $display("%t rst_core_n released, first beat taken at clk_in edge %0d", $realtime, edges);
        record_beat(first_kind, first_data);
        in_valid = 1'b0;
    endtask

    // Asserted just after a falling edge of clk_out, well before the next sample.
    task automatic pulse_output_reset(int cycles);
        bit presented;

        @(negedge out_clock);
        #2;
        presented = (out_valid === 1'b1);
        if (presented && model.images.size() == 0) begin
            fail("word presented at rst_out_n with no image due");
        end
        if (word_index > 0 || presented) begin
            $display("%t rst_out_n asserted, image %0d discarded at word %0d%s", $realtime, image_ordinal,
                     word_index, presented ? ", a word presented" : "");
            images_discarded++;
            next_image();
        end else begin
            $display("%t rst_out_n asserted between images", $realtime);
        end
        rst_out_n       = 1'b0;
        out_reset_since = 1'b1;
        #1;
        if (out_valid !== 1'b0) begin
            fail("out_valid still high 1 ns after rst_out_n fell");
        end
        repeat (cycles) @(out_sample);
        ready_forced_low = 1'b0;
        stall_left       = 0;
        @(negedge out_clock);
        #2;
        rst_out_n = 1'b1;
        repeat (2) begin
            @(out_sample);
            if (out_valid !== 1'b0) begin
                fail("out_valid high within two clk_out edges of rst_out_n rising");
            end
        end
        @(negedge in_clock);
    endtask

    // ========================================================================
    // Position tables
    // ========================================================================

    // set 0 in the grid, set 1 anywhere, set 2 around the origin, set 3 in a 2 x 2 cell patch
    task automatic random_tables();
        int patch_row;
        int patch_column;
        patch_row    = random_range(0, 31);
        patch_column = random_range(0, 31);
        for (int a = 0; a < ANTENNAS; a++) begin
            write_position(0, a, random_range(0, 511), random_range(0, 511));
        end
        for (int a = 0; a < ANTENNAS; a++) begin
            write_position(1, a, random_range(-32768, 32767), random_range(-32768, 32767));
        end
        for (int a = 0; a < ANTENNAS; a++) begin
            write_position(2, a, random_range(-512, 511), random_range(-512, 511));
        end
        for (int a = 0; a < ANTENNAS; a++) begin
            write_position(3, a, 16 * patch_column + random_range(0, 31), 16 * patch_row + random_range(0, 31));
        end
    endtask

    task automatic standard_scales();
        for (int c = 0; c < 4; c++) begin
            write_scale(c, 4096);
        end
        write_scale(4, 8192);
        write_scale(5, random_range(0, 65535));
        write_scale(6, 2048);
        write_scale(7, 65535);
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    int expected_images   = 0;
    int expected_received = 0;
    int expected_errors   = 0;

    // ------------------------------------------------------------------------
    // Workload at full input rate
    // ------------------------------------------------------------------------

    task automatic run_workload();
        random_tables();
        standard_scales();
        write_length(2);

        measure_frames = 1'b1;
        for (int f = 0; f < 36; f++) begin
            random_frame();
            send_frame(random_range(0, 7), random_range(0, 3));
        end
        measure_frames = 1'b0;

        expected_images   = 18;
        expected_received = 18;
    endtask

    // The figure is the longest interval between consecutive header
    // transfers, in core cycles rounded up, over the pairs whose first header
    // was taken after in_ready had first fallen, leaving out the first four
    // such pairs while the input buffer settles.
    task automatic report_frame_cycles();
        real longest;
        int  pairs;
        int  skipped;
        longest = 0.0;
        pairs   = 0;
        skipped = 0;
        for (int h = 1; h < header_times.size(); h++) begin
            if (header_after_fall[h - 1]) begin
                if (skipped < 4) begin
                    skipped++;
                end else begin
                    pairs++;
                    if (header_times[h] - header_times[h - 1] > longest) begin
                        longest = header_times[h] - header_times[h - 1];
                    end
                end
            end
        end
        if (!in_ready_fell) begin
            fail("in_ready never fell at full input rate");
        end else if (pairs < 20) begin
            fail($sformatf("only %0d frame intervals measured", pairs));
        end else begin
            $display("frame interval: longest %0.1f ns over %0d intervals", longest, pairs);
            $display("FIGURE frame_cycles %0d", int'($ceil(longest / core_period - 0.001)));
        end
    endtask

    // ------------------------------------------------------------------------
    // Several antennas on one cell
    // ------------------------------------------------------------------------

    int group_cell [64];

    // antennas of one group share a cell; the rest get cells of their own
    task automatic conflict_groups();
        int groups [$];
        int next_cell;
        for (int a = 0; a < ANTENNAS; a++) begin
            group_cell[a] = -1;
        end
        next_cell = 0;
        groups = '{0, 1, -1, 2, 4, -1, 3, 6, -1, 5, 9, -1, 7, 12, -1, 8, 16, 17, -1,
                   10, 11, 13, -1, 14, 15, 18, 19, 20, -1, 21, 22, 23, 24, 25, 26, 27, 28, -1,
                   29, 37, -1, 30, 45, -1, 31, 32, -1, 33, 63, -1, 34, 36, 38, 40, -1,
                   35, 39, 43, -1, 41, 42, -1, 44, 47, 50, 53, -1};
        foreach (groups[g]) begin
            if (groups[g] < 0) begin
                next_cell++;
            end else begin
                group_cell[groups[g]] = next_cell;
            end
        end
        for (int a = 0; a < ANTENNAS; a++) begin
            if (group_cell[a] < 0) begin
                group_cell[a] = next_cell;
                next_cell++;
            end
        end
    endtask

    task automatic run_conflicts();
        conflict_groups();
        write_scale(0, 4096);
        write_scale(1, 4096);
        write_length(2);

        // set 0: groups on one cell, half of them with a common fraction
        for (int a = 0; a < ANTENNAS; a++) begin
            int place;
            place = (group_cell[a] * 37) % 1024;
            write_cell(0, a, place / 32, place % 32, (group_cell[a] % 2) ? 5 : 0, (group_cell[a] % 2) ? 11 : 0);
        end

        // set 1: footprints sharing four, two and one cells at distances 1 to 3,
        // with the last group wrapping at the grid edge
        for (int k = 0; k < 16; k++) begin
            int row;
            int column;
            row    = (k == 15) ? 31 : (2 * k) % 32;
            column = (k == 15) ? 31 : (3 * k) % 32;
            write_cell(1, 4 * k,     row,     column,     5,  9);
            write_cell(1, 4 * k + 1, row,     column + 1, 5,  3);
            write_cell(1, 4 * k + 2, row + 1, column + 1, 7,  2);
            write_cell(1, 4 * k + 3, row,     column,     12, 14);
        end

        // set 2: every footprint inside one 2 x 2 cell patch
        for (int a = 0; a < ANTENNAS; a++) begin
            write_cell(2, a, 7, 20, random_range(0, 15), random_range(0, 15));
        end

        // set 3: each antenna copies an earlier one at a random distance
        for (int a = 0; a < ANTENNAS; a++) begin
            int x;
            int y;
            x = random_range(0, 511);
            y = random_range(0, 511);
            write_position(3, a, x, y);
            if (a + 1 < ANTENNAS && random_range(0, 1) == 1) begin
                int distance;
                distance = (random_range(0, 2) == 0) ? random_range(5, 63 - a > 5 ? 63 - a : 5) : random_range(1, 4);
                if (a + distance < ANTENNAS) begin
                    write_position(3, a + distance, x, y);
                end
            end
        end

        for (int set = 0; set < 4; set++) begin
            random_frame();
            send_frame(set % 2, set);
            uniform_frame(-8, -8);
            send_frame(set % 2, set);
            uniform_frame(7, -8);
            for (int a = 0; a < ANTENNAS; a += 3) begin
                set_antenna(a, -8, 7);
            end
            send_frame(set % 2, set);
            random_frame();
            send_frame(set % 2, set);
        end

        expected_images   = 8;
        expected_received = 8;
    endtask

    // ------------------------------------------------------------------------
    // Configuration written while frames are in flight
    // ------------------------------------------------------------------------

    task automatic run_config();
        random_tables();
        standard_scales();
        write_length(4);

        // integration of 4, with writes between and inside frames
        random_frame();
        send_frame(0, 0);
        for (int a = 0; a < 16; a++) begin
            write_position(0, a, random_range(0, 511), random_range(0, 511));
        end
        write_scale(0, 3000);

        random_frame();
        send_header(0, 0);
        send_beat(BEAT_VOLTAGE, frame_beats[0]);
        write_position(0, 3, random_range(0, 511), random_range(0, 511));
        write_position(0, 12, random_range(0, 511), random_range(0, 511));
        for (int b = 1; b < 8; b++) begin
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end

        random_frame();
        send_header(2, 1);
        for (int b = 0; b < 8; b++) begin
            if (b == 5) begin
                write_scale(2, 5000);
            end
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end

        random_frame();
        send_frame(0, 0);
        write_length(8);

        // integration of 8; a length of 2 written after its fourth frame waits for the next
        for (int f = 0; f < 8; f++) begin
            random_frame();
            send_header(f % 8, f % 4);
            for (int b = 0; b < 8; b++) begin
                if (b == 3) begin
                    for (int a = 24; a < 32; a++) begin
                        write_position(f % 4, a, random_range(0, 511), random_range(0, 511));
                    end
                end
                send_beat(BEAT_VOLTAGE, frame_beats[b]);

                // right behind the beat: its own last antenna and channel must not change for it
                if (b == 6 || f >= 4) begin
                    write_position(f % 4, 8 * b + 7, random_range(0, 511), random_range(0, 511));
                    write_scale(f % 8, random_range(1000, 9000));
                end
                if (b == 6) begin
                    write_scale((f + 1) % 8, random_range(1000, 9000));
                end
            end
            if (f == 3) begin
                write_length(2);
            end
        end

        // integration of 2, then lengths 0 and 1 that act as 2, then 3
        for (int f = 0; f < 2; f++) begin
            random_frame();
            send_frame(1, f);
        end
        write_length(0);
        random_frame();
        send_frame(3, 2);
        write_length(1);
        random_frame();
        send_frame(3, 3);
        for (int f = 0; f < 2; f++) begin
            random_frame();
            send_frame(4, f);
        end
        // a length written inside the first frame of an integration is taken by the next
        write_length(3);
        for (int f = 0; f < 3; f++) begin
            random_frame();
            send_header(0, 0);
            for (int b = 0; b < 8; b++) begin
                write_position(0, 8 * b + f, random_range(0, 511), random_range(0, 511));
                send_beat(BEAT_VOLTAGE, frame_beats[b]);
                if (f == 0 && b == 2) begin
                    write_length(2);
                end
            end
        end
        for (int f = 0; f < 2; f++) begin
            random_frame();
            send_frame(6, f);
        end

        expected_images   = 7;
        expected_received = 7;
    endtask

    // ------------------------------------------------------------------------
    // out_ready stalls
    // ------------------------------------------------------------------------

    task automatic run_stalls();
        random_tables();
        standard_scales();
        write_length(2);

        image_ready_percent[0] = 50;
        add_stall(1, 955, 1500);
        add_stall(2, 1024, 600);
        add_stall(3, 0, 400);
        add_stall(3, 512, 300);
        add_stall(4, 960, 900);
        add_stall(4, 1000, 250);
        image_ready_percent[5] = 85;
        add_stall(6, 1, 120);
        add_stall(6, 1023, 700);
        image_ready_percent[7] = 30;

        for (int f = 0; f < 16; f++) begin
            random_frame();
            send_frame(random_range(0, 7), random_range(0, 3));
        end

        expected_images   = 8;
        expected_received = 8;
    endtask

    // ------------------------------------------------------------------------
    // rst_in_n
    // ------------------------------------------------------------------------

    task automatic run_reset_in();
        logic [63:0] header;

        random_tables();
        write_scale(0, 4096);
        write_scale(1, 4096);
        write_length(2);

        // image 0, then a frame left open after three voltage beats
        for (int f = 0; f < 2; f++) begin
            random_frame();
            send_frame(0, f);
        end
        wait_word(0, 1);
        uniform_frame(-8, -8);
        send_header(1, 2);
        for (int b = 0; b < 3; b++) begin
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end

        // Two frame intervals take in the four beats after image 0's frames.
        wait_core(2400);
        header      = header_data(0, 1);
        header[63]  = 1'b1;
        pulse_input_reset(5, BEAT_HEADER, header);
        random_frame();
        for (int b = 0; b < 8; b++) begin
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end
        random_frame();
        send_frame(1, 3);

        // input idle while image 1 is read out
        wait_word(1, 300);
        pulse_input_reset(3, BEAT_CONFIG, config_data(OP_SCALE, 1, 4000));

        // frames complete in the core when rst_in_n falls
        wait_images(2);
        for (int f = 0; f < 2; f++) begin
            random_frame();
            send_frame(1, f);
        end
        // The second frame is taken in within two frame intervals and is still in process.
        wait_core(2600);
        pulse_input_reset(8, BEAT_CONFIG, config_data(OP_LENGTH, 0, 3));
        for (int f = 0; f < 3; f++) begin
            random_frame();
            send_frame(0, f);
        end

        // Five voltage beats open, then three after the reset: the frame must
        // not be completed by them.
        wait_word(3, 1);
        uniform_frame(7, 7);
        send_header(0, 0);
        for (int b = 0; b < 5; b++) begin
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end
        wait_core(2400);
        pulse_input_reset(4, BEAT_VOLTAGE, frame_beats[5]);
        for (int b = 6; b < 8; b++) begin
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end
        for (int f = 0; f < 3; f++) begin
            random_frame();
            send_frame(1, f);
        end

        expected_images   = 5;
        expected_received = 5;
        expected_errors   = 2;
    endtask

    // ------------------------------------------------------------------------
    // rst_core_n
    // ------------------------------------------------------------------------

    task automatic run_reset_core();
        random_tables();
        standard_scales();
        write_length(4);

        // image 0 of four frames, then two frames of the next integration in process
        for (int f = 0; f < 4; f++) begin
            random_frame();
            send_frame(f % 4, f);
        end
        wait_images(1);
        for (int f = 0; f < 2; f++) begin
            random_frame();
            send_frame(0, 0);
        end
        // Both frames are taken in within two frame intervals.
        wait_core(3000);
        pulse_core_reset(10, BEAT_HEADER, header_data(5, 1));

        // scales are 0 again, so every antenna lands on cell (0, 0); the length is 2
        random_frame();
        for (int b = 0; b < 8; b++) begin
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end
        uniform_frame(-8, -8);
        send_frame(2, 0);

        // the table survived: image 2 uses it with fresh scales
        write_scale(0, 4096);
        write_scale(1, 8192);
        for (int f = 0; f < 2; f++) begin
            random_frame();
            send_frame(f, f);
        end

        // rst_core_n while word 300 of image 3 waits with out_ready low
        random_frame();
        send_frame(0, 3);
        random_frame();
        send_frame(1, 2);
        wait_word(3, 300);
        ready_forced_low = 1'b1;
        random_frame();
        send_frame(0, 1);
        // One frame interval takes in the frame sent during the stall.
        wait_core(2000);
        if (out_valid !== 1'b1) begin
            fail("bench: no word presented when rst_core_n falls");
        end
        pulse_core_reset(6, BEAT_CONFIG, config_data(OP_SCALE, 0, 4096));
        wait_core(300);
        ready_forced_low = 1'b0;

        // images 4 and 5: sequence restarts, padded flag on the first only
        for (int f = 0; f < 4; f++) begin
            random_frame();
            send_frame(0, f);
        end

        expected_images   = 6;
        expected_received = 6;

        sweep_core_reset();
    endtask

    // ------------------------------------------------------------------------
    // rst_core_n swept across the forming of an image
    // ------------------------------------------------------------------------

    localparam int SWEEP_BEFORE = 24;
    localparam int SWEEP_AFTER  = 3;

    // until the header of image ordinal is presented
    task automatic wait_presented(int ordinal);
        real start;
        start = $realtime;
        while (presented_image < ordinal) begin
            @(negedge out_clock);
            if ($realtime - start > 400_000.0) begin
                fail($sformatf("header of image %0d not presented after 400 us", ordinal));
                break;
            end
        end
    endtask

    // Each step sends a two-frame integration into an idle block, asserts
    // rst_core_n some core cycles after its last voltage beat, and then
    // checks one clean integration behind it. The window is placed from the
    // delay between the last beat and the header in an uncut run, and spans
    // resets that lose the image and resets that cut it after its header.
    task automatic sweep_core_reset();
        int  latency;
        int  images;
        int  steps;
        int  received_before;
        int  sent_cut;
        real start;

        wait_images(expected_images);
        images = expected_images;

        // delay to the header, from an idle block
        for (int f = 0; f < 2; f++) begin
            random_frame();
            send_frame(0, f);
        end
        start = last_voltage_time;
        wait_presented(images);
        latency = int'($ceil((presented_time - start) / core_period));
        $display("%t header presented %0d core cycles after the last voltage beat", $realtime, latency);
        images++;
        wait_images(images);

        // sweep
        steps           = 0;
        received_before = images_received;
        for (int offset = latency - SWEEP_BEFORE; offset <= latency + SWEEP_AFTER; offset++) begin
            for (int f = 0; f < 2; f++) begin
                random_frame();
                send_frame(0, random_range(0, 3));
            end
            repeat (offset) @(posedge core_clock);
            @(negedge out_clock);
            pulse_core_reset(2, BEAT_CONFIG, config_data(OP_SCALE, 0, 4096), 1'b1);

            for (int f = 0; f < 2; f++) begin
                random_frame();
                send_frame(0, random_range(0, 3));
            end
            images += 2;
            steps++;
            wait_images(images);
        end

        sent_cut = images_received - received_before - steps;
        $display("sweep: %0d resets, %0d images lost, %0d cut after their header left", steps, images_lost, sent_cut);
        if (images_lost == 0 || sent_cut == 0) begin
            fail("bench: the sweep did not span the forming of an image");
        end

        expected_images   = images;
        expected_received = images - images_lost;
    endtask

    // ------------------------------------------------------------------------
    // rst_out_n
    // ------------------------------------------------------------------------

    task automatic run_reset_out();
        random_tables();
        standard_scales();
        write_length(2);

        // image 0 cut at word 500 while the next frames stream in
        for (int f = 0; f < 2; f++) begin
            random_frame();
            send_frame(f, f);
        end
        wait_word(0, 500);
        fork
            pulse_output_reset(4);
            begin
                for (int f = 0; f < 2; f++) begin
                    random_frame();
                    send_frame(2, 3);
                end
            end
        join

        // image 1 cut while word 1000 waits with out_ready low
        wait_word(1, 1000);
        ready_forced_low = 1'b1;
        for (int f = 0; f < 2; f++) begin
            random_frame();
            send_frame(3, f);
        end
        // Image 2 cannot form before its second frame, a frame interval after this reset.
        wait_core(400);
        if (out_valid !== 1'b1) begin
            fail("bench: no word presented when rst_out_n falls");
        end
        pulse_output_reset(6);

        // between images: image 2 drained, the next frame in process
        wait_images(3);
        random_frame();
        send_frame(4, 1);
        // The frame is in process and image 3 waits for the second one.
        wait_core(300);
        pulse_output_reset(3);
        random_frame();
        send_frame(5, 2);

        expected_images   = 4;
        expected_received = 2;
    endtask

    // ------------------------------------------------------------------------
    // Malformed streams
    // ------------------------------------------------------------------------

    // Each event is sent after the previous image's header has arrived and
    // before the last frame of its own integration, so the image it belongs
    // to does not depend on the block's latency. Reserved beats keep to the
    // same rule whether they flag or not, so a block that flags one outside a
    // frame, or misses one inside, shows it in a known image. Every image's
    // error flag is checked on its own as its header arrives.
    task automatic run_malformed();
        int images;

        random_tables();
        standard_scales();
        write_length(2);
        images = 0;

        // clean
        expect_error(images, 1'b0, "clean");
        random_frame();
        send_frame(0, 0);
        random_frame();
        send_frame(1, 1);
        wait_word(images, 1);
        images++;

        // one reserved beat, the only event of the integration, ahead of its first frame
        expect_error(images, 1'b0, "one reserved beat alone");
        send_beat(BEAT_RESERVED, {$urandom, $urandom});
        random_frame();
        send_frame(0, 0);
        random_frame();
        send_frame(0, 1);
        wait_word(images, 1);
        images++;

        // one reserved beat between the integration's two frames
        expect_error(images, 1'b0, "reserved beat between frames");
        random_frame();
        send_frame(1, 2);
        send_beat(BEAT_RESERVED, {$urandom, $urandom});
        random_frame();
        send_frame(1, 3);
        wait_word(images, 1);
        images++;

        // reserved beats inside an open frame, right after the header, between
        // voltage beats and before the eighth: the frame continues and is
        // counted, or this image never forms
        expect_error(images, 1'b1, "reserved beats inside an open frame");
        random_frame();
        send_header(2, 2);
        for (int b = 0; b < 8; b++) begin
            if (b == 0 || b == 3 || b == 7) begin
                send_beat(BEAT_RESERVED, {$urandom, $urandom});
            end
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end
        random_frame();
        send_frame(2, 2);
        wait_word(images, 1);
        images++;

        // reserved beats back to back, as idle fill between frames and inside one
        expect_error(images, 1'b1, "reserved beats back to back");
        for (int k = 0; k < 12; k++) begin
            send_beat(BEAT_RESERVED, {$urandom, $urandom});
        end
        random_frame();
        send_header(3, 1);
        for (int b = 0; b < 8; b++) begin
            if (b == 5) begin
                for (int k = 0; k < 4; k++) begin
                    send_beat(BEAT_RESERVED, {$urandom, $urandom});
                end
            end
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end
        random_frame();
        send_frame(3, 0);
        wait_word(images, 1);
        images++;

        // one reserved beat right after a header
        expect_error(images, 1'b1, "reserved beat right after a header");
        random_frame();
        send_header(4, 1);
        send_beat(BEAT_RESERVED, {$urandom, $urandom});
        for (int b = 0; b < 8; b++) begin
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end
        random_frame();
        send_frame(4, 2);
        wait_word(images, 1);
        images++;

        // one reserved beat behind the eighth voltage beat, no header waiting
        expect_error(images, 1'b0, "reserved beat after the eighth voltage beat");
        random_frame();
        send_frame(5, 3);
        send_beat(BEAT_RESERVED, {$urandom, $urandom});
        wait_core(200);
        random_frame();
        send_frame(5, 0);
        wait_word(images, 1);
        images++;

        // one reserved beat between the fourth and fifth voltage beats
        expect_error(images, 1'b1, "reserved beat between voltage beats");
        random_frame();
        send_header(6, 0);
        for (int b = 0; b < 8; b++) begin
            if (b == 4) begin
                send_beat(BEAT_RESERVED, {$urandom, $urandom});
            end
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end
        random_frame();
        send_frame(6, 1);
        wait_word(images, 1);
        images++;

        // one reserved beat between frames, the parser idle on both sides
        expect_error(images, 1'b0, "reserved beat between frames, parser idle");
        random_frame();
        send_frame(7, 2);
        wait_core(200);
        send_beat(BEAT_RESERVED, {$urandom, $urandom});
        wait_core(200);
        random_frame();
        send_frame(7, 3);
        wait_word(images, 1);
        images++;

        // one reserved beat inside a frame that an early header then abandons
        expect_error(images, 1'b1, "reserved beat inside an abandoned frame");
        uniform_frame(-8, 7);
        send_header(1, 1);
        for (int b = 0; b < 5; b++) begin
            if (b == 3) begin
                send_beat(BEAT_RESERVED, {$urandom, $urandom});
            end
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end
        random_frame();
        send_frame(1, 2);
        random_frame();
        send_frame(1, 3);
        wait_word(images, 1);
        images++;

        // unused opcodes inside an open frame, which continues
        expect_error(images, 1'b1, "unused opcodes inside an open frame");
        random_frame();
        send_header(2, 2);
        for (int b = 0; b < 8; b++) begin
            if (b == 6) begin
                send_config(4'd0, 64 * 2 + 50, 32'h0100_0100);
                send_config(4'd7, 64 * 2 + 51, 32'h0100_0100);
            end
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end
        random_frame();
        send_frame(2, 2);
        wait_word(images, 1);
        images++;

        // every unused opcode between frames, aimed at the set and channel in use
        expect_error(images, 1'b1, "unused opcodes between frames");
        random_frame();
        send_frame(3, 3);
        for (int opcode = 4; opcode < 16; opcode++) begin
            send_config(opcode[3:0], (opcode % 2 == 1) ? 3 : 192 + random_range(0, 63), $urandom);
        end
        random_frame();
        send_frame(3, 3);
        wait_word(images, 1);
        images++;

        // clean again, so the flag is cleared
        expect_error(images, 1'b0, "clean after flagged images");
        random_frame();
        send_frame(0, 0);
        random_frame();
        send_frame(0, 2);
        wait_word(images, 1);
        images++;

        // voltage beats with no frame open, before the first and after an
        // eighth; a reserved beat behind them leaves the flag set
        expect_error(images, 1'b1, "voltage beats with no frame open");
        send_beat(BEAT_VOLTAGE, {8{8'h88}});
        random_frame();
        send_frame(1, 0);
        send_beat(BEAT_VOLTAGE, {8{8'h77}});
        send_beat(BEAT_RESERVED, {$urandom, $urandom});
        random_frame();
        send_frame(1, 1);
        wait_word(images, 1);
        images++;

        // short frame: five voltage beats then a header
        expect_error(images, 1'b1, "header before the eighth voltage beat");
        uniform_frame(-8, -8);
        send_header(0, 0);
        for (int b = 0; b < 5; b++) begin
            send_beat(BEAT_VOLTAGE, frame_beats[b]);
        end
        random_frame();
        send_frame(0, 1);
        random_frame();
        send_frame(0, 1);
        wait_word(images, 1);
        images++;

        // missing voltage beat: seven of eight, and a header with none at all
        expect_error(images, 1'b1, "missing voltage beat, header with none");
        uniform_frame(7, 7);
        send_header(2, 3);
        for (int b = 0; b < 8; b++) begin
            if (b != 4) begin
                send_beat(BEAT_VOLTAGE, frame_beats[b]);
            end
        end
        send_header(2, 3);
        random_frame();
        send_frame(2, 0);
        random_frame();
        send_frame(2, 1);
        wait_word(images, 1);
        images++;

        // clean
        expect_error(images, 1'b0, "clean at the end");
        random_frame();
        send_frame(5, 0);
        random_frame();
        send_frame(6, 0);

        expected_images   = 17;
        expected_received = 17;
        expected_errors   = 10;
    endtask

    // ------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------

    task automatic run_saturation();
        write_scale(0, 4096);
        write_length(2);

        // set 0: 23 antennas on (2, 3), 17 on (10, 10), 16 on (20, 5), 8 spread over the corner
        for (int a = 0; a < 23; a++) begin
            write_cell(0, a, 2, 3, 0, 0);
        end
        for (int a = 23; a < 40; a++) begin
            write_cell(0, a, 10, 10, 0, 0);
        end
        for (int a = 40; a < 56; a++) begin
            write_cell(0, a, 20, 5, 0, 0);
        end
        for (int a = 56; a < 64; a++) begin
            write_cell(0, a, 31, 31, 8, 8);
        end

        // sets 1 to 3: four full cells in a row, in a column and on a square
        for (int a = 0; a < ANTENNAS; a++) begin
            write_cell(1, a, 0, 8 * (a / 16), 0, 0);
            write_cell(2, a, 8 * (a / 16), 0, 0, 0);
            write_cell(3, a, 16 * ((a / 16) / 2), 16 * ((a / 16) % 2), 0, 0);
        end

        // 20 of -8-8j saturate before three of 7+7j are added
        uniform_frame(-8, -8);
        for (int a = 20; a < 23; a++) begin
            set_antenna(a, 7, 7);
        end
        send_frame(0, 0);
        uniform_frame(7, 7);
        for (int a = 20; a < 23; a++) begin
            set_antenna(a, -8, -8);
        end
        for (int a = 23; a < 40; a++) begin
            set_antenna(a, 7, -8);
        end
        send_frame(0, 0);

        // largest transform inputs
        for (int set = 1; set < 4; set++) begin
            uniform_frame(-8, -8);
            send_frame(0, set);
            uniform_frame(7, 7);
            for (int a = 16; a < 32; a++) begin
                set_antenna(a, -8, -8);
            end
            for (int a = 48; a < 64; a++) begin
                set_antenna(a, -8, 7);
            end
            send_frame(0, set);
        end
        for (int set = 1; set < 4; set++) begin
            uniform_frame(-8, 7);
            send_frame(0, set);
            uniform_frame(7, -8);
            send_frame(0, set);
        end

        // image sums: 129 frames of 2^25 at pixel (0, 0) pass 2^32 - 1
        for (int a = 0; a < ANTENNAS; a++) begin
            write_cell(0, a, a / 32, a % 32, 0, 0);
        end
        write_length(129);
        uniform_frame(-8, -8);
        for (int f = 0; f < 129; f++) begin
            send_frame(0, 0);
        end

        expected_images   = 8;
        expected_received = 8;
    endtask

    // ------------------------------------------------------------------------
    // Capture mode on scan_clk
    // ------------------------------------------------------------------------

    // Every root runs on scan_clk, so both FIFOs cross between equal clocks.
    // The input fills behind the first frame and out_ready holds back the
    // readout, to exercise the full and empty flags of both.
    task automatic run_test_mode();
        random_tables();
        standard_scales();
        write_length(3);
        ready_percent = 60;

        for (int f = 0; f < 3; f++) begin
            random_frame();
            send_frame(random_range(0, 7), random_range(0, 3));
        end

        expected_images   = 1;
        expected_received = 1;
    endtask

    // ------------------------------------------------------------------------
    // Random mix with input gaps
    // ------------------------------------------------------------------------

    task automatic run_random();
        int lengths [$];
        int frames;

        random_tables();
        standard_scales();
        gap_percent   = 30;
        ready_percent = 70;

        frames = 0;
        for (int i = 0; i < 5; i++) begin
            lengths.push_back(random_range(2, 4));
            frames += lengths[i];
        end
        write_length(lengths[0]);
        for (int i = 0; i < lengths.size(); i++) begin
            for (int f = 0; f < lengths[i]; f++) begin
                random_frame();
                send_header(random_range(0, 7), random_range(0, 3));
                for (int b = 0; b < 8; b++) begin
                    case (random_range(0, 15))
                        0: write_position(random_range(0, 3), random_range(0, 63), random_range(-600, 600), random_range(-600, 600));
                        1: write_scale(random_range(0, 7), random_range(0, 12000));
                        default: ;
                    endcase
                    send_beat(BEAT_VOLTAGE, frame_beats[b]);
                end
                if (f == 0 && i + 1 < lengths.size()) begin
                    write_length(lengths[i + 1]);
                end
            end
        end

        expected_images   = lengths.size();
        expected_received = lengths.size();
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    task automatic finish_run();
        while ((model.images.size() > 0 || word_index != 0) && $realtime - last_progress < 400_000.0) begin
            @(negedge out_clock);
        end
        if (model.images.size() > 0) begin
            fail($sformatf("%0d images still due at the end", model.images.size()));
        end
        repeat (3000) @(negedge out_clock);
        run_done = 1'b1;

        if (test_name == "workload") begin
            report_frame_cycles();
        end
        finish_macro_checks();
        if (model.images_formed != expected_images) begin
            fail($sformatf("model formed %0d images, the run expects %0d", model.images_formed, expected_images));
        end
        if (images_received != expected_received) begin
            fail($sformatf("%0d images received, expected %0d", images_received, expected_received));
        end
        if (error_headers != expected_errors) begin
            fail($sformatf("%0d headers with the error flag, expected %0d", error_headers, expected_errors));
        end
        if (model.transform_overflows != 0) begin
            fail("bench input drove the model's transform beyond 16 bits");
        end
        if (test_name == "conflicts" && model.cells_saturated == 0) begin
            fail("bench: no grid cell saturated");
        end
        if (test_name == "saturation" && (model.cells_saturated == 0 || model.pixels_saturated == 0)) begin
            fail("bench: no grid cell or image sum saturated");
        end
        if (error_checks != error_expected.num()) begin
            fail($sformatf("%0d of %0d expected error flags checked", error_checks, error_expected.num()));
        end
        if (test_name == "malformed" && model.frames_abandoned != 4) begin
            fail($sformatf("bench: %0d frames abandoned, expected 4", model.frames_abandoned));
        end
        if (test_name == "malformed" && model.frames_completed != 2 * expected_images) begin
            fail($sformatf("bench: %0d frames completed, expected %0d", model.frames_completed, 2 * expected_images));
        end

        $display("%s: %0d beats, %0d frames (%0d abandoned), %0d images formed, %0d received, %0d discarded, %0d words",
                 test_name, beats_sent, model.frames_completed, model.frames_abandoned, model.images_formed,
                 images_received, images_discarded, words_received);
        $display("%s: %0d cell and %0d pixel saturations in the model, last header %s",
                 test_name, model.cells_saturated, model.pixels_saturated, header_text(last_header));
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d failed checks, first: %s", failures, first_failure);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Watchdogs
    // ------------------------------------------------------------------------

    real watchdog_ns = 4_000_000.0;

    initial begin
        #1;
        while (!run_done) begin
            #(10_000.0);
            if ($realtime > watchdog_ns) begin
                $display("%t watchdog: run not finished after %0.0f us", $realtime, watchdog_ns / 1000.0);
                $display("BENCH FAIL watchdog, %0d images received, %0d still due", images_received, model.images.size());
                $finish;
            end
            if ($realtime - last_progress > 500_000.0) begin
                $display("%t watchdog: no transfer on either stream for 500 us", $realtime);
                $display("BENCH FAIL watchdog, %0d images received, %0d still due", images_received, model.images.size());
                $finish;
            end
        end
    end

    initial begin
        $timeformat(-9, 1, " ns", 14);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        test_mode = (test_name == "test_mode");
        void'($urandom(seed));
        model = new();
        $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

        initial_reset();
        last_progress = $realtime;

        case (test_name)
            "workload":    run_workload();
            "conflicts":   run_conflicts();
            "config":      run_config();
            "stalls":      run_stalls();
            "reset_in":    run_reset_in();
            "reset_core":  run_reset_core();
            "reset_out":   run_reset_out();
            "test_mode":   run_test_mode();
            "malformed":   run_malformed();
            "random":      run_random();
            "saturation": begin
                watchdog_ns = 6_000_000.0;
                run_saturation();
            end
            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase

        finish_run();
    end

endmodule
