// ============================================================================
// sardinella_async_fifo.sv  Dual-clock FIFO with reset clear handshake
// ============================================================================

module sardinella_async_fifo #(
    parameter int WIDTH      = 32,
    parameter int DEPTH      = 16,
    parameter bit WORD_GATES = 1'b0,
    parameter bit DRAIN_FLAG = 1'b0
) (
    input  logic             scan_en,

    input  logic             wr_clk,
    input  logic             wr_sync_clk,
    input  logic             wr_rst_n,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_clearing,
    output logic             wr_drained,

    input  logic             rd_clk,
    input  logic             rd_sync_clk,
    input  logic             rd_rst_n,
    output logic             rd_valid,
    input  logic             rd_pop,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_clearing,
    input  logic             rd_busy
);

    localparam int INDEX_WIDTH = $clog2(DEPTH);
    localparam int CODE_WIDTH  = $clog2(2 * DEPTH);

    logic       write_closed;
    logic       write_need;
    logic       write_token;
    logic       write_clear;
    logic       write_at_start;
    logic       write_clear_taken;
    logic       read_closed;
    logic       read_need;
    logic       read_token;
    logic       read_clear;
    logic       read_at_start;
    logic       read_clear_taken;
    logic [3:0] read_running;

    logic [INDEX_WIDTH-1:0] write_index;
    logic [CODE_WIDTH-1:0]  write_gray;
    logic [CODE_WIDTH-1:0]  write_gray_copy;
    logic                   write_copy_en;
    logic [CODE_WIDTH-1:0]  write_gray_full;
    logic [CODE_WIDTH-1:0]  read_gray_seen;
    logic [INDEX_WIDTH-1:0] read_index;
    logic [CODE_WIDTH-1:0]  read_gray;
    logic [CODE_WIDTH-1:0]  write_gray_seen;

    // ------------------------------------------------------------------------
    // Clear handshake
    // ------------------------------------------------------------------------

    // A reset of the read side closes the write port at once, as the write
    // side's own reset does, and holds the write token. The chain releases
    // four edges later, by which time the handshake has closed the write side.
    always_ff @(posedge wr_sync_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_running <= '0;
        end else begin
            read_running <= {read_running[2:0], 1'b1};
        end
    end

    sardinella_fifo_clear #(
        .WRITE_SIDE (1'b1)
    ) u_write_control (
        .clk              (wr_sync_clk),
        .rst_n            (wr_rst_n),
        .peer_running     (read_running[3]),
        .peer_closed      (read_closed),
        .peer_need        (read_need),
        .peer_token       (read_token),
        .pointer_at_start (write_clear_taken && write_at_start),
        .clear            (write_clear),
        .closed           (write_closed),
        .need             (write_need),
        .token            (write_token)
    );

    sardinella_fifo_clear #(
        .WRITE_SIDE (1'b0)
    ) u_read_control (
        .clk              (rd_sync_clk),
        .rst_n            (rd_rst_n),
        .peer_running     (1'b1),
        .peer_closed      (write_closed),
        .peer_need        (write_need),
        .peer_token       (write_token),
        .pointer_at_start (read_clear_taken && read_at_start),
        .clear            (read_clear),
        .closed           (read_closed),
        .need             (read_need),
        .token            (read_token)
    );

    assign wr_clearing = write_closed;
    assign rd_clearing = read_closed;

    // The pointers have no reset, so in four states their start compare is
    // unknown until the first clear. The handshake also waits for a flag,
    // reset with its side, that the pointer clock sets when it takes a clear,
    // and which masks the compare until then.
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_clear_taken <= 1'b0;
        end else begin
            write_clear_taken <= write_clear;
        end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_clear_taken <= 1'b0;
        end else begin
            read_clear_taken <= read_clear;
        end
    end

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic full;
    logic push;

    sardinella_sync #(
        .WIDTH (CODE_WIDTH)
    ) u_read_gray_sync (
        .clk      (wr_sync_clk),
        .rst_n    (1'b1),
        .async_in (read_gray),
        .sync_out (read_gray_seen)
    );

    assign full     = (read_gray_seen == write_gray_full);
    assign wr_ready = !write_closed && !full && read_running[3];
    assign push     = wr_valid && wr_ready;

    // A write-side reset tears push at an edge of its own choosing, so the
    // read side sees the pointer through a copy that the reset stops. The
    // copy starts again with the clear, which no torn entry survives.
    always_ff @(posedge wr_sync_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_copy_en <= 1'b0;
        end else if (write_clear) begin
            write_copy_en <= 1'b1;
        end
    end

    sardinella_gray_counter #(
        .DEPTH     (DEPTH),
        .HELD_COPY (1'b1)
    ) u_write_pointer (
        .clk            (wr_clk),
        .copy_clk       (wr_sync_clk),
        .clear          (write_clear),
        .advance        (push),
        .copy_en        (write_copy_en),
        .index          (write_index),
        .gray           (write_gray),
        .gray_copy      (write_gray_copy),
        .gray_lap_ahead (write_gray_full),
        .at_start       (write_at_start)
    );

    // The write side reports every written word taken and the reader idle.
    // The flag needs four quiet samples. A read-side reset drops the busy
    // flag and raises the clear request together, and the write side closes
    // at most two edges after it sees the busy flag fall, so the close is
    // seen before the flag can rise.
    if (DRAIN_FLAG) begin : g_drain
        logic       busy_seen;
        logic       quiet;
        logic [2:0] quiet_q;

        sardinella_sync #(
            .WIDTH (1)
        ) u_busy_sync (
            .clk      (wr_sync_clk),
            .rst_n    (1'b1),
            .async_in (rd_busy),
            .sync_out (busy_seen)
        );

        assign quiet = !write_closed && !busy_seen && (read_gray_seen == write_gray);

        always_ff @(posedge wr_sync_clk or negedge wr_rst_n) begin
            if (!wr_rst_n) begin
                quiet_q <= '0;
            end else begin
                quiet_q <= {quiet_q[1:0], quiet};
            end
        end

        assign wr_drained = quiet && (&quiet_q);
    end else begin : g_no_drain
        assign wr_drained = 1'b0;
    end

    // With word gates, each word takes a clock edge only in the cycle that
    // writes it, and its flops need no hold multiplexer. Scan shift opens
    // every gate.
    if (WORD_GATES) begin : g_gated
        logic [DEPTH-1:0][WIDTH-1:0] words;

        for (genvar word = 0; word < DEPTH; word++) begin : g_word
            logic             write_word;
            logic             word_clk;
            logic [WIDTH-1:0] word_q;

            assign write_word = push && (write_index == INDEX_WIDTH'(word));

            sardinella_clock_gate u_gate (
                .clk       (wr_clk),
                .enable    (write_word),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always_ff @(posedge word_clk) begin
                word_q <= wr_data;
            end

            assign words[word] = word_q;
        end

        assign rd_data = words[read_index];
    end else begin : g_held
        logic [WIDTH-1:0] words [DEPTH];

        always_ff @(posedge wr_clk) begin
            if (push) begin
                words[write_index] <= wr_data;
            end
        end

        assign rd_data = words[read_index];
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic empty;
    logic take;

    sardinella_sync #(
        .WIDTH (CODE_WIDTH)
    ) u_write_gray_sync (
        .clk      (rd_sync_clk),
        .rst_n    (1'b1),
        .async_in (write_gray_copy),
        .sync_out (write_gray_seen)
    );

    assign empty    = (read_gray == write_gray_seen);
    assign rd_valid = !read_closed && !empty;
    assign take     = rd_pop && rd_valid;

    sardinella_gray_counter #(
        .DEPTH (DEPTH)
    ) u_read_pointer (
        .clk            (rd_clk),
        .copy_clk       (rd_sync_clk),
        .clear          (read_clear),
        .advance        (take),
        .copy_en        (1'b1),
        .index          (read_index),
        .gray           (read_gray),
        .gray_copy      (),
        .gray_lap_ahead (),
        .at_start       (read_at_start)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    assert property (@(posedge rd_clk) disable iff (!rd_rst_n) rd_pop |-> rd_valid)
        else $error("FIFO popped while empty or closed");

endmodule
