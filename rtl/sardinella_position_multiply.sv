// ============================================================================
// sardinella_position_multiply.sv  Two-stage position by scale product
// ============================================================================

module sardinella_position_multiply (
    input  logic        clk,
    input  logic [15:0] coordinate,
    input  logic [15:0] scale,
    output logic [4:0]  cell_index,
    output logic [3:0]  fraction
);

    // Bits above 20 of the product are never used, so the partial products are
    // kept modulo 2^21, which leaves bits 20:12 exact.
    logic [20:0] coordinate_wide;
    logic [20:0] low_product;
    logic [12:0] high_product;
    logic [20:0] low_q;
    logic [12:0] high_q;
    logic [20:0] product;

    assign coordinate_wide = {{5{coordinate[15]}}, coordinate};

    // ------------------------------------------------------------------------
    // Partial products of the scale halves
    // ------------------------------------------------------------------------

    assign low_product  = coordinate_wide * {13'd0, scale[7:0]};
    assign high_product = coordinate[12:0] * {5'd0, scale[15:8]};

    always_ff @(posedge clk) begin
        low_q  <= low_product;
        high_q <= high_product;
    end

    // ------------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------------

    assign product = low_q + {high_q, 8'd0};

    always_ff @(posedge clk) begin
        cell_index <= product[20:16];
        fraction   <= product[15:12];
    end

endmodule
