// ============================================================================
// sardinella_output_port.sv  Output word register and image padding
// ============================================================================

module sardinella_output_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_rst_n,

    input  logic        fifo_valid,
    output logic        fifo_pop,
    input  logic [31:0] fifo_data,
    input  logic        fifo_clearing,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data,
    output logic        busy
);

    localparam logic [10:0] LAST_WORD = 11'd1024;

    // ------------------------------------------------------------------------
    // Word source
    // ------------------------------------------------------------------------

    // Words of the current image taken so far, the presented one included
    logic [10:0] position;
    logic        padding;
    logic        padded;
    logic        load;
    logic        out_valid_next;
    logic        padding_next;
    logic        header_shown;
    logic        header_accepted_q;
    logic        running_q;
    logic        core_running_seen;
    logic        take_pad;
    logic        take_fifo;
    logic        is_header;

    assign is_header = (position == '0);
    assign load      = !out_valid || out_ready;
    assign take_pad  = load && padding;
    assign take_fifo = load && !padding && fifo_valid;
    assign fifo_pop  = take_fifo;

    assign out_valid_next = load ? (take_pad || take_fifo) : out_valid;

    // ------------------------------------------------------------------------
    // Presented word
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= out_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (take_pad) begin
            out_data <= '0;
        end else if (take_fifo) begin
            out_data <= fifo_data;
            if (is_header && padded) begin
                out_data[31] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Image position and padding
    // ------------------------------------------------------------------------

    // A clear while this side is out of reset comes from a core reset. If it
    // cuts an image short, the rest is sent as zeros and the next header
    // carries the padded flag.
    always_comb begin
        padding_next = padding;
        if (take_pad && (position == LAST_WORD)) begin
            padding_next = 1'b0;
        end else if (fifo_clearing && !is_header) begin
            padding_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position          <= '0;
            padding           <= 1'b0;
            header_shown      <= 1'b0;
            header_accepted_q <= 1'b0;
            running_q         <= 1'b0;
        end else begin
            if (take_pad || take_fifo) begin
                position <= (position == LAST_WORD) ? '0 : position + 1'b1;
            end
            if (load) begin
                header_shown <= take_fifo && is_header;
            end
            padding           <= padding_next;
            header_accepted_q <= out_valid && out_ready && header_shown;
            running_q         <= 1'b1;
        end
    end

    // The flag owed to the next header outlives an output reset, so it has
    // no reset of its own. It follows registered levels only, because the
    // output reset changes the port's other levels at any moment. It is
    // paid once a header carrying it is accepted, since an output reset
    // discards a header that is only presented. Only both resets together
    // clear it otherwise.
    sardinella_sync #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (core_rst_n),
        .sync_out (core_running_seen)
    );

    always_ff @(posedge clk) begin
        if (!running_q && !core_running_seen) begin
            padded <= 1'b0;
        end else if (padding) begin
            padded <= 1'b1;
        end else if (header_accepted_q) begin
            padded <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Busy flag
    // ------------------------------------------------------------------------

    // One register, so that the core's synchronizer never sees a glitch
    // between a word presented and zeros still owed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= out_valid_next || padding_next;
        end
    end

endmodule
