// ============================================================================
// sardinella_parser.sv  Input stream parser and antenna issue
// ============================================================================

module sardinella_parser (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        beat_valid,
    input  logic [1:0]  beat_type,
    input  logic [63:0] beat_data,
    output logic        beat_pop,
    input  logic        input_clearing,

    input  logic        scatter_ready,
    output logic        frame_open,
    output logic        frame_done,
    output logic        frame_first,
    output logic        frame_last,
    output logic [15:0] frame_length,
    output logic        frame_abandon,
    output logic        stream_error,
    output logic        busy,

    output logic        antenna_valid,
    output logic [5:0]  antenna_index,
    output logic [1:0]  antenna_set,
    output logic [7:0]  antenna_voltage,
    output logic [15:0] antenna_scale,

    output logic        table_wr_en,
    output logic [7:0]  table_wr_addr,
    output logic [31:0] table_wr_data
);

    localparam logic [1:0] BEAT_HEADER   = 2'd0;
    localparam logic [1:0] BEAT_VOLTAGE  = 2'd1;
    localparam logic [1:0] BEAT_CONFIG   = 2'd2;
    localparam logic [1:0] BEAT_RESERVED = 2'd3;

    logic        frame_active_q;
    logic [2:0]  beat_count_q;
    logic [2:0]  channel_q;
    logic [1:0]  set_q;

    logic [63:0] voltages_q;
    logic [2:0]  antenna_q;
    logic [2:0]  beat_index_q;
    logic        final_beat_q;

    logic [15:0] frame_count_q;
    logic [15:0] integration_length;

    logic        opcode_unused;
    logic        next_ready;
    logic        last_antenna;
    logic        header_waiting;
    logic        pop_header;
    logic        pop_other;
    logic        load_voltage;
    logic        discard;
    logic        abandon;
    logic        complete;

    // ------------------------------------------------------------------------
    // Beat decisions
    // ------------------------------------------------------------------------

    // A beat behind a voltage beat is taken with that beat's last antenna, so
    // a configuration write never reaches the antennas ahead of it.
    assign last_antenna   = antenna_valid && (antenna_q == 3'd7);
    assign next_ready     = !antenna_valid || last_antenna;
    assign header_waiting = beat_valid && (beat_type == BEAT_HEADER) && !input_clearing;

    assign pop_header   = header_waiting && !frame_active_q && !antenna_valid && scatter_ready;
    assign pop_other    = beat_valid && (beat_type != BEAT_HEADER) && !input_clearing && next_ready;
    assign beat_pop     = pop_header || pop_other;
    assign load_voltage = pop_other && (beat_type == BEAT_VOLTAGE) && frame_active_q;

    // Reserved beats fill idle cycles between frames. One inside an open
    // frame means that the framer has slipped, so it sets the error flag,
    // while the frame goes on.
    assign discard = pop_other
                  && (((beat_type == BEAT_RESERVED) && frame_active_q)
                   || ((beat_type == BEAT_VOLTAGE) && !frame_active_q)
                   || ((beat_type == BEAT_CONFIG) && opcode_unused));

    // A header ahead of the eighth voltage beat is left in the buffer and
    // opens its own frame once this one is gone.
    assign abandon  = frame_active_q && (input_clearing || (header_waiting && next_ready));
    assign complete = last_antenna && final_beat_q;

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    sardinella_config u_config (
        .clk                (clk),
        .rst_n              (rst_n),
        .config_en          (pop_other && (beat_type == BEAT_CONFIG)),
        .config_word        (beat_data),
        .opcode_unused      (opcode_unused),
        .channel            (channel_q),
        .scale              (antenna_scale),
        .integration_length (integration_length),
        .table_wr_en        (table_wr_en),
        .table_wr_addr      (table_wr_addr),
        .table_wr_data      (table_wr_data)
    );

    // ------------------------------------------------------------------------
    // Open frame
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active_q <= 1'b0;
            beat_count_q   <= '0;
        end else begin
            if (pop_header) begin
                frame_active_q <= 1'b1;
                beat_count_q   <= '0;
            end else if (abandon || (load_voltage && (beat_count_q == 3'd7))) begin
                frame_active_q <= 1'b0;
            end
            if (load_voltage) begin
                beat_count_q <= beat_count_q + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop_header) begin
            channel_q <= beat_data[2:0];
            set_q     <= beat_data[5:4];
        end
    end

    // ------------------------------------------------------------------------
    // Antenna issue
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            antenna_valid <= 1'b0;
            antenna_q     <= '0;
        end else begin
            if (load_voltage) begin
                antenna_valid <= 1'b1;
                antenna_q     <= '0;
            end else if (antenna_valid) begin
                antenna_valid <= !last_antenna;
                antenna_q     <= antenna_q + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_voltage) begin
            voltages_q   <= beat_data;
            beat_index_q <= beat_count_q;
            final_beat_q <= (beat_count_q == 3'd7);
        end
    end

    assign antenna_index   = {beat_index_q, antenna_q};
    assign antenna_set     = set_q;
    assign antenna_voltage = voltages_q[8 * antenna_q +: 8];

    // ------------------------------------------------------------------------
    // Integration count and frame events
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count_q <= '0;
            frame_length  <= 16'd2;
            frame_first   <= 1'b0;
            frame_last    <= 1'b0;
        end else begin
            // Lengths 0 and 1 act as 2.
            if (pop_header && (frame_count_q == 16'd0)) begin
                frame_length <= (integration_length < 16'd2) ? 16'd2 : integration_length;
            end
            if (complete) begin
                frame_first   <= (frame_count_q == 16'd0);
                frame_last    <= (frame_count_q + 16'd1 == frame_length);
                frame_count_q <= (frame_count_q + 16'd1 == frame_length) ? 16'd0 : frame_count_q + 16'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open    <= 1'b0;
            frame_done    <= 1'b0;
            frame_abandon <= 1'b0;
            stream_error  <= 1'b0;
        end else begin
            frame_open    <= pop_header;
            frame_done    <= complete;
            frame_abandon <= abandon;
            stream_error  <= abandon || discard;
        end
    end

    assign busy = frame_active_q || antenna_valid || beat_pop;

endmodule
