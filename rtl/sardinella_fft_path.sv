// ============================================================================
// sardinella_fft_path.sv  32-point single-path delay feedback pipeline
// ============================================================================

module sardinella_fft_path (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic        advance,
    input  logic        column_pass,
    input  logic [31:0] in_data,
    output logic [31:0] out_data
);

    // Every stage delays a sample by its span plus its output register.
    function automatic int stage_offset(int stage);
        int offset;
        offset = 0;
        for (int earlier = 0; earlier < stage; earlier++) begin
            offset += (16 >> earlier) + 1;
        end
        return offset;
    endfunction

    // ------------------------------------------------------------------------
    // Sample counter
    // ------------------------------------------------------------------------

    logic [4:0] count_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= '0;
        end else if (restart) begin
            count_q <= '0;
        end else if (advance) begin
            count_q <= count_q + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Stages
    // ------------------------------------------------------------------------

    logic signed [15:0] stage_re [6];
    logic signed [15:0] stage_im [6];

    assign stage_re[0] = in_data[31:16];
    assign stage_im[0] = in_data[15:0];

    for (genvar stage = 0; stage < 5; stage++) begin : g_stage
        localparam logic [4:0] OFFSET = 5'(stage_offset(stage));

        logic [4:0] index;
        logic       halve;

        assign index = count_q - OFFSET;

        if (stage < 2) begin : g_halve
            assign halve = 1'b1;
        end else if (stage == 2) begin : g_row_halve
            assign halve = !column_pass;
        end else begin : g_keep
            assign halve = 1'b0;
        end

        sardinella_fft_stage #(
            .SPAN (16 >> stage)
        ) u_stage (
            .clk     (clk),
            .advance (advance),
            .index   (index),
            .halve   (halve),
            .in_re   (stage_re[stage]),
            .in_im   (stage_im[stage]),
            .out_re  (stage_re[stage+1]),
            .out_im  (stage_im[stage+1])
        );
    end

    assign out_data = {stage_re[5], stage_im[5]};

endmodule
