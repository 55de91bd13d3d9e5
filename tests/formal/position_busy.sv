// ============================================================================
// position_busy.sv  Harness of the position unit busy proof
// ============================================================================

// The input FIFO, the position table and the later units are left out, and
// their outputs are free inputs here.
module sardinella_position_busy_proof (
    input  logic        clk,
    input  logic        rst_port_n,

    input  logic        beat_valid,
    input  logic [1:0]  beat_type,
    input  logic [63:0] beat_data,
    input  logic        input_clearing,
    input  logic [31:0] table_rd_data,

    input  logic        output_clearing,
    input  logic        scatter_busy,
    input  logic        row_done,
    input  logic        col_reads_done,
    input  logic        col_done,
    input  logic        fft_busy,
    input  logic        power_busy,
    input  logic        readout_active
);

    logic        rst_n;
    logic        enable_latched;
    logic        clk_iw;

    logic        beat_pop;
    logic        scatter_ready;
    logic        frame_open;
    logic        frame_done;
    logic        frame_first;
    logic        frame_last;
    logic [15:0] frame_length;
    logic        frame_abandon;
    logic        stream_error;
    logic        parser_busy;

    logic        antenna_valid;
    logic [5:0]  antenna_index;
    logic [1:0]  antenna_set;
    logic [7:0]  antenna_voltage;
    logic [15:0] antenna_scale;
    logic        table_wr_en;
    logic [7:0]  table_wr_addr;
    logic [31:0] table_wr_data;
    logic        table_rd_en;
    logic [7:0]  table_rd_addr;

    logic        update_valid;
    logic        position_busy;

    // ------------------------------------------------------------------------
    // Core reset and iw gate
    // ------------------------------------------------------------------------

    sardinella_reset_sync u_rst_core (
        .clk        (clk),
        .rst_port_n (rst_port_n),
        .test_mode  (1'b0),
        .rst_n      (rst_n)
    );

    // sky130_fd_sc_hd__sdlclkp with scan_en low
    always_latch begin
        if (!clk) begin
            enable_latched = u_sequencer.enable_iw;
        end
    end

    assign clk_iw = clk & enable_latched;

    // ------------------------------------------------------------------------
    // Units as connected in sardinella_epic
    // ------------------------------------------------------------------------

    sardinella_parser u_parser (
        .clk             (clk_iw),
        .rst_n           (rst_n),
        .beat_valid      (beat_valid),
        .beat_type       (beat_type),
        .beat_data       (beat_data),
        .beat_pop        (beat_pop),
        .input_clearing  (input_clearing),
        .scatter_ready   (scatter_ready),
        .frame_open      (frame_open),
        .frame_done      (frame_done),
        .frame_first     (frame_first),
        .frame_last      (frame_last),
        .frame_length    (frame_length),
        .frame_abandon   (frame_abandon),
        .stream_error    (stream_error),
        .busy            (parser_busy),
        .antenna_valid   (antenna_valid),
        .antenna_index   (antenna_index),
        .antenna_set     (antenna_set),
        .antenna_voltage (antenna_voltage),
        .antenna_scale   (antenna_scale),
        .table_wr_en     (table_wr_en),
        .table_wr_addr   (table_wr_addr),
        .table_wr_data   (table_wr_data)
    );

    sardinella_position u_position (
        .clk             (clk_iw),
        .rst_n           (rst_n),
        .antenna_valid   (antenna_valid),
        .antenna_index   (antenna_index),
        .antenna_set     (antenna_set),
        .antenna_voltage (antenna_voltage),
        .antenna_scale   (antenna_scale),
        .table_rd_en     (table_rd_en),
        .table_rd_addr   (table_rd_addr),
        .table_rd_data   (table_rd_data),
        .update_valid    (update_valid),
        .update_addr     (),
        .update_re       (),
        .update_im       (),
        .busy            (position_busy)
    );

    sardinella_sequencer u_sequencer (
        .clk             (clk),
        .rst_n           (rst_n),
        .beat_valid      (beat_valid),
        .input_clearing  (input_clearing),
        .output_clearing (output_clearing),
        .scatter_ready   (scatter_ready),
        .frame_open      (frame_open),
        .frame_done      (frame_done),
        .frame_first     (frame_first),
        .frame_last      (frame_last),
        .frame_length    (frame_length),
        .frame_abandon   (frame_abandon),
        .stream_error    (stream_error),
        .parser_busy     (parser_busy),
        .position_busy   (position_busy),
        .scatter_busy    (scatter_busy),
        .grid_owner      (),
        .clear_en        (),
        .clear_addr      (),
        .row_start       (),
        .row_done        (row_done),
        .col_start       (),
        .col_first       (),
        .col_reads_done  (col_reads_done),
        .col_done        (col_done),
        .fft_busy        (fft_busy),
        .power_busy      (power_busy),
        .readout_active  (readout_active),
        .readout_start   (),
        .header_length   (),
        .header_error    (),
        .enable_iw       (),
        .enable_sg       (),
        .enable_fft      (),
        .enable_pi       ()
    );

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    localparam logic [2:0] GRID_READY   = 3'd1;
    localparam logic [2:0] GRID_SCATTER = 3'd2;
    localparam logic [2:0] GRID_DRAIN   = 3'd3;
    localparam logic [2:0] GRID_ABANDON = 3'd4;

    logic [2:0] grid_state;
    logic       lanes_own_grid;
    logic [2:0] antenna_q;
    logic [6:0] stage;
    logic       first_four;
    logic       later_three;
    logic       frame_active;
    logic       final_beat;
    logic       pipeline_filled;
    logic       pipeline_drained;

    assign grid_state     = u_sequencer.grid_state;
    assign lanes_own_grid = grid_state == GRID_SCATTER || grid_state == GRID_DRAIN
                         || grid_state == GRID_ABANDON;

    assign antenna_q    = u_parser.antenna_q;
    assign frame_active = u_parser.frame_active_q;
    assign final_beat   = u_parser.final_beat_q;

    assign stage = {update_valid, u_position.weight_valid_q, u_position.cell_valid_q,
                    u_position.multiply_valid_q, u_position.fetch_valid_q,
                    u_position.lookup_valid_q, antenna_valid};

    assign first_four  = |stage[3:0];
    assign later_three = |stage[6:4];

    // Stage i holds the antenna issued i iw edges ago, and every voltage beat
    // issues eight antennas on consecutive edges.
    always_comb begin
        pipeline_filled  = 1'b1;
        pipeline_drained = 1'b1;
        for (int i = 1; i < 7; i++) begin
            if (antenna_valid && antenna_q >= i && !stage[i]) begin
                pipeline_filled = 1'b0;
            end
            if (!antenna_valid && i < 6 && stage[i] && !stage[i + 1]) begin
                pipeline_drained = 1'b0;
            end
        end
    end

    sardinella_position_busy_checks u_checks (
        .clk               (clk),
        .rst_port_n        (rst_port_n),

        .iw_covered        (!first_four || parser_busy || later_three),
        .updates_to_lanes  (!update_valid || lanes_own_grid),
        .updates_clocked   (!update_valid || u_sequencer.enable_sg),

        .pipeline_filled   (pipeline_filled),
        .pipeline_drained  (pipeline_drained),
        .pipeline_in_frame (stage == '0 || lanes_own_grid),
        .antenna_in_frame  (!antenna_valid || grid_state == GRID_SCATTER || grid_state == GRID_ABANDON),
        .active_in_frame   (!frame_active || grid_state == GRID_SCATTER
                            || (grid_state == GRID_READY && frame_open)),
        .open_when_ready   (!frame_open || (grid_state == GRID_READY && frame_active && !antenna_valid)),
        .done_in_frame     (!frame_done || (grid_state == GRID_SCATTER && !frame_active && !antenna_valid)),
        .abandon_in_frame  (!frame_abandon || (grid_state == GRID_SCATTER && !frame_active)),
        .final_beat_alone  (!(antenna_valid && final_beat) || !frame_active),
        .abandon_not_final (!(antenna_valid && (grid_state == GRID_ABANDON || frame_abandon)) || !final_beat),
        .gate_open         (!(antenna_valid || frame_active || frame_open || frame_done || frame_abandon)
                            || u_sequencer.enable_iw)
    );

endmodule
