// ============================================================================
// sardinella_epic.sv  E-field imaging correlator, top level
// ============================================================================

module sardinella_epic #(
    parameter int FFT_PATHS = 2
) (
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        clk_in,
    input  logic        rst_in_n,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [1:0]  in_type,
    input  logic [63:0] in_data,

    input  logic        clk_out,
    input  logic        rst_out_n,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data,

    input  logic        scan_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [14:0] scan_in,
    output logic [14:0] scan_out
);

    // ------------------------------------------------------------------------
    // Clock roots, resets and regional gates
    // ------------------------------------------------------------------------

    logic clk_core_root;
    logic clk_in_root;
    logic clk_out_root;
    logic rst_core_sync_n;
    logic rst_in_sync_n;
    logic rst_out_sync_n;

    logic enable_iw;
    logic enable_sg;
    logic enable_fft;
    logic enable_pi;
    logic clk_iw;
    logic clk_sg;
    logic clk_fft;
    logic clk_pi;

    sardinella_clock_mux u_mux_core (
        .functional_clk (clk_core),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .clk            (clk_core_root)
    );

    sardinella_clock_mux u_mux_in (
        .functional_clk (clk_in),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .clk            (clk_in_root)
    );

    sardinella_clock_mux u_mux_out (
        .functional_clk (clk_out),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .clk            (clk_out_root)
    );

    sardinella_reset_sync u_rst_core (
        .clk        (clk_core_root),
        .rst_port_n (rst_core_n),
        .test_mode  (test_mode),
        .rst_n      (rst_core_sync_n)
    );

    sardinella_reset_sync u_rst_in (
        .clk        (clk_in_root),
        .rst_port_n (rst_in_n),
        .test_mode  (test_mode),
        .rst_n      (rst_in_sync_n)
    );

    sardinella_reset_sync u_rst_out (
        .clk        (clk_out_root),
        .rst_port_n (rst_out_n),
        .test_mode  (test_mode),
        .rst_n      (rst_out_sync_n)
    );

    sardinella_clock_gate u_gate_iw (
        .clk       (clk_core_root),
        .enable    (enable_iw),
        .scan_en   (scan_en),
        .gated_clk (clk_iw)
    );

    sardinella_clock_gate u_gate_sg (
        .clk       (clk_core_root),
        .enable    (enable_sg),
        .scan_en   (scan_en),
        .gated_clk (clk_sg)
    );

    sardinella_clock_gate u_gate_fft (
        .clk       (clk_core_root),
        .enable    (enable_fft),
        .scan_en   (scan_en),
        .gated_clk (clk_fft)
    );

    sardinella_clock_gate u_gate_pi (
        .clk       (clk_core_root),
        .enable    (enable_pi),
        .scan_en   (scan_en),
        .gated_clk (clk_pi)
    );

    // Chains are stitched in the layout.
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    logic        beat_valid;
    logic        beat_pop;
    logic [1:0]  beat_type;
    logic [63:0] beat_data;
    logic        input_clearing;

    sardinella_async_fifo #(
        .WIDTH (66),
        .DEPTH (16)
    ) u_input_fifo (
        .scan_en     (scan_en),
        .wr_clk      (clk_in_root),
        .wr_sync_clk (clk_in_root),
        .wr_rst_n    (rst_in_sync_n),
        .wr_valid    (in_valid),
        .wr_ready    (in_ready),
        .wr_data     ({in_type, in_data}),
        .wr_clearing (),
        .wr_drained  (),
        .rd_clk      (clk_iw),
        .rd_sync_clk (clk_core_root),
        .rd_rst_n    (rst_core_sync_n),
        .rd_valid    (beat_valid),
        .rd_pop      (beat_pop),
        .rd_data     ({beat_type, beat_data}),
        .rd_clearing (input_clearing),
        .rd_busy     (1'b0)
    );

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
    logic [31:0] table_rd_data;

    sardinella_parser u_parser (
        .clk             (clk_iw),
        .rst_n           (rst_core_sync_n),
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

    // ------------------------------------------------------------------------
    // Position and weight unit
    // ------------------------------------------------------------------------

    logic                  update_valid;
    logic [3:0][7:0]       update_addr;
    logic [3:0][11:0]      update_re;
    logic [3:0][11:0]      update_im;
    logic                  position_busy;

    sardinella_sram_256x32 u_table (
        .clk     (clk_iw),
        .scan_en (scan_en),
        .rd_en   (table_rd_en),
        .rd_addr (table_rd_addr),
        .rd_data (table_rd_data),
        .wr_en   (table_wr_en),
        .wr_addr (table_wr_addr),
        .wr_data (table_wr_data)
    );

    sardinella_position u_position (
        .clk             (clk_iw),
        .rst_n           (rst_core_sync_n),
        .antenna_valid   (antenna_valid),
        .antenna_index   (antenna_index),
        .antenna_set     (antenna_set),
        .antenna_voltage (antenna_voltage),
        .antenna_scale   (antenna_scale),
        .table_rd_en     (table_rd_en),
        .table_rd_addr   (table_rd_addr),
        .table_rd_data   (table_rd_data),
        .update_valid    (update_valid),
        .update_addr     (update_addr),
        .update_re       (update_re),
        .update_im       (update_im),
        .busy            (position_busy)
    );

    // ------------------------------------------------------------------------
    // Scatter unit and grid banks
    // ------------------------------------------------------------------------

    logic [3:0]            lane_rd_en;
    logic [3:0][7:0]       lane_rd_addr;
    logic [3:0]            lane_wr_en;
    logic [3:0][7:0]       lane_wr_addr;
    logic [3:0][31:0]      lane_wr_data;
    logic                  scatter_busy;

    logic [3:0]            bank_rd_en;
    logic [3:0][7:0]       bank_rd_addr;
    logic [3:0][31:0]      bank_rd_data;
    logic [3:0]            bank_wr_en;
    logic [3:0][7:0]       bank_wr_addr;
    logic [3:0][31:0]      bank_wr_data;

    logic [1:0]            grid_owner;
    logic                  clear_en;
    logic [7:0]            clear_addr;

    logic [FFT_PATHS-1:0]              path_rd_en;
    logic [FFT_PATHS-1:0][4:0]         path_rd_row;
    logic [FFT_PATHS-1:0][4:0]         path_rd_col;
    logic [FFT_PATHS-1:0][31:0]        path_rd_data;
    logic [FFT_PATHS-1:0]              path_wr_en;
    logic [FFT_PATHS-1:0][4:0]         path_wr_row;
    logic [FFT_PATHS-1:0][4:0]         path_wr_col;
    logic [FFT_PATHS-1:0][31:0]        path_wr_data;

    sardinella_scatter u_scatter (
        .clk          (clk_sg),
        .rst_n        (rst_core_sync_n),
        .update_valid (update_valid),
        .update_addr  (update_addr),
        .update_re    (update_re),
        .update_im    (update_im),
        .rd_en        (lane_rd_en),
        .rd_addr      (lane_rd_addr),
        .rd_data      (bank_rd_data),
        .wr_en        (lane_wr_en),
        .wr_addr      (lane_wr_addr),
        .wr_data      (lane_wr_data),
        .busy         (scatter_busy)
    );

    sardinella_grid_ports #(
        .PATHS (FFT_PATHS)
    ) u_grid_ports (
        .clk           (clk_sg),
        .rst_n         (rst_core_sync_n),
        .owner         (grid_owner),
        .lane_rd_en    (lane_rd_en),
        .lane_rd_addr  (lane_rd_addr),
        .lane_wr_en    (lane_wr_en),
        .lane_wr_addr  (lane_wr_addr),
        .lane_wr_data  (lane_wr_data),
        .path_rd_en    (path_rd_en),
        .path_rd_row   (path_rd_row),
        .path_rd_col   (path_rd_col),
        .path_rd_data  (path_rd_data),
        .path_wr_en    (path_wr_en),
        .path_wr_row   (path_wr_row),
        .path_wr_col   (path_wr_col),
        .path_wr_data  (path_wr_data),
        .clear_en      (clear_en),
        .clear_addr    (clear_addr),
        .bank_rd_en    (bank_rd_en),
        .bank_rd_addr  (bank_rd_addr),
        .bank_rd_data  (bank_rd_data),
        .bank_wr_en    (bank_wr_en),
        .bank_wr_addr  (bank_wr_addr),
        .bank_wr_data  (bank_wr_data)
    );

    sardinella_sram_256x32 u_grid_bank0 (
        .clk     (clk_sg),
        .scan_en (scan_en),
        .rd_en   (bank_rd_en[0]),
        .rd_addr (bank_rd_addr[0]),
        .rd_data (bank_rd_data[0]),
        .wr_en   (bank_wr_en[0]),
        .wr_addr (bank_wr_addr[0]),
        .wr_data (bank_wr_data[0])
    );

    sardinella_sram_256x32 u_grid_bank1 (
        .clk     (clk_sg),
        .scan_en (scan_en),
        .rd_en   (bank_rd_en[1]),
        .rd_addr (bank_rd_addr[1]),
        .rd_data (bank_rd_data[1]),
        .wr_en   (bank_wr_en[1]),
        .wr_addr (bank_wr_addr[1]),
        .wr_data (bank_wr_data[1])
    );

    sardinella_sram_256x32 u_grid_bank2 (
        .clk     (clk_sg),
        .scan_en (scan_en),
        .rd_en   (bank_rd_en[2]),
        .rd_addr (bank_rd_addr[2]),
        .rd_data (bank_rd_data[2]),
        .wr_en   (bank_wr_en[2]),
        .wr_addr (bank_wr_addr[2]),
        .wr_data (bank_wr_data[2])
    );

    sardinella_sram_256x32 u_grid_bank3 (
        .clk     (clk_sg),
        .scan_en (scan_en),
        .rd_en   (bank_rd_en[3]),
        .rd_addr (bank_rd_addr[3]),
        .rd_data (bank_rd_data[3]),
        .wr_en   (bank_wr_en[3]),
        .wr_addr (bank_wr_addr[3]),
        .wr_data (bank_wr_data[3])
    );

    // ------------------------------------------------------------------------
    // FFT
    // ------------------------------------------------------------------------

    logic                       row_start;
    logic                       row_done;
    logic                       col_start;
    logic                       col_first;
    logic                       col_reads_done;
    logic                       col_done;
    logic                       fft_busy;

    logic [FFT_PATHS-1:0]       pixel_valid;
    logic [FFT_PATHS-1:0][9:0]  pixel_index;
    logic [FFT_PATHS-1:0][15:0] pixel_re;
    logic [FFT_PATHS-1:0][15:0] pixel_im;
    logic                       pixel_first;

    logic                       readout_active;
    logic                       readout_reading;
    logic [10:0]                readout_count;

    sardinella_fft #(
        .PATHS (FFT_PATHS)
    ) u_fft (
        .clk            (clk_fft),
        .rst_n          (rst_core_sync_n),
        .row_start      (row_start),
        .row_done       (row_done),
        .col_start      (col_start),
        .col_first      (col_first),
        .col_reads_done (col_reads_done),
        .col_done       (col_done),
        .busy           (fft_busy),
        .readout_active (readout_active),
        .readout_count  (readout_count),
        .grid_rd_en     (path_rd_en),
        .grid_rd_row    (path_rd_row),
        .grid_rd_col    (path_rd_col),
        .grid_rd_data   (path_rd_data),
        .grid_wr_en     (path_wr_en),
        .grid_wr_row    (path_wr_row),
        .grid_wr_col    (path_wr_col),
        .grid_wr_data   (path_wr_data),
        .pixel_valid    (pixel_valid),
        .pixel_index    (pixel_index),
        .pixel_re       (pixel_re),
        .pixel_im       (pixel_im),
        .pixel_first    (pixel_first)
    );

    // ------------------------------------------------------------------------
    // Power accumulator and image banks
    // ------------------------------------------------------------------------

    logic                  power_busy;
    logic [1:0]            image_rd_en;
    logic [1:0][8:0]       image_rd_addr;
    logic [1:0][31:0]      image_rd_data;
    logic [1:0]            image_wr_en;
    logic [1:0][8:0]       image_wr_addr;
    logic [1:0][31:0]      image_wr_data;
    logic [1:0]            readout_rd_en;
    logic [1:0][8:0]       readout_rd_addr;

    sardinella_power #(
        .PATHS (FFT_PATHS)
    ) u_power (
        .clk             (clk_pi),
        .rst_n           (rst_core_sync_n),
        .pixel_valid     (pixel_valid),
        .pixel_index     (pixel_index),
        .pixel_re        (pixel_re),
        .pixel_im        (pixel_im),
        .pixel_first     (pixel_first),
        .readout_rd_en   (readout_rd_en),
        .readout_rd_addr (readout_rd_addr),
        .image_rd_en     (image_rd_en),
        .image_rd_addr   (image_rd_addr),
        .image_rd_data   (image_rd_data),
        .image_wr_en     (image_wr_en),
        .image_wr_addr   (image_wr_addr),
        .image_wr_data   (image_wr_data),
        .busy            (power_busy)
    );

    sardinella_sram_512x32 u_image_bank0 (
        .clk     (clk_pi),
        .scan_en (scan_en),
        .rd_en   (image_rd_en[0]),
        .rd_addr (image_rd_addr[0]),
        .rd_data (image_rd_data[0]),
        .wr_en   (image_wr_en[0]),
        .wr_addr (image_wr_addr[0]),
        .wr_data (image_wr_data[0])
    );

    sardinella_sram_512x32 u_image_bank1 (
        .clk     (clk_pi),
        .scan_en (scan_en),
        .rd_en   (image_rd_en[1]),
        .rd_addr (image_rd_addr[1]),
        .rd_data (image_rd_data[1]),
        .wr_en   (image_wr_en[1]),
        .wr_addr (image_wr_addr[1]),
        .wr_data (image_wr_data[1])
    );

    // ------------------------------------------------------------------------
    // Image readout and output stage
    // ------------------------------------------------------------------------

    logic        readout_start;
    logic [15:0] header_length;
    logic        header_error;
    logic        output_fifo_valid;
    logic        output_fifo_ready;
    logic [31:0] output_fifo_data;
    logic        output_clearing;
    logic        port_fifo_valid;
    logic        port_fifo_pop;
    logic [31:0] port_fifo_data;
    logic        port_clearing;
    logic        port_busy;
    logic        output_drained;

    sardinella_readout u_readout (
        .clk           (clk_pi),
        .rst_n         (rst_core_sync_n),
        .start         (readout_start),
        .header_length (header_length),
        .header_error  (header_error),
        .active        (readout_active),
        .reading       (readout_reading),
        .count         (readout_count),
        .rd_en         (readout_rd_en),
        .rd_addr       (readout_rd_addr),
        .rd_data       (image_rd_data),
        .fifo_valid    (output_fifo_valid),
        .fifo_ready    (output_fifo_ready),
        .fifo_data     (output_fifo_data),
        .fifo_clearing (output_clearing),
        .fifo_drained  (output_drained)
    );

    sardinella_async_fifo #(
        .WIDTH      (32),
        .DEPTH      (160),
        .WORD_GATES (1'b1),
        .DRAIN_FLAG (1'b1)
    ) u_output_fifo (
        .scan_en     (scan_en),
        .wr_clk      (clk_pi),
        .wr_sync_clk (clk_core_root),
        .wr_rst_n    (rst_core_sync_n),
        .wr_valid    (output_fifo_valid),
        .wr_ready    (output_fifo_ready),
        .wr_data     (output_fifo_data),
        .wr_clearing (output_clearing),
        .wr_drained  (output_drained),
        .rd_clk      (clk_out_root),
        .rd_sync_clk (clk_out_root),
        .rd_rst_n    (rst_out_sync_n),
        .rd_valid    (port_fifo_valid),
        .rd_pop      (port_fifo_pop),
        .rd_data     (port_fifo_data),
        .rd_clearing (port_clearing),
        .rd_busy     (port_busy)
    );

    sardinella_output_port u_output_port (
        .clk           (clk_out_root),
        .rst_n         (rst_out_sync_n),
        .core_rst_n    (rst_core_sync_n),
        .fifo_valid    (port_fifo_valid),
        .fifo_pop      (port_fifo_pop),
        .fifo_data     (port_fifo_data),
        .fifo_clearing (port_clearing),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .busy          (port_busy)
    );

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    sardinella_sequencer u_sequencer (
        .clk             (clk_core_root),
        .rst_n           (rst_core_sync_n),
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
        .grid_owner      (grid_owner),
        .clear_en        (clear_en),
        .clear_addr      (clear_addr),
        .row_start       (row_start),
        .row_done        (row_done),
        .col_start       (col_start),
        .col_first       (col_first),
        .col_reads_done  (col_reads_done),
        .col_done        (col_done),
        .fft_busy        (fft_busy),
        .power_busy      (power_busy),
        .readout_active  (readout_active),
        .readout_reading (readout_reading),
        .readout_start   (readout_start),
        .header_length   (header_length),
        .header_error    (header_error),
        .enable_iw       (enable_iw),
        .enable_sg       (enable_sg),
        .enable_fft      (enable_fft),
        .enable_pi       (enable_pi)
    );

    // ------------------------------------------------------------------------
    // Memory access checks
    // ------------------------------------------------------------------------

    // A request to a macro while its region's gate is closed would be lost.
    property access_while_enabled(request, enable);
        @(posedge clk_core_root) disable iff (!rst_core_sync_n || test_mode)
            request |-> enable;
    endproperty

    assert property (access_while_enabled(table_rd_en || table_wr_en, enable_iw))
        else $error("position table accessed with the iw gate closed");
    assert property (access_while_enabled((|bank_rd_en) || (|bank_wr_en), enable_sg))
        else $error("grid bank accessed with the sg gate closed");
    assert property (access_while_enabled((|image_rd_en) || (|image_wr_en), enable_pi))
        else $error("image bank accessed with the pi gate closed");

endmodule
