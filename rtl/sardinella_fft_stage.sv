// ============================================================================
// sardinella_fft_stage.sv  Radix-2 delay feedback stage
// ============================================================================

module sardinella_fft_stage #(
    parameter int SPAN = 16
) (
    input  logic               clk,
    input  logic               advance,
    input  logic        [4:0]  index,
    input  logic               halve,
    input  logic signed [15:0] in_re,
    input  logic signed [15:0] in_im,
    output logic signed [15:0] out_re,
    output logic signed [15:0] out_im
);

    localparam int SPAN_BIT = $clog2(SPAN);

    // A difference is multiplied while it waits in the delay line, and its
    // product replaces it one position past the multiplier's registers, so
    // the twiddle adds no latency to the stage.
    localparam int INSERT = (SPAN >= 8) ? 4 : 3;

    // ------------------------------------------------------------------------
    // Butterfly
    // ------------------------------------------------------------------------

    logic [SPAN-1:0][31:0] delay_q;
    logic signed [15:0]    held_re;
    logic signed [15:0]    held_im;
    logic                  second_half;
    logic signed [16:0]    sum_re;
    logic signed [16:0]    sum_im;
    logic signed [16:0]    difference_re;
    logic signed [16:0]    difference_im;
    logic signed [15:0]    half_sum_re;
    logic signed [15:0]    half_sum_im;
    logic signed [15:0]    half_difference_re;
    logic signed [15:0]    half_difference_im;

    assign held_re     = delay_q[SPAN-1][31:16];
    assign held_im     = delay_q[SPAN-1][15:0];
    assign second_half = index[SPAN_BIT];

    assign sum_re        = 17'(held_re) + 17'(in_re);
    assign sum_im        = 17'(held_im) + 17'(in_im);
    assign difference_re = 17'(held_re) - 17'(in_re);
    assign difference_im = 17'(held_im) - 17'(in_im);

    assign half_sum_re        = halve ? sum_re[16:1]        : sum_re[15:0];
    assign half_sum_im        = halve ? sum_im[16:1]        : sum_im[15:0];
    assign half_difference_re = halve ? difference_re[16:1] : difference_re[15:0];
    assign half_difference_im = halve ? difference_im[16:1] : difference_im[15:0];

    // ------------------------------------------------------------------------
    // Line entry
    // ------------------------------------------------------------------------

    logic [31:0] entry;

    if (SPAN == 2) begin : g_rotated
        // Odd differences are turned by -j on the way into the line, which is
        // exact, so no multiplier is needed. This stage never halves.
        assign entry = !second_half ? {in_re, in_im}
                     : index[0]     ? {16'(held_im - in_im), 16'(in_re - held_re)}
                                    : {half_difference_re, half_difference_im};
    end else begin : g_direct
        assign entry = second_half ? {half_difference_re, half_difference_im}
                                   : {in_re, in_im};
    end

    // ------------------------------------------------------------------------
    // Twiddle
    // ------------------------------------------------------------------------

    logic [31:0] product;
    logic        insert;

    if (SPAN >= 4) begin : g_multiplied
        logic        [4:0]  insert_index;
        logic signed [15:0] product_re;
        logic signed [15:0] product_im;

        assign insert_index = index - 5'(INSERT);
        assign insert       = insert_index[SPAN_BIT];
        assign product      = {product_re, product_im};

        if (SPAN >= 8) begin : g_general
            logic [3:0] twiddle_q;

            always_ff @(posedge clk) begin
                if (advance) begin
                    twiddle_q <= 4'(index[SPAN_BIT-1:0]) << (4 - SPAN_BIT);
                end
            end

            sardinella_complex_multiply u_multiply (
                .clk           (clk),
                .enable        (advance),
                .in_re         (delay_q[0][31:16]),
                .in_im         (delay_q[0][15:0]),
                .twiddle_index (twiddle_q),
                .out_re        (product_re),
                .out_im        (product_im)
            );
        end else begin : g_eighth
            logic [1:0] turn_q;

            always_ff @(posedge clk) begin
                if (advance) begin
                    turn_q <= index[1:0];
                end
            end

            sardinella_fft_eighth_turn u_multiply (
                .clk     (clk),
                .enable  (advance),
                .in_re   (delay_q[0][31:16]),
                .in_im   (delay_q[0][15:0]),
                .turn    (turn_q),
                .out_re  (product_re),
                .out_im  (product_im)
            );
        end
    end else begin : g_unmultiplied
        assign insert  = 1'b0;
        assign product = '0;
    end

    // ------------------------------------------------------------------------
    // Delay line and output
    // ------------------------------------------------------------------------

    logic [31:0] out_q;

    always_ff @(posedge clk) begin
        if (advance) begin
            delay_q[0] <= entry;
            for (int position = 1; position < SPAN; position++) begin
                if (position == INSERT && insert) begin
                    delay_q[position] <= product;
                end else begin
                    delay_q[position] <= delay_q[position-1];
                end
            end
            out_q <= second_half ? {half_sum_re, half_sum_im} : {held_re, held_im};
        end
    end

    assign out_re = out_q[31:16];
    assign out_im = out_q[15:0];

endmodule
