// ============================================================================
// sardinella_sram_512x32.sv  Dual-port SRAM with read capture register
// ============================================================================

module sardinella_sram_512x32 (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,

    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data
);

    logic        read_select_n;
    logic        write_select_n;
    logic [31:0] read_word;
    logic [31:0] unused_word;
    logic        read_issued_q;

    // No memory is selected while the chains shift.
    assign read_select_n  = !(rd_en && !scan_en);
    assign write_select_n = !(wr_en && !scan_en);

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (unused_word),
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (rd_addr),
        .dout1  (read_word)
    );

    // Read data follows the falling edge, so it is captured here, at the pins.
    always_ff @(posedge clk) begin
        read_issued_q <= !read_select_n;
        if (read_issued_q) begin
            rd_data <= read_word;
        end
    end

endmodule
