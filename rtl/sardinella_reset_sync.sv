// ============================================================================
// sardinella_reset_sync.sv  Reset synchronizer with test bypass
// ============================================================================

module sardinella_reset_sync (
    input  logic clk,
    input  logic rst_port_n,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // Scan patterns pass through both stages, so in test mode the reset
    // comes straight from the port and a shifted zero never resets the chains.
    assign rst_n = test_mode ? rst_port_n : stage2_q;

endmodule
