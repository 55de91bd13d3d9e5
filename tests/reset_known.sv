// ============================================================================
// reset_known.sv  Control outputs known from reset on, in four states
// ============================================================================

`timescale 1ns/1ps

module sardinella_reset_known_tb;

    localparam real CORE_PERIOD_NS = 13.333;
    localparam real IN_PERIOD_NS   = 19.531;
    localparam real OUT_PERIOD_NS  = 16.0;
    localparam real RESET_NS       = 200.0;
    localparam real RUN_NS         = 3000.0;

    // ------------------------------------------------------------------------
    // Block under test
    // ------------------------------------------------------------------------

    logic        clk_core   = 1'b0;
    logic        clk_in     = 1'b0;
    logic        clk_out    = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        rst_in_n   = 1'b1;
    logic        rst_out_n  = 1'b1;
    logic        in_ready;
    logic        out_valid;
    logic [31:0] out_data;

    sardinella_epic dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_in     (clk_in),
        .rst_in_n   (rst_in_n),
        .in_valid   (1'b0),
        .in_ready   (in_ready),
        .in_type    (2'b00),
        .in_data    (64'd0),
        .clk_out    (clk_out),
        .rst_out_n  (rst_out_n),
        .out_valid  (out_valid),
        .out_ready  (1'b1),
        .out_data   (out_data),
        .scan_clk   (1'b0),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    ('0),
        .scan_out   ()
    );

    always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
    always #(IN_PERIOD_NS / 2)   clk_in   = ~clk_in;
    always #(OUT_PERIOD_NS / 2)  clk_out  = ~clk_out;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // From the assertion of the resets on, every control output is sampled
    // at each falling edge of its own clock, and scan_out at both stream
    // clocks. scan_out is read at the block's own port, every bit of it
    // whatever the number of chains.
    bit checking = 1'b0;
    int unknown_in_ready  = 0;
    int unknown_out_valid = 0;
    int unknown_scan_out  = 0;

    always @(negedge clk_in) begin
        if (checking && $isunknown(in_ready)) begin
            unknown_in_ready++;
            if (unknown_in_ready <= 3) $error("in_ready is %b at %0.1f ns", in_ready, $realtime);
        end
    end

    always @(negedge clk_out) begin
        if (checking && $isunknown(out_valid)) begin
            unknown_out_valid++;
            if (unknown_out_valid <= 3) $error("out_valid is %b at %0.1f ns", out_valid, $realtime);
        end
    end

    always @(negedge clk_in or negedge clk_out) begin
        if (checking && $isunknown(dut.scan_out)) begin
            unknown_scan_out++;
            if (unknown_scan_out <= 3) $error("scan_out is %b at %0.1f ns", dut.scan_out, $realtime);
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // All three resets are asserted together off any clock edge and released
    // one after another, each away from its own clock's edges.
    initial begin
        #3.1;
        rst_core_n = 1'b0;
        rst_in_n   = 1'b0;
        rst_out_n  = 1'b0;
        #1;
        checking = 1'b1;

        #(RESET_NS);
        rst_core_n = 1'b1;
        #(3 * IN_PERIOD_NS);
        rst_in_n = 1'b1;
        #(3 * OUT_PERIOD_NS);
        rst_out_n = 1'b1;

        #(RUN_NS);
        checking = 1'b0;

        $display("in_ready unknown at %0d, out_valid at %0d, scan_out at %0d samples",
                 unknown_in_ready, unknown_out_valid, unknown_scan_out);
        if (unknown_in_ready + unknown_out_valid + unknown_scan_out > 0)
            $error("RESET KNOWN FAIL");
        else
            $display("RESET KNOWN PASS");
        $finish;
    end

endmodule
