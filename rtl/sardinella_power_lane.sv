// ============================================================================
// sardinella_power_lane.sv  Pixel power and image sum, one lane
// ============================================================================

module sardinella_power_lane (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   pixel_valid,
    input  logic [9:0]             pixel_index,
    input  logic signed [15:0]     pixel_re,
    input  logic signed [15:0]     pixel_im,
    input  logic                   pixel_first,

    output logic                   read_en,
    output logic                   read_bank,
    output logic [8:0]             read_addr,
    input  logic [1:0][31:0]       read_data,

    output logic                   write_en,
    output logic                   write_bank,
    output logic [8:0]             write_addr,
    output logic [31:0]            write_data,

    output logic                   busy
);

    // ------------------------------------------------------------------------
    // Old sum request
    // ------------------------------------------------------------------------

    // Image address u * 16 + v / 2 in bank v mod 2.
    assign read_en   = pixel_valid && !pixel_first;
    assign read_bank = pixel_index[0];
    assign read_addr = pixel_index[9:1];

    // ------------------------------------------------------------------------
    // Pixel control
    // ------------------------------------------------------------------------

    logic       valid_q1;
    logic       valid_q2;
    logic       write_en_q;
    logic       first_q1;
    logic       first_q2;
    logic       write_bank_q1;
    logic       write_bank_q2;
    logic       write_bank_q3;
    logic [8:0] write_addr_q1;
    logic [8:0] write_addr_q2;
    logic [8:0] write_addr_q3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q1   <= 1'b0;
            valid_q2   <= 1'b0;
            write_en_q <= 1'b0;
        end else begin
            valid_q1   <= pixel_valid;
            valid_q2   <= valid_q1;
            write_en_q <= valid_q2;
        end
    end

    always_ff @(posedge clk) begin
        first_q1      <= pixel_first;
        first_q2      <= first_q1;
        write_bank_q1 <= read_bank;
        write_bank_q2 <= write_bank_q1;
        write_bank_q3 <= write_bank_q2;
        write_addr_q1 <= read_addr;
        write_addr_q2 <= write_addr_q1;
        write_addr_q3 <= write_addr_q2;
    end

    // ------------------------------------------------------------------------
    // Squares by bytes
    // ------------------------------------------------------------------------

    logic signed [7:0]  re_high;
    logic signed [7:0]  im_high;
    logic signed [8:0]  re_low;
    logic signed [8:0]  im_low;
    logic signed [15:0] re_high_high_q;
    logic signed [16:0] re_high_low_q;
    logic signed [16:0] re_low_low_q;
    logic signed [15:0] im_high_high_q;
    logic signed [16:0] im_high_low_q;
    logic signed [16:0] im_low_low_q;

    assign re_high = pixel_re[15:8];
    assign im_high = pixel_im[15:8];
    assign re_low  = $signed({1'b0, pixel_re[7:0]});
    assign im_low  = $signed({1'b0, pixel_im[7:0]});

    always_ff @(posedge clk) begin
        re_high_high_q <= re_high * re_high;
        re_high_low_q  <= re_high * re_low;
        re_low_low_q   <= re_low * re_low;
        im_high_high_q <= im_high * im_high;
        im_high_low_q  <= im_high * im_low;
        im_low_low_q   <= im_low * im_low;
    end

    // ------------------------------------------------------------------------
    // Power
    // ------------------------------------------------------------------------

    // A square is high^2 << 16 + (2 high low) << 8 + low^2.
    logic signed [33:0] power_sum;
    logic        [31:0] power_q;

    assign power_sum = ((34'(re_high_high_q) + 34'(im_high_high_q)) <<< 16)
                     + ((34'(re_high_low_q) + 34'(im_high_low_q)) <<< 9)
                     + 34'(re_low_low_q) + 34'(im_low_low_q);

    always_ff @(posedge clk) begin
        power_q <= power_sum[31:0];
    end

    // ------------------------------------------------------------------------
    // Saturating image sum
    // ------------------------------------------------------------------------

    logic [32:0] total;
    logic [31:0] write_data_q;

    assign total = {1'b0, read_data[write_bank_q2]} + {1'b0, power_q};

    always_ff @(posedge clk) begin
        if (first_q2) begin
            write_data_q <= power_q;
        end else begin
            write_data_q <= total[32] ? 32'hffff_ffff : total[31:0];
        end
    end

    assign write_en   = write_en_q;
    assign write_bank = write_bank_q3;
    assign write_addr = write_addr_q3;
    assign write_data = write_data_q;
    assign busy       = pixel_valid || valid_q1 || valid_q2 || write_en_q;

endmodule
