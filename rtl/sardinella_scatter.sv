// ============================================================================
// sardinella_scatter.sv  Scatter unit, one lane per grid bank
// ============================================================================

module sardinella_scatter (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             update_valid,
    input  logic [3:0][7:0]  update_addr,
    input  logic [3:0][11:0] update_re,
    input  logic [3:0][11:0] update_im,

    output logic [3:0]       rd_en,
    output logic [3:0][7:0]  rd_addr,
    input  logic [3:0][31:0] rd_data,

    output logic [3:0]       wr_en,
    output logic [3:0][7:0]  wr_addr,
    output logic [3:0][31:0] wr_data,

    output logic             busy
);

    logic [3:0] lane_busy;

    for (genvar bank = 0; bank < 4; bank++) begin : g_lane
        sardinella_scatter_lane u_lane (
            .clk          (clk),
            .rst_n        (rst_n),
            .update_valid (update_valid),
            .update_addr  (update_addr[bank]),
            .update_re    (update_re[bank]),
            .update_im    (update_im[bank]),
            .rd_en        (rd_en[bank]),
            .rd_addr      (rd_addr[bank]),
            .rd_data      (rd_data[bank]),
            .wr_en        (wr_en[bank]),
            .wr_addr      (wr_addr[bank]),
            .wr_data      (wr_data[bank]),
            .busy         (lane_busy[bank])
        );
    end

    assign busy = |lane_busy;

endmodule
