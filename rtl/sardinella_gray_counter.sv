// ============================================================================
// sardinella_gray_counter.sv  FIFO pointer with Gray-coded copy
// ============================================================================

module sardinella_gray_counter #(
    parameter  int DEPTH       = 16,
    parameter  bit HELD_COPY   = 1'b0,
    localparam int INDEX_WIDTH = $clog2(DEPTH),
    localparam int CODE_WIDTH  = $clog2(2 * DEPTH)
) (
    input  logic                   clk,
    input  logic                   copy_clk,
    input  logic                   clear,
    input  logic                   advance,
    input  logic                   copy_en,
    output logic [INDEX_WIDTH-1:0] index,
    output logic [CODE_WIDTH-1:0]  gray,
    output logic [CODE_WIDTH-1:0]  gray_copy,
    output logic [CODE_WIDTH-1:0]  gray_lap_ahead,
    output logic                   at_start
);

    // The pointer runs over 2*DEPTH codes taken from the middle of the full
    // reflected Gray sequence. Codes OFFSET and OFFSET + 2*DEPTH - 1 then
    // differ in the top bit alone, so the wrap is a single-bit step too.
    localparam int OFFSET = (2 ** CODE_WIDTH - 2 * DEPTH) / 2;

    localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

    function automatic logic [CODE_WIDTH-1:0] gray_of(input logic lap,
                                                      input logic [INDEX_WIDTH-1:0] position);
        logic [CODE_WIDTH-1:0] code;
        code = CODE_WIDTH'(OFFSET) + CODE_WIDTH'(position);
        if (lap) begin
            code = code + CODE_WIDTH'(DEPTH);
        end
        return code ^ (code >> 1);
    endfunction

    localparam logic [CODE_WIDTH-1:0] START_GRAY = CODE_WIDTH'(OFFSET ^ (OFFSET >> 1));

    logic                   lap;
    logic                   wrap;
    logic [INDEX_WIDTH-1:0] next_index;
    logic                   next_lap;

    assign wrap       = (index == LAST_INDEX);
    assign next_index = wrap ? '0 : index + 1'b1;
    assign next_lap   = lap ^ wrap;

    // ------------------------------------------------------------------------
    // Pointer registers
    // ------------------------------------------------------------------------

    // No reset here. A reset would move the pointer while the other side may
    // still read it, so it only changes by a step or by the clear handshake.
    always_ff @(posedge clk) begin
        if (clear) begin
            index <= '0;
            lap   <= 1'b0;
            gray  <= START_GRAY;
        end else if (advance) begin
            index <= next_index;
            lap   <= next_lap;
            gray  <= gray_of(next_lap, next_index);
        end
    end

    // ------------------------------------------------------------------------
    // Copy for the other side
    // ------------------------------------------------------------------------

    // The held copy trails the pointer by one edge and stops while copy_en
    // is low. Its clock is the pointer's own before any clock gate. An advance at an edge that an asynchronous reset tore can then
    // be kept from the other side, because copy_en falls with that reset a
    // full cycle before the copy would take the advance. The copy follows a
    // clear at once, so that it never trails the clear's token.
    if (HELD_COPY) begin : g_held_copy
        always_ff @(posedge copy_clk) begin
            if (clear) begin
                gray_copy <= START_GRAY;
            end else if (copy_en) begin
                gray_copy <= gray;
            end
        end
    end else begin : g_live_copy
        assign gray_copy = gray;
    end

    // ------------------------------------------------------------------------
    // Compare values
    // ------------------------------------------------------------------------

    assign gray_lap_ahead = gray_of(!lap, index);
    assign at_start       = (index == '0) && !lap && (gray == START_GRAY);

endmodule
