// ============================================================================
// scan_shift.sv  Flush of every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module sardinella_scan_shift_tb;

    // Chain lengths and the asynchronous controls to watch, traced from the
    // netlist under test.
    `include "scan_chains.svh"

    localparam real SCAN_PERIOD_NS = 50.0;

    // ------------------------------------------------------------------------
    // Block under test
    // ------------------------------------------------------------------------

    // The scan ports carry one chain a bit, as wide as the trace found them.
    logic              scan_clk  = 1'b0;
    logic              test_mode = 1'b1;
    logic              scan_en   = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    logic [CHAINS-1:0] scan_out;
    logic        in_ready;
    logic        out_valid;
    logic [31:0] out_data;

    sardinella_epic dut (
        .clk_core   (1'b0),
        .rst_core_n (1'b1),
        .clk_in     (1'b0),
        .rst_in_n   (1'b1),
        .in_valid   (1'b0),
        .in_ready   (in_ready),
        .in_type    (2'b00),
        .in_data    (64'd0),
        .clk_out    (1'b0),
        .rst_out_n  (1'b1),
        .out_valid  (out_valid),
        .out_ready  (1'b0),
        .out_data   (out_data),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    // Zeros for the longest chain, then ones, then random bits, so that every
    // flop, synchronizer stages included, holds all zeros and then all ones
    // before the random part checks order and length.
    int longest;
    int shifts;
    bit [CHAINS-1:0] pattern [];

    initial begin
        longest = 0;
        foreach (CHAIN_LENGTH[chain]) begin
            if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
        end
        shifts = 4 * longest;
        pattern = new[shifts];
        for (int shift = 0; shift < shifts; shift++) begin
            if (shift < longest)
                pattern[shift] = '0;
            else if (shift < 2 * longest)
                pattern[shift] = '1;
            else
                for (int chain = 0; chain < CHAINS; chain++) pattern[shift][chain] = $urandom_range(1);
        end
    end

    // ------------------------------------------------------------------------
    // Internal resets
    // ------------------------------------------------------------------------

    // With test_mode high every reset comes from its port, which stays high,
    // so no set or reset pin may fall while the chains shift.
    bit shifting = 1'b0;
    int reset_events = 0;

    always @(async_controls) begin
        if (shifting && async_controls !== '1) begin
            reset_events++;
            if (reset_events <= 5)
                $error("an internal set or reset is %b during shift at %0.1f ns", async_controls, $realtime);
        end
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // scan_in changes and scan_out is read at the falling edge of scan_clk.
    // After rising edge n the last flop of a chain of length L holds the
    // bit driven before edge n - L + 1.
    int mismatches [CHAINS];
    int checked [CHAINS];

    initial begin
        foreach (mismatches[chain]) begin
            mismatches[chain] = 0;
            checked[chain] = 0;
        end

        #1;
        shifting = 1'b1;
        if (async_controls !== '1) begin
            reset_events++;
            $error("an internal set or reset is %b before the first shift", async_controls);
        end

        for (int shift = 0; shift < shifts; shift++) begin
            @(negedge scan_clk);
            if (shift > 0) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    int source;
                    logic expected;
                    source = shift - CHAIN_LENGTH[chain];
                    if (source < 0) continue;
                    expected = pattern[source][chain] ^ CHAIN_INVERTS[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 3)
                            $error("scan_out[%0d] is %b after %0d shifts, expected %b",
                                   chain, scan_out[chain], shift, expected);
                    end
                end
            end
            scan_in = pattern[shift];
        end

        @(negedge scan_clk);
        shifting = 1'b0;

        // ----------------------------------------------------------------------
        // Summary
        // ----------------------------------------------------------------------

        begin
            int passed;
            int failed;
            passed = 0;
            failed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                $display("chain %2d  %4d flops  %5d bits checked  %4d wrong", chain,
                         CHAIN_LENGTH[chain], checked[chain], mismatches[chain]);
                if (mismatches[chain] == 0 && checked[chain] >= 3 * longest) passed++;
                else failed++;
            end
            $display("%0d internal set or reset events during shift", reset_events);
            if (reset_events > 0) failed++;
            $display("%0d passed, %0d failed", passed, failed);
            if (failed > 0)
                $error("SCAN SHIFT FAIL");
            else
                $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
