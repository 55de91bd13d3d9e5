// ============================================================================
// sardinella_grid_ports.sv  Grid bank port multiplexer
// ============================================================================

module sardinella_grid_ports #(
    parameter int PATHS = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic [1:0]             owner,

    input  logic [3:0]             lane_rd_en,
    input  logic [3:0][7:0]        lane_rd_addr,
    input  logic [3:0]             lane_wr_en,
    input  logic [3:0][7:0]        lane_wr_addr,
    input  logic [3:0][31:0]       lane_wr_data,

    input  logic [PATHS-1:0]       path_rd_en,
    input  logic [PATHS-1:0][4:0]  path_rd_row,
    input  logic [PATHS-1:0][4:0]  path_rd_col,
    output logic [PATHS-1:0][31:0] path_rd_data,
    input  logic [PATHS-1:0]       path_wr_en,
    input  logic [PATHS-1:0][4:0]  path_wr_row,
    input  logic [PATHS-1:0][4:0]  path_wr_col,
    input  logic [PATHS-1:0][31:0] path_wr_data,

    input  logic                   clear_en,
    input  logic [7:0]             clear_addr,

    output logic [3:0]             bank_rd_en,
    output logic [3:0][7:0]        bank_rd_addr,
    input  logic [3:0][31:0]       bank_rd_data,
    output logic [3:0]             bank_wr_en,
    output logic [3:0][7:0]        bank_wr_addr,
    output logic [3:0][31:0]       bank_wr_data
);

    localparam logic [1:0] OWNER_SCATTER = 2'd0;
    localparam logic [1:0] OWNER_FFT     = 2'd1;
    localparam logic [1:0] OWNER_CLEAR   = 2'd2;

    logic                        scatter_owns;
    logic                        fft_owns;
    logic                        clear_owns;

    logic [PATHS-1:0][1:0]       path_rd_bank;
    logic [PATHS-1:0][1:0]       path_wr_bank;
    logic [PATHS-1:0][3:0]       path_rd_select;
    logic [PATHS-1:0][3:0]       path_wr_select;
    logic [3:0]                  path_rd_hit;
    logic [3:0]                  path_wr_hit;
    logic [3:0][7:0]             path_rd_addr;
    logic [3:0][7:0]             path_wr_addr;
    logic [3:0][31:0]            path_wr_word;

    logic [PATHS-1:0][1:0]       path_bank_issued_q;
    logic [PATHS-1:0][1:0]       path_bank_returning_q;

    assign scatter_owns = (owner == OWNER_SCATTER);
    assign fft_owns     = (owner == OWNER_FFT);
    assign clear_owns   = (owner == OWNER_CLEAR);

    // ------------------------------------------------------------------------
    // Path requests by bank
    // ------------------------------------------------------------------------

    // Cell (row, col) lies in bank 2*(row mod 2) + (col mod 2), at address
    // (row/2)*16 + col/2.
    always_comb begin
        path_rd_hit  = '0;
        path_wr_hit  = '0;
        path_rd_addr = '0;
        path_wr_addr = '0;
        path_wr_word = '0;
        for (int path = 0; path < PATHS; path++) begin
            path_rd_bank[path]   = {path_rd_row[path][0], path_rd_col[path][0]};
            path_wr_bank[path]   = {path_wr_row[path][0], path_wr_col[path][0]};
            path_rd_select[path] = {3'd0, path_rd_en[path]} << path_rd_bank[path];
            path_wr_select[path] = {3'd0, path_wr_en[path]} << path_wr_bank[path];
            for (int bank = 0; bank < 4; bank++) begin
                path_rd_hit[bank]  |= path_rd_select[path][bank];
                path_wr_hit[bank]  |= path_wr_select[path][bank];
                path_rd_addr[bank] |= {8{path_rd_select[path][bank]}}
                                    & {path_rd_row[path][4:1], path_rd_col[path][4:1]};
                path_wr_addr[bank] |= {8{path_wr_select[path][bank]}}
                                    & {path_wr_row[path][4:1], path_wr_col[path][4:1]};
                path_wr_word[bank] |= {32{path_wr_select[path][bank]}} & path_wr_data[path];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank pins
    // ------------------------------------------------------------------------

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_rd_en[bank]   = (scatter_owns && lane_rd_en[bank]) || (fft_owns && path_rd_hit[bank]);
            bank_rd_addr[bank] = fft_owns ? path_rd_addr[bank] : lane_rd_addr[bank];
            bank_wr_en[bank]   = (scatter_owns && lane_wr_en[bank]) || (fft_owns && path_wr_hit[bank])
                              || (clear_owns && clear_en);
            bank_wr_addr[bank] = ({8{scatter_owns}} & lane_wr_addr[bank])
                               | ({8{fft_owns}} & path_wr_addr[bank])
                               | ({8{clear_owns}} & clear_addr);
            bank_wr_data[bank] = ({32{scatter_owns}} & lane_wr_data[bank])
                               | ({32{fft_owns}} & path_wr_word[bank]);
        end
    end

    // ------------------------------------------------------------------------
    // Path read data, two cycles after the request
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        path_bank_issued_q    <= path_rd_bank;
        path_bank_returning_q <= path_bank_issued_q;
    end

    always_comb begin
        for (int path = 0; path < PATHS; path++) begin
            path_rd_data[path] = bank_rd_data[path_bank_returning_q[path]];
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 4; bank++) begin : g_check
        logic [PATHS-1:0] rd_claims;
        logic [PATHS-1:0] wr_claims;

        for (genvar path = 0; path < PATHS; path++) begin : g_claim
            assign rd_claims[path] = path_rd_select[path][bank];
            assign wr_claims[path] = path_wr_select[path][bank];
        end

        assert property (@(posedge clk) disable iff (!rst_n) $onehot0(rd_claims))
            else $error("two FFT paths read grid bank %0d in one cycle", bank);
        assert property (@(posedge clk) disable iff (!rst_n) $onehot0(wr_claims))
            else $error("two FFT paths write grid bank %0d in one cycle", bank);
    end

    assert property (@(posedge clk) disable iff (!rst_n) (|lane_rd_en || |lane_wr_en) |-> scatter_owns)
        else $error("scatter lane request while the grid has another owner");
    assert property (@(posedge clk) disable iff (!rst_n) (|path_rd_en || |path_wr_en) |-> fft_owns)
        else $error("FFT path request while the grid has another owner");
    assert property (@(posedge clk) disable iff (!rst_n) clear_en |-> clear_owns)
        else $error("grid clear while the grid has another owner");

endmodule
