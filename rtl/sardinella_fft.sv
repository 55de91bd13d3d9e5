// ============================================================================
// sardinella_fft.sv  Row and column passes of the grid transform
// ============================================================================

module sardinella_fft #(
    parameter int PATHS = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   row_start,
    output logic                   row_done,
    input  logic                   col_start,
    input  logic                   col_first,
    output logic                   col_reads_done,
    output logic                   col_done,
    output logic                   busy,

    input  logic                   readout_active,
    input  logic [10:0]            readout_count,

    output logic [PATHS-1:0]       grid_rd_en,
    output logic [PATHS-1:0][4:0]  grid_rd_row,
    output logic [PATHS-1:0][4:0]  grid_rd_col,
    input  logic [PATHS-1:0][31:0] grid_rd_data,
    output logic [PATHS-1:0]       grid_wr_en,
    output logic [PATHS-1:0][4:0]  grid_wr_row,
    output logic [PATHS-1:0][4:0]  grid_wr_col,
    output logic [PATHS-1:0][31:0] grid_wr_data,

    output logic [PATHS-1:0]       pixel_valid,
    output logic [PATHS-1:0][9:0]  pixel_index,
    output logic [PATHS-1:0][15:0] pixel_re,
    output logic [PATHS-1:0][15:0] pixel_im,
    output logic                   pixel_first
);

    // An element of a line is at the path output after the advance that
    // enters the sample 35 places behind it.
    localparam int LATENCY = 35;
    localparam int READS   = 1024 / PATHS;
    localparam int TOTAL   = READS + LATENCY;

    function automatic logic [4:0] reverse(logic [4:0] value);
        return {value[0], value[1], value[2], value[3], value[4]};
    endfunction

    // ------------------------------------------------------------------------
    // Pass state
    // ------------------------------------------------------------------------

    logic        start;
    logic        active_q;
    logic        column_q;
    logic        first_q;
    logic        column;
    logic [10:0] count_q;
    logic [9:0]  emit_count_q;
    logic        last_emission;

    assign start  = row_start || col_start;
    assign column = start ? col_start : column_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            column_q <= 1'b0;
            first_q  <= 1'b0;
        end else if (start) begin
            active_q <= 1'b1;
            column_q <= col_start;
            if (col_start) begin
                first_q <= col_first;
            end
        end else if (last_emission) begin
            active_q <= 1'b0;
        end
    end

    assign busy        = active_q;
    assign pixel_first = first_q;

    // ------------------------------------------------------------------------
    // Readout hold
    // ------------------------------------------------------------------------

    // The pixel that an issue will push out of the paths is known from the
    // count, so a pixel whose image word has not been read yet is held back
    // at the issue point and nothing downstream ever stalls.
    logic [10:0] emitted;
    logic [9:0]  emitted_position;
    logic        emitting;
    logic        hold;
    logic        issue;

    assign emitted  = count_q - 11'(LATENCY);
    assign emitting = count_q >= 11'(LATENCY);

    if (PATHS == 2) begin : g_position_pair
        assign emitted_position = {emitted[8:0], 1'b1};
    end else begin : g_position_single
        assign emitted_position = {emitted[9:6], emitted[4:0], emitted[5]};
    end

    assign hold  = column_q && first_q && readout_active && emitting
                && (readout_count <= 11'(emitted_position));
    assign issue = (active_q || start) && (count_q < 11'(TOTAL)) && !hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= '0;
        end else if (last_emission) begin
            count_q <= '0;
        end else if (issue) begin
            count_q <= count_q + 11'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Grid reads
    // ------------------------------------------------------------------------

    logic [4:0] read_line;
    logic [4:0] read_index;
    logic       read_q;
    logic       read_last_q;
    logic [2:0] advance_q;
    logic [2:0] emit_q;

    assign read_line  = count_q[9:5];
    assign read_index = count_q[4:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q      <= 1'b0;
            read_last_q <= 1'b0;
            advance_q   <= '0;
            emit_q      <= '0;
        end else begin
            read_q      <= issue && (count_q < 11'(READS));
            read_last_q <= issue && (count_q == 11'(READS - 1));
            advance_q   <= {advance_q[1:0], issue};
            emit_q      <= {emit_q[1:0], issue && emitting};
        end
    end

    logic [PATHS-1:0][4:0] read_row_q;
    logic [PATHS-1:0][4:0] read_col_q;

    for (genvar path = 0; path < PATHS; path++) begin : g_read
        always_ff @(posedge clk) begin
            if (issue) begin
                if (column) begin
                    read_row_q[path] <= read_index;
                    read_col_q[path] <= 5'(read_line * PATHS + path);
                end else begin
                    read_row_q[path] <= 5'(read_line * PATHS + path);
                    read_col_q[path] <= read_index;
                end
            end
        end

        assign grid_rd_en[path]  = read_q;
        assign grid_rd_row[path] = read_row_q[path];
        assign grid_rd_col[path] = read_col_q[path];
    end

    // ------------------------------------------------------------------------
    // Paths
    // ------------------------------------------------------------------------

    logic                   advance;
    logic [PATHS-1:0][31:0] path_out;

    assign advance = advance_q[2];

    for (genvar path = 0; path < PATHS; path++) begin : g_path
        sardinella_fft_path u_path (
            .clk         (clk),
            .rst_n       (rst_n),
            .restart     (start),
            .advance     (advance),
            .column_pass (column_q),
            .in_data     (grid_rd_data[path]),
            .out_data    (path_out[path])
        );
    end

    // ------------------------------------------------------------------------
    // Write-back, clears and pixels
    // ------------------------------------------------------------------------

    logic       emission;
    logic [4:0] emit_line;
    logic [4:0] emit_index;
    logic       write_q;
    logic       pixel_valid_q;
    logic       row_done_q;
    logic       col_done_q;
    logic       reads_done_q;

    assign emission      = emit_q[2];
    assign last_emission = emission && (emit_count_q == 10'(READS - 1));
    assign emit_line     = emit_count_q[9:5];
    assign emit_index    = reverse(emit_count_q[4:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_count_q  <= '0;
            write_q       <= 1'b0;
            pixel_valid_q <= 1'b0;
            row_done_q    <= 1'b0;
            col_done_q    <= 1'b0;
            reads_done_q  <= 1'b0;
        end else begin
            if (last_emission) begin
                emit_count_q <= '0;
            end else if (emission) begin
                emit_count_q <= emit_count_q + 10'd1;
            end
            write_q       <= column_q ? read_q : emission;
            pixel_valid_q <= column_q && emission;
            row_done_q    <= !column_q && last_emission;
            col_done_q    <= column_q && last_emission;
            reads_done_q  <= column_q && read_last_q;
        end
    end

    for (genvar path = 0; path < PATHS; path++) begin : g_write
        logic [4:0] row_q;
        logic [4:0] col_q;
        logic [9:0] index_q;

        always_ff @(posedge clk) begin
            if (column_q) begin
                row_q <= read_row_q[path];
                col_q <= read_col_q[path];
            end else begin
                row_q <= 5'(emit_line * PATHS + path);
                col_q <= emit_index;
            end
            index_q <= {emit_index, 5'(emit_line * PATHS + path)};
        end

        assign grid_wr_en[path]   = write_q;
        assign grid_wr_row[path]  = row_q;
        assign grid_wr_col[path]  = col_q;
        assign grid_wr_data[path] = column_q ? 32'd0 : path_out[path];

        assign pixel_valid[path]  = pixel_valid_q;
        assign pixel_index[path]  = index_q;
        assign pixel_re[path]     = path_out[path][31:16];
        assign pixel_im[path]     = path_out[path][15:0];
    end

    assign row_done       = row_done_q;
    assign col_done       = col_done_q;
    assign col_reads_done = reads_done_q;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (!rst_n) start |-> !active_q)
        else $error("pass started while another is in progress");

    assert property (@(posedge clk) disable iff (!rst_n) !(row_start && col_start))
        else $error("row and column pass started together");

    if (PATHS == 2) begin : g_bank_check
        // Row parity separates the paths in the row pass, column parity in
        // the column pass, so they never meet on a bank port.
        assert property (@(posedge clk) disable iff (!rst_n)
                grid_rd_en[0] && grid_rd_en[1]
                |-> {grid_rd_row[0][0], grid_rd_col[0][0]} != {grid_rd_row[1][0], grid_rd_col[1][0]})
            else $error("both paths read one grid bank");
        assert property (@(posedge clk) disable iff (!rst_n)
                grid_wr_en[0] && grid_wr_en[1]
                |-> {grid_wr_row[0][0], grid_wr_col[0][0]} != {grid_wr_row[1][0], grid_wr_col[1][0]})
            else $error("both paths write one grid bank");
    end

endmodule
