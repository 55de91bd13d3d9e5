// ============================================================================
// sardinella_fft_twiddle.sv  Twiddle factor table
// ============================================================================

module sardinella_fft_twiddle (
    input  logic        [3:0]  index,
    output logic signed [15:0] cosine,
    output logic signed [15:0] sine
);

    always_comb begin
        case (index)
            4'd0:    {cosine, sine} = { 16'sd16384,   16'sd0};
            4'd1:    {cosine, sine} = { 16'sd16069,   16'sd3196};
            4'd2:    {cosine, sine} = { 16'sd15137,   16'sd6270};
            4'd3:    {cosine, sine} = { 16'sd13623,   16'sd9102};
            4'd4:    {cosine, sine} = { 16'sd11585,   16'sd11585};
            4'd5:    {cosine, sine} = { 16'sd9102,    16'sd13623};
            4'd6:    {cosine, sine} = { 16'sd6270,    16'sd15137};
            4'd7:    {cosine, sine} = { 16'sd3196,    16'sd16069};
            4'd8:    {cosine, sine} = { 16'sd0,       16'sd16384};
            4'd9:    {cosine, sine} = {-16'sd3196,    16'sd16069};
            4'd10:   {cosine, sine} = {-16'sd6270,    16'sd15137};
            4'd11:   {cosine, sine} = {-16'sd9102,    16'sd13623};
            4'd12:   {cosine, sine} = {-16'sd11585,   16'sd11585};
            4'd13:   {cosine, sine} = {-16'sd13623,   16'sd9102};
            4'd14:   {cosine, sine} = {-16'sd15137,   16'sd6270};
            default: {cosine, sine} = {-16'sd16069,   16'sd3196};
        endcase
    end

endmodule
