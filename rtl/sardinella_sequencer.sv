// ============================================================================
// sardinella_sequencer.sv  Frame sequencer and regional clock enables
// ============================================================================

module sardinella_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        beat_valid,
    input  logic        input_clearing,
    input  logic        output_clearing,

    output logic        scatter_ready,
    input  logic        frame_open,
    input  logic        frame_done,
    input  logic        frame_first,
    input  logic        frame_last,
    input  logic [15:0] frame_length,
    input  logic        frame_abandon,
    input  logic        stream_error,
    input  logic        parser_busy,
    input  logic        position_busy,
    input  logic        scatter_busy,

    output logic [1:0]  grid_owner,
    output logic        clear_en,
    output logic [7:0]  clear_addr,

    output logic        row_start,
    input  logic        row_done,
    output logic        col_start,
    output logic        col_first,
    input  logic        col_reads_done,
    input  logic        col_done,
    input  logic        fft_busy,

    input  logic        power_busy,
    input  logic        readout_active,
    input  logic        readout_reading,
    output logic        readout_start,
    output logic [15:0] header_length,
    output logic        header_error,

    output logic        enable_iw,
    output logic        enable_sg,
    output logic        enable_fft,
    output logic        enable_pi
);

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------

    // Grid owner and frame phase
    typedef enum logic [2:0] {
        GRID_CLEAR     = 3'd0,
        GRID_READY     = 3'd1,
        GRID_SCATTER   = 3'd2,
        GRID_DRAIN     = 3'd3,
        GRID_ABANDON   = 3'd4,
        GRID_TRANSFORM = 3'd5
    } grid_state_t;

    // FFT passes and power lanes. Bit 0 is set during the FFT passes and
    // bit 1 while the power lanes take pixels, so bit 0 is the FFT enable.
    typedef enum logic [1:0] {
        PASS_IDLE   = 2'b00,
        PASS_ROW    = 2'b01,
        PASS_COLUMN = 2'b11,
        PASS_POWER  = 2'b10
    } pass_state_t;

    grid_state_t grid_state;
    grid_state_t grid_next;
    pass_state_t pass_state;
    pass_state_t pass_next;

    logic lanes_idle;
    logic transform_free;
    logic row_start_next;
    logic col_start_next;
    logic readout_start_next;
    logic grid_frame_last;
    logic pass_frame_last;

    // ------------------------------------------------------------------------
    // Phase conditions
    // ------------------------------------------------------------------------

    assign lanes_idle     = !position_busy && !scatter_busy;
    assign transform_free = (pass_state == PASS_IDLE) ||
                            (pass_state == PASS_POWER && !power_busy);

    assign row_start_next     = (grid_state == GRID_DRAIN) && lanes_idle && transform_free;
    assign col_start_next     = (pass_state == PASS_ROW) && row_done;
    assign readout_start_next = (pass_state == PASS_POWER) && !power_busy && pass_frame_last;

    // ------------------------------------------------------------------------
    // Grid state machine
    // ------------------------------------------------------------------------

    // The default item is GRID_TRANSFORM, and the two unused codes join it.
    always_comb begin
        grid_next = grid_state;
        case (grid_state)
            GRID_CLEAR: begin
                if (&clear_addr) begin
                    grid_next = GRID_READY;
                end
            end
            GRID_READY: begin
                if (frame_open) begin
                    grid_next = GRID_SCATTER;
                end
            end
            GRID_SCATTER: begin
                if (frame_done) begin
                    grid_next = GRID_DRAIN;
                end else if (frame_abandon) begin
                    grid_next = GRID_ABANDON;
                end
            end
            GRID_DRAIN: begin
                if (row_start_next) begin
                    grid_next = GRID_TRANSFORM;
                end
            end
            GRID_ABANDON: begin
                if (lanes_idle) begin
                    grid_next = GRID_CLEAR;
                end
            end
            default: begin
                if (col_reads_done) begin
                    grid_next = GRID_READY;
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Pass state machine
    // ------------------------------------------------------------------------

    always_comb begin
        pass_next = pass_state;
        if (row_start_next) begin
            pass_next = PASS_ROW;
        end else begin
            case (pass_state)
                PASS_ROW: begin
                    if (row_done) begin
                        pass_next = PASS_COLUMN;
                    end
                end
                PASS_COLUMN: begin
                    if (col_done) begin
                        pass_next = PASS_POWER;
                    end
                end
                PASS_POWER: begin
                    if (!power_busy) begin
                        pass_next = PASS_IDLE;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Grid and region controls
    // ------------------------------------------------------------------------

    assign scatter_ready = (grid_state == GRID_READY);
    assign clear_en      = (grid_state == GRID_CLEAR);
    assign grid_owner    = {clear_en, grid_state == GRID_TRANSFORM};
    assign enable_fft    = pass_state[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_state    <= GRID_CLEAR;
            pass_state    <= PASS_IDLE;
            clear_addr    <= '0;
            row_start     <= 1'b0;
            col_start     <= 1'b0;
            readout_start <= 1'b0;
            header_error  <= 1'b0;
            enable_iw     <= 1'b0;
            // The clear after reset writes address 0 on the first edge.
            enable_sg     <= 1'b1;
            enable_pi     <= 1'b0;
        end else begin
            grid_state    <= grid_next;
            pass_state    <= pass_next;
            row_start     <= row_start_next;
            col_start     <= col_start_next;
            readout_start <= readout_start_next;

            // Grid clear address
            if (clear_en) begin
                clear_addr <= clear_addr + 8'd1;
            end

            // Error flag, handed over with each header
            header_error <= stream_error || frame_abandon || (header_error && !readout_start);

            // Regional enables. The lanes only act on updates from the
            // position pipeline, so sg stays closed while a frame waits for
            // beats. readout_start opens pi for its own cycle and the next,
            // after which readout_active holds it.
            enable_iw <= beat_valid || input_clearing || parser_busy || position_busy;
            enable_sg <= grid_next == GRID_CLEAR || grid_next == GRID_TRANSFORM ||
                         position_busy || scatter_busy;
            enable_pi <= pass_next[1] || readout_start_next || readout_start ||
                         readout_active || output_clearing;
        end
    end

    // ------------------------------------------------------------------------
    // Frame records
    // ------------------------------------------------------------------------

    // Every flag here is written before it is read, so none needs a reset.
    // The header length is taken from an integration's last frame only. No
    // later last frame can complete before that image has started, because
    // every integration holds at least two frames.
    always_ff @(posedge clk) begin
        if (frame_done) begin
            col_first       <= frame_first;
            grid_frame_last <= frame_last;
        end
        if (frame_done && frame_last) begin
            header_length <= frame_length;
        end
        if (row_start_next) begin
            pass_frame_last <= grid_frame_last;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    property event_in_state(event_pulse, expected);
        @(posedge clk) disable iff (!rst_n)
            event_pulse |-> expected;
    endproperty

    assert property (event_in_state(frame_open, grid_state == GRID_READY))
        else $error("frame opened while the grid was not ready");
    assert property (event_in_state(frame_done, grid_state == GRID_SCATTER))
        else $error("frame completed with no frame scattering");
    assert property (event_in_state(frame_abandon, grid_state == GRID_SCATTER))
        else $error("frame abandoned with no frame scattering");
    assert property (event_in_state(row_done, pass_state == PASS_ROW))
        else $error("row pass ended outside a row pass");
    assert property (event_in_state(col_reads_done, grid_state == GRID_TRANSFORM))
        else $error("column reads ended while the FFT did not own the grid");
    assert property (event_in_state(col_done, pass_state == PASS_COLUMN))
        else $error("column pass ended outside a column pass");
    // The previous image's last words may still wait in the readout's queue.
    assert property (event_in_state(readout_start, !readout_reading))
        else $error("image started while the previous one is still being read");
    assert property (event_in_state(frame_done && frame_last,
                                    !(pass_frame_last && pass_state != PASS_IDLE)))
        else $error("image completed while the previous image waits for readout");

    // A region that is busy in a cycle needs the next edge.
    assert property (event_in_state(position_busy, enable_iw))
        else $error("position unit busy with the iw gate closed");
    assert property (event_in_state(scatter_busy, enable_sg))
        else $error("scatter lanes busy with the sg gate closed");
    assert property (event_in_state(fft_busy, enable_fft))
        else $error("FFT busy with the fft gate closed");
    assert property (event_in_state(power_busy || readout_active, enable_pi))
        else $error("power lanes or readout busy with the pi gate closed");

endmodule
