// ============================================================================
// sardinella_fft_eighth_turn.sv  Multiplier by the twiddles W0, W4, W8, W12
// ============================================================================

module sardinella_fft_eighth_turn (
    input  logic               clk,
    input  logic               enable,
    input  logic signed [15:0] in_re,
    input  logic signed [15:0] in_im,
    input  logic        [1:0]  turn,
    output logic signed [15:0] out_re,
    output logic signed [15:0] out_im
);

    localparam logic signed [15:0] DIAGONAL = 16'sd11585;
    localparam logic signed [31:0] ROUNDING = 32'sd8192;

    // ------------------------------------------------------------------------
    // Products by 11585 or 16384
    // ------------------------------------------------------------------------

    // Odd turns scale both parts by 11585, even ones by 16384, which the
    // common rounding below returns exactly.
    logic signed [30:0] re_product_q;
    logic signed [30:0] im_product_q;
    logic        [1:0]  turn_q;

    always_ff @(posedge clk) begin
        if (enable) begin
            if (turn[0]) begin
                re_product_q <= in_re * DIAGONAL;
                im_product_q <= in_im * DIAGONAL;
            end else begin
                re_product_q <= 31'(in_re) <<< 14;
                im_product_q <= 31'(in_im) <<< 14;
            end
            turn_q <= turn;
        end
    end

    // ------------------------------------------------------------------------
    // Signed sums, rounding and shift
    // ------------------------------------------------------------------------

    logic signed [31:0] re_product;
    logic signed [31:0] im_product;
    logic signed [31:0] re_sum;
    logic signed [31:0] im_sum;
    logic signed [15:0] out_re_q;
    logic signed [15:0] out_im_q;

    assign re_product = 32'(re_product_q);
    assign im_product = 32'(im_product_q);

    always_comb begin
        case (turn_q)
            2'd0: begin
                re_sum = re_product;
                im_sum = im_product;
            end
            2'd1: begin
                re_sum = re_product + im_product;
                im_sum = im_product - re_product;
            end
            2'd2: begin
                re_sum = im_product;
                im_sum = -re_product;
            end
            default: begin
                re_sum = im_product - re_product;
                im_sum = -re_product - im_product;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            out_re_q <= 16'((re_sum + ROUNDING) >>> 14);
            out_im_q <= 16'((im_sum + ROUNDING) >>> 14);
        end
    end

    assign out_re = out_re_q;
    assign out_im = out_im_q;

endmodule
