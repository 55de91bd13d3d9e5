// ============================================================================
// sardinella_output_port.sv  Output word register and image padding
// ============================================================================

module sardinella_output_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fifo_valid,
    output logic        fifo_pop,
    input  logic [31:0] fifo_data,
    input  logic        fifo_clearing,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data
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
    logic        take_pad;
    logic        take_fifo;
    logic        is_header;

    assign is_header = (position == '0);
    assign load      = !out_valid || out_ready;
    assign take_pad  = load && padding;
    assign take_fifo = load && !padding && fifo_valid;
    assign fifo_pop  = take_fifo;

    // ------------------------------------------------------------------------
    // Presented word
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (load) begin
            out_valid <= take_pad || take_fifo;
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
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            padding  <= 1'b0;
            padded   <= 1'b0;
        end else begin
            if (take_pad || take_fifo) begin
                position <= (position == LAST_WORD) ? '0 : position + 1'b1;
            end

            if (take_pad && (position == LAST_WORD)) begin
                padding <= 1'b0;
            end else if (fifo_clearing && !is_header) begin
                padding <= 1'b1;
                padded  <= 1'b1;
            end else if (take_fifo && is_header) begin
                padded <= 1'b0;
            end
        end
    end

endmodule
