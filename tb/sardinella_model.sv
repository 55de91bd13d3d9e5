// ============================================================================
// sardinella_model.sv  Bit-exact reference model of the correlator
// ============================================================================

package sardinella_model_pkg;

    // ------------------------------------------------------------------------
    // Sizes and codes
    // ------------------------------------------------------------------------

    localparam int GRID          = 32;
    localparam int ANTENNAS      = 64;
    localparam int PIXELS        = 1024;
    localparam int IMAGE_WORDS   = 1025;
    localparam int TABLE_WORDS   = 256;
    localparam int CHANNELS      = 8;
    localparam int MIN_LENGTH    = 2;

    localparam logic [1:0] BEAT_HEADER   = 2'd0;
    localparam logic [1:0] BEAT_VOLTAGE  = 2'd1;
    localparam logic [1:0] BEAT_CONFIG   = 2'd2;
    localparam logic [1:0] BEAT_RESERVED = 2'd3;

    localparam logic [3:0] OP_POSITION = 4'd1;
    localparam logic [3:0] OP_SCALE    = 4'd2;
    localparam logic [3:0] OP_LENGTH   = 4'd3;

    localparam longint unsigned SUM_MAX = 64'hFFFF_FFFF;

    // 16384 cos and sin of 2 pi k / 32
    localparam int COS_TABLE [16] = '{
        16384,  16069,  15137,  13623,  11585,   9102,   6270,   3196,
            0,  -3196,  -6270,  -9102, -11585, -13623, -15137, -16069
    };
    localparam int SIN_TABLE [16] = '{
            0,   3196,   6270,   9102,  11585,  13623,  15137,  16069,
        16384,  16069,  15137,  13623,  11585,   9102,   6270,   3196
    };

    // ------------------------------------------------------------------------
    // Beat and word formats
    // ------------------------------------------------------------------------

    function automatic logic [63:0] header_data(int channel, int set);
        logic [63:0] data;
        data      = '0;
        data[2:0] = channel[2:0];
        data[5:4] = set[1:0];
        return data;
    endfunction

    function automatic logic [63:0] config_data(logic [3:0] opcode, int address, logic [31:0] value);
        logic [63:0] data;
        data        = '0;
        data[63:60] = opcode;
        data[55:48] = address[7:0];
        data[31:0]  = value;
        return data;
    endfunction

    function automatic logic [31:0] position_word(int x, int y);
        return {x[15:0], y[15:0]};
    endfunction

    function automatic logic [7:0] voltage_byte(int re, int im);
        return {re[3:0], im[3:0]};
    endfunction

    function automatic int bit_reverse5(int k);
        int r;
        r = 0;
        for (int b = 0; b < 5; b++) begin
            r = (r << 1) | ((k >> b) & 1);
        end
        return r;
    endfunction

    // pixel word w of an image is pixel (u, v)
    function automatic int word_row(int w);
        return bit_reverse5((w % 64) / 2);
    endfunction

    function automatic int word_column(int w);
        return 2 * (w / 64) + (w % 2);
    endfunction

    function automatic logic [31:0] header_word(bit padded, bit error, int sequence_number, int length);
        logic [31:0] word;
        word[31]    = padded;
        word[30]    = error;
        word[29:16] = sequence_number[13:0];
        word[15:0]  = length[15:0];
        return word;
    endfunction

    function automatic int saturate16(int value);
        if (value > 32767) begin
            return 32767;
        end
        if (value < -32768) begin
            return -32768;
        end
        return value;
    endfunction

    function automatic int signed4(logic [3:0] bits);
        return int'($signed(bits));
    endfunction

    // ------------------------------------------------------------------------
    // One formed image
    // ------------------------------------------------------------------------

    class sardinella_image;
        int unsigned sequence_number;
        int unsigned length;
        bit          padded;
        bit          error;
        logic [31:0] header;
        logic [31:0] words [PIXELS];
    endclass

    // ------------------------------------------------------------------------
    // Stream model
    // ------------------------------------------------------------------------

    class sardinella_model;

        // configuration
        int unsigned scale [CHANNELS];
        int unsigned length_register;
        logic [31:0] position [TABLE_WORDS];

        // open frame
        bit          frame_open;
        int          voltage_count;
        int          frame_channel;
        int          frame_set;
        int unsigned frame_length;
        int          grid_re [GRID][GRID];
        int          grid_im [GRID][GRID];

        // integration
        int unsigned     integration_frames;
        int unsigned     integration_length;
        longint unsigned image_sum [GRID][GRID];
        bit              error_pending;
        bit              padded_pending;
        int unsigned     sequence_number;

        // transform line
        int line_re [GRID];
        int line_im [GRID];

        // results and counts
        sardinella_image images [$];
        int unsigned     images_formed;
        int unsigned     frames_completed;
        int unsigned     frames_abandoned;
        int unsigned     beats_discarded;
        int unsigned     cells_saturated;
        int unsigned     pixels_saturated;
        int unsigned     transform_overflows;

        function new();
            for (int a = 0; a < TABLE_WORDS; a++) begin
                position[a] = '0;
            end
            images_formed       = 0;
            frames_completed    = 0;
            frames_abandoned    = 0;
            beats_discarded     = 0;
            cells_saturated     = 0;
            pixels_saturated    = 0;
            transform_overflows = 0;
            core_reset(1'b0);
        endfunction

        // ====================================================================
        // Resets
        // ====================================================================

        // The position table is a memory and survives every reset.
        function void core_reset(bit image_cut_short);
            for (int c = 0; c < CHANNELS; c++) begin
                scale[c] = 0;
            end
            length_register    = MIN_LENGTH;
            frame_open         = 1'b0;
            voltage_count      = 0;
            integration_frames = 0;
            integration_length = MIN_LENGTH;
            error_pending      = 1'b0;
            padded_pending     = image_cut_short;
            sequence_number    = 0;
        endfunction

        function void input_reset();
            if (frame_open) begin
                abandon_frame();
            end
        endfunction

        // ====================================================================
        // Input stream
        // ====================================================================

        function void accept_beat(logic [1:0] kind, logic [63:0] data);
            case (kind)
                BEAT_HEADER:   open_frame(data);
                BEAT_VOLTAGE:  voltage_beat(data);
                BEAT_CONFIG:   config_beat(data);
                BEAT_RESERVED: reserved_beat();
                default:       discard_beat();
            endcase
        endfunction

        function void discard_beat();
            beats_discarded++;
            error_pending = 1'b1;
        endfunction

        // A reserved beat is idle fill between frames. Inside an open frame it
        // means that the framer has slipped, so it sets the error flag, and the
        // frame continues.
        function void reserved_beat();
            beats_discarded++;
            if (frame_open) begin
                error_pending = 1'b1;
            end
        endfunction

        function void abandon_frame();
            frames_abandoned++;
            frame_open    = 1'b0;
            error_pending = 1'b1;
        endfunction

        function void open_frame(logic [63:0] data);
            if (frame_open) begin
                abandon_frame();
            end
            frame_open    = 1'b1;
            voltage_count = 0;
            frame_channel = int'(data[2:0]);
            frame_set     = int'(data[5:4]);
            frame_length  = length_register;
            for (int i = 0; i < GRID; i++) begin
                for (int j = 0; j < GRID; j++) begin
                    grid_re[i][j] = 0;
                    grid_im[i][j] = 0;
                end
            end
        endfunction

        function void config_beat(logic [63:0] data);
            int address;
            address = int'(data[55:48]);
            case (data[63:60])
                OP_POSITION: position[address] = data[31:0];
                OP_SCALE:    scale[address % CHANNELS] = int'(data[15:0]);
                OP_LENGTH:   length_register = int'(data[15:0]);
                default:     discard_beat();
            endcase
        endfunction

        function void voltage_beat(logic [63:0] data);
            if (!frame_open) begin
                discard_beat();
                return;
            end
            for (int a = 0; a < 8; a++) begin
                scatter(8 * voltage_count + a, data[8*a +: 8]);
            end
            voltage_count++;
            if (voltage_count == 8) begin
                frame_open = 1'b0;
                complete_frame();
            end
        endfunction

        // ====================================================================
        // Scatter
        // ====================================================================

        function void add_cell(int i, int j, int re, int im, int weight);
            int sum_re;
            int sum_im;
            sum_re = grid_re[i % GRID][j % GRID] + re * weight;
            sum_im = grid_im[i % GRID][j % GRID] + im * weight;
            if (saturate16(sum_re) != sum_re || saturate16(sum_im) != sum_im) begin
                cells_saturated++;
            end
            grid_re[i % GRID][j % GRID] = saturate16(sum_re);
            grid_im[i % GRID][j % GRID] = saturate16(sum_im);
        endfunction

        function void scatter(int antenna, logic [7:0] voltage);
            logic [31:0] word;
            logic [31:0] px;
            logic [31:0] py;
            int          i;
            int          j;
            int          fx;
            int          fy;
            int          re;
            int          im;

            word = position[64 * frame_set + antenna];
            px   = int'($signed(word[31:16])) * int'(scale[frame_channel] & 32'hFFFF);
            py   = int'($signed(word[15:0]))  * int'(scale[frame_channel] & 32'hFFFF);
            j    = int'(px[20:16]);
            fx   = int'(px[15:12]);
            i    = int'(py[20:16]);
            fy   = int'(py[15:12]);
            re   = signed4(voltage[7:4]);
            im   = signed4(voltage[3:0]);

            add_cell(i,     j,     re, im, (16 - fy) * (16 - fx));
            add_cell(i,     j + 1, re, im, (16 - fy) * fx);
            add_cell(i + 1, j,     re, im, fy * (16 - fx));
            add_cell(i + 1, j + 1, re, im, fy * fx);
        endfunction

        // ====================================================================
        // Transform
        // ====================================================================

        function void check_range(int value);
            if (value > 32767 || value < -32768) begin
                transform_overflows++;
            end
        endfunction

        // Decimation in frequency on line_re and line_im; output k lands in k.
        function void transform_line(int halving_stages);
            int result_re [GRID];
            int result_im [GRID];

            for (int stage = 1; stage <= 5; stage++) begin
                int span;
                span = GRID >> stage;
                for (int group = 0; group < GRID; group += 2 * span) begin
                    for (int n = 0; n < span; n++) begin
                        longint sum_re;
                        longint sum_im;
                        longint diff_re;
                        longint diff_im;
                        int     k;

                        sum_re  = longint'(line_re[group + n]) + line_re[group + n + span];
                        sum_im  = longint'(line_im[group + n]) + line_im[group + n + span];
                        diff_re = longint'(line_re[group + n]) - line_re[group + n + span];
                        diff_im = longint'(line_im[group + n]) - line_im[group + n + span];
                        if (stage <= halving_stages) begin
                            sum_re  = sum_re  >>> 1;
                            sum_im  = sum_im  >>> 1;
                            diff_re = diff_re >>> 1;
                            diff_im = diff_im >>> 1;
                        end

                        k = 16 * n / span;
                        line_re[group + n]        = int'(sum_re);
                        line_im[group + n]        = int'(sum_im);
                        line_re[group + n + span] = int'((diff_re * COS_TABLE[k] + diff_im * SIN_TABLE[k] + 8192) >>> 14);
                        line_im[group + n + span] = int'((diff_im * COS_TABLE[k] - diff_re * SIN_TABLE[k] + 8192) >>> 14);
                        check_range(line_re[group + n]);
                        check_range(line_im[group + n]);
                        check_range(line_re[group + n + span]);
                        check_range(line_im[group + n + span]);
                    end
                end
            end

            for (int k = 0; k < GRID; k++) begin
                result_re[k] = line_re[bit_reverse5(k)];
                result_im[k] = line_im[bit_reverse5(k)];
            end
            for (int k = 0; k < GRID; k++) begin
                line_re[k] = result_re[k];
                line_im[k] = result_im[k];
            end
        endfunction

        // Rows with three halvings, then columns with two; the grid then holds F(u, v).
        function void transform_grid();
            for (int i = 0; i < GRID; i++) begin
                for (int j = 0; j < GRID; j++) begin
                    line_re[j] = grid_re[i][j];
                    line_im[j] = grid_im[i][j];
                end
                transform_line(3);
                for (int k = 0; k < GRID; k++) begin
                    grid_re[i][k] = line_re[k];
                    grid_im[i][k] = line_im[k];
                end
            end

            for (int k = 0; k < GRID; k++) begin
                for (int i = 0; i < GRID; i++) begin
                    line_re[i] = grid_re[i][k];
                    line_im[i] = grid_im[i][k];
                end
                transform_line(2);
                for (int u = 0; u < GRID; u++) begin
                    grid_re[u][k] = line_re[u];
                    grid_im[u][k] = line_im[u];
                end
            end
        endfunction

        // ====================================================================
        // Power and image
        // ====================================================================

        function void complete_frame();
            bit first;

            transform_grid();
            frames_completed++;

            first = (integration_frames == 0);
            if (first) begin
                integration_length = (frame_length < MIN_LENGTH) ? MIN_LENGTH : frame_length;
            end

            for (int u = 0; u < GRID; u++) begin
                for (int v = 0; v < GRID; v++) begin
                    longint unsigned power;
                    longint unsigned sum;
                    power = longint'(grid_re[u][v]) * grid_re[u][v] + longint'(grid_im[u][v]) * grid_im[u][v];
                    sum = first ? power : image_sum[u][v] + power;
                    if (sum > SUM_MAX) begin
                        sum = SUM_MAX;
                        pixels_saturated++;
                    end
                    image_sum[u][v] = sum;
                end
            end

            integration_frames++;
            if (integration_frames == integration_length) begin
                form_image();
            end
        endfunction

        function void form_image();
            sardinella_image image;
            image                 = new();
            image.sequence_number = sequence_number;
            image.length          = integration_length;
            image.padded          = padded_pending;
            image.error           = error_pending;
            image.header          = header_word(padded_pending, error_pending, int'(sequence_number), int'(integration_length));
            for (int w = 0; w < PIXELS; w++) begin
                image.words[w] = image_sum[word_row(w)][word_column(w)][31:0];
            end
            images.push_back(image);

            images_formed++;
            sequence_number    = (sequence_number + 1) % 16384;
            integration_frames = 0;
            error_pending      = 1'b0;
            padded_pending     = 1'b0;
        endfunction

    endclass

endpackage
