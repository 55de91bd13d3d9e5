// ============================================================================
// sardinella_complex_multiply.sv  Twiddle multiplier, three register stages
// ============================================================================

module sardinella_complex_multiply (
    input  logic               clk,
    input  logic               enable,
    input  logic signed [15:0] in_re,
    input  logic signed [15:0] in_im,
    input  logic        [3:0]  twiddle_index,
    output logic signed [15:0] out_re,
    output logic signed [15:0] out_im
);

    localparam logic signed [31:0] ROUNDING = 32'sd8192;

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    // Three products replace the usual four. With z = x + jy and W = c - js,
    // re = c(x + y) - y(c - s) and im = c(x + y) - x(c + s), which is exact.
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic signed [15:0] re_q;
    logic signed [15:0] im_q;
    logic signed [16:0] parts_q;
    logic signed [15:0] cosine_q;
    logic signed [15:0] difference_q;
    logic signed [15:0] sum_q;

    sardinella_fft_twiddle u_twiddle (
        .index  (twiddle_index),
        .cosine (cosine),
        .sine   (sine)
    );

    always_ff @(posedge clk) begin
        if (enable) begin
            re_q         <= in_re;
            im_q         <= in_im;
            parts_q      <= 17'(in_re) + 17'(in_im);
            cosine_q     <= cosine;
            difference_q <= cosine - sine;
            sum_q        <= cosine + sine;
        end
    end

    // ------------------------------------------------------------------------
    // Partial products by coefficient byte
    // ------------------------------------------------------------------------

    logic signed [25:0] common_low_q;
    logic signed [24:0] common_high_q;
    logic signed [24:0] im_low_q;
    logic signed [23:0] im_high_q;
    logic signed [24:0] re_low_q;
    logic signed [23:0] re_high_q;

    always_ff @(posedge clk) begin
        if (enable) begin
            common_low_q  <= parts_q * $signed({1'b0, cosine_q[7:0]});
            common_high_q <= parts_q * $signed(cosine_q[15:8]);
            im_low_q      <= im_q * $signed({1'b0, difference_q[7:0]});
            im_high_q     <= im_q * $signed(difference_q[15:8]);
            re_low_q      <= re_q * $signed({1'b0, sum_q[7:0]});
            re_high_q     <= re_q * $signed(sum_q[15:8]);
        end
    end

    // ------------------------------------------------------------------------
    // Sums, rounding and shift
    // ------------------------------------------------------------------------

    logic signed [31:0] re_sum;
    logic signed [31:0] im_sum;
    logic signed [15:0] out_re_q;
    logic signed [15:0] out_im_q;

    assign re_sum = ((32'(common_high_q) - 32'(im_high_q)) <<< 8)
                  + 32'(common_low_q) - 32'(im_low_q) + ROUNDING;
    assign im_sum = ((32'(common_high_q) - 32'(re_high_q)) <<< 8)
                  + 32'(common_low_q) - 32'(re_low_q) + ROUNDING;

    always_ff @(posedge clk) begin
        if (enable) begin
            out_re_q <= re_sum[29:14];
            out_im_q <= im_sum[29:14];
        end
    end

    assign out_re = out_re_q;
    assign out_im = out_im_q;

endmodule
