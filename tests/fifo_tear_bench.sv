// ============================================================================
// fifo_tear_bench.sv  FIFO write reset at a write clock edge
// ============================================================================

`timescale 1ns/1ps

module sardinella_fifo_tear_harness #(
    parameter string NAME          = "",
    parameter int    WIDTH         = 32,
    parameter int    DEPTH         = 16,
    parameter bit    WORD_GATES    = 1'b0,
    parameter real   WRITE_LOW_NS  = 5.0,
    parameter real   WRITE_HIGH_NS = 5.0,
    parameter real   READ_LOW_NS   = 5.0,
    parameter real   READ_HIGH_NS  = 5.0
);

    localparam real WRITE_PERIOD_NS = WRITE_LOW_NS + WRITE_HIGH_NS;
    localparam real READ_PERIOD_NS  = READ_LOW_NS + READ_HIGH_NS;
    localparam int  TEARS           = 64;
    localparam int  TEARS_PER_PLAIN = 10;
    localparam int  LEAD_LEAST_PS   = 100;
    localparam int  LEAD_MOST_PS    = 1500;
    localparam int  TAG_BITS        = 24;
    localparam int  CLOSE_LIMIT     = 4;
    localparam int  OPEN_LIMIT      = 16;
    localparam int  FIRST_POP_LIMIT = 24;
    localparam int  POWER_UP_LIMIT  = 64;
    localparam int  IDLE_LIMIT      = 16 * DEPTH + 200;
    localparam int  EXPOSED_LEAST   = 16;
    localparam int  REPORT_LIMIT    = 8;

    // Words held at each assertion, in turn. At two or fewer the read side
    // can pop them all and reach the entry at the write index before it
    // closes, so only those tears can show a stale word.
    localparam int FILLS [8] = '{0, 0, 1, 2, 3, DEPTH / 4, DEPTH / 2, DEPTH - 1};

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic    write_clock  = 1'b0;
    logic    read_clock   = 1'b0;
    real     read_shift   = 0.0;
    realtime read_rise_at = 0.0;

    always begin
        #(WRITE_LOW_NS)  write_clock = 1'b1;
        #(WRITE_HIGH_NS) write_clock = 1'b0;
    end

    // A shift stretches one low phase of the read clock.
    always begin
        if (read_shift > 0.0) begin
            #(read_shift);
            read_shift = 0.0;
        end
        #(READ_LOW_NS)  read_clock = 1'b1;
        #(READ_HIGH_NS) read_clock = 1'b0;
    end

    always @(posedge read_clock) read_rise_at = $realtime;

    // ------------------------------------------------------------------------
    // FIFO under test
    // ------------------------------------------------------------------------

    logic             wr_rst_n   = 1'b1;
    logic             wr_valid   = 1'b0;
    logic             wr_ready;
    logic [WIDTH-1:0] wr_data    = '0;
    logic             wr_clearing;
    logic             rd_rst_n   = 1'b1;
    logic             rd_valid;
    logic             rd_pop;
    logic [WIDTH-1:0] rd_data;
    logic             rd_clearing;
    logic             pop_wanted = 1'b0;

    assign rd_pop = pop_wanted && rd_valid;

    sardinella_async_fifo #(
        .WIDTH      (WIDTH),
        .DEPTH      (DEPTH),
        .WORD_GATES (WORD_GATES)
    ) dut (
        .scan_en     (1'b0),
        .wr_clk      (write_clock),
        .wr_sync_clk (write_clock),
        .wr_rst_n    (wr_rst_n),
        .wr_valid    (wr_valid),
        .wr_ready    (wr_ready),
        .wr_data     (wr_data),
        .wr_clearing (wr_clearing),
        .rd_clk      (read_clock),
        .rd_sync_clk (read_clock),
        .rd_rst_n    (rd_rst_n),
        .rd_valid    (rd_valid),
        .rd_pop      (rd_pop),
        .rd_data     (rd_data),
        .rd_clearing (rd_clearing)
    );

    // ------------------------------------------------------------------------
    // Faults
    // ------------------------------------------------------------------------

    typedef enum int {STALE, UNWRITTEN, ORDER, PORT, CLOSE, REOPEN, IDLE, COVERAGE} fault_t;

    localparam string FAULT_NAMES [8] = '{
        "stale words", "words never written", "words out of order", "port rule breaks",
        "late closes", "late reopens", "stuck transfers", "coverage gaps"
    };

    int    faults [8];
    int    errors = 0;
    string step   = "power-up";

    function automatic void fail(input fault_t fault, input string message);
        faults[fault]++;
        errors++;
        if (errors <= REPORT_LIMIT)
            $error("%s, %s: %s at %0.3f ns", NAME, step, message, $realtime);
        if (errors == REPORT_LIMIT)
            $display("%s: further faults are only counted", NAME);
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    // Every offer takes the next tag. The tag fills the low bits and a hash
    // of it the rest, so that a word mixed from two writes cannot pass.
    typedef enum logic [1:0] {OFFERED, WRITTEN, POPPED, LOST} fate_t;

    fate_t fate [int];
    int    expected [$];
    int    offer_tag = 0;
    int    written   = 0;
    int    popped    = 0;
    int    lost      = 0;

    function automatic logic [WIDTH-1:0] word_of(input int tag);
        logic [31:0] mix;
        logic [63:0] pad;

        mix = tag * 32'h9e37_79b1 + 32'h7f4a_7c15;
        pad = {~mix, mix};
        return {pad[WIDTH-TAG_BITS-1:0], TAG_BITS'(tag)};
    endfunction

    function automatic void check_pop(input logic [WIDTH-1:0] data);
        int tag;

        tag = int'(data[TAG_BITS-1:0]);
        if ($isunknown(data) || data !== word_of(tag) || !fate.exists(tag) || fate[tag] == OFFERED) begin
            fail(UNWRITTEN, $sformatf("popped %h, which was never written whole", data));
            return;
        end
        if (fate[tag] == POPPED) begin
            fail(STALE, $sformatf("popped word %0d a second time", tag));
            return;
        end
        if (fate[tag] == LOST) begin
            fail(STALE, $sformatf("popped word %0d after a clear dropped it", tag));
            return;
        end

        if (tag != expected[0]) begin
            fail(ORDER, $sformatf("popped word %0d ahead of word %0d", tag, expected[0]));
            for (int index = 0; index < expected.size(); index++) begin
                if (expected[index] == tag) begin
                    expected.delete(index);
                    break;
                end
            end
        end else begin
            void'(expected.pop_front());
        end
        fate[tag] = POPPED;
        popped++;
    endfunction

    // Words still held when the read side closes are dropped by the clear.
    always @(posedge rd_clearing) begin
        foreach (expected[index]) fate[expected[index]] = LOST;
        lost += expected.size();
        expected.delete();
    end

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    bit forcing       = 1'b0;
    bit first_pending = 1'b0;
    int first_tag     = 0;
    int offers_left   = 0;
    int write_percent = 0;
    int write_edges   = 0;
    int release_edge  = 0;
    int open_edges    = 0;

    // A write counts only with the reset high and no force on the pointer.
    always @(posedge write_clock) begin
        bit accepted;

        accepted = (wr_valid && wr_ready) === 1'b1 && wr_rst_n && !forcing;
        write_edges++;
        if (wr_rst_n === 1'b0 && wr_ready !== 1'b0) fail(PORT, "wr_ready high in write reset");

        if (accepted) begin
            expected.push_back(offer_tag);
            fate[offer_tag] = WRITTEN;
            written++;
            if (first_pending) begin
                first_pending = 1'b0;
                first_tag     = offer_tag;
                open_edges    = write_edges - release_edge;
            end
        end

        // An offer is held until it transfers, through a reset too.
        #1;
        if (!wr_valid || accepted) begin
            if (offers_left > 0 && $urandom_range(99) < write_percent) begin
                offer_tag++;
                offers_left--;
                fate[offer_tag] = OFFERED;
                wr_valid = 1'b1;
                wr_data  = word_of(offer_tag);
            end else begin
                wr_valid = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    bit read_hold   = 1'b0;
    int pop_percent = 100;
    int read_edges  = 0;

    always @(posedge read_clock) begin
        read_edges++;
        if ((rd_valid && rd_pop) === 1'b1) check_pop(rd_data);

        #0.5;
        pop_wanted = !read_hold && $urandom_range(99) < pop_percent;
    end

    // ------------------------------------------------------------------------
    // Sequence steps
    // ------------------------------------------------------------------------

    int tears        = 0;
    int exposed      = 0;
    int edge_between = 0;
    int plain_resets = 0;
    int fill_least   = DEPTH;
    int fill_most    = 0;
    int worst_open   = 0;
    int worst_pop    = 0;
    int release_read = 0;
    int assert_read  = 0;

    task automatic await_idle();
        int edges = 0;

        while ((offers_left > 0 || wr_valid || expected.size() > 0) && edges < IDLE_LIMIT) begin
            @(posedge read_clock);
            edges++;
        end
        if (expected.size() > 0 || wr_valid) begin
            fail(IDLE, $sformatf("%0d words held and offer %b after %0d read cycles",
                                 expected.size(), wr_valid, IDLE_LIMIT));
            offers_left = 0;
        end
    endtask

    // One lap or more of the write pointer with every word read, so that
    // each entry then holds a word already popped.
    task automatic lap();
        read_hold     = 1'b0;
        pop_percent   = $urandom_range(100, 60);
        write_percent = $urandom_range(100, 50);
        offers_left   = DEPTH + $urandom_range(DEPTH - 1);
        while (offers_left > 0) @(posedge write_clock);
        pop_percent = 100;
        await_idle();
    endtask

    // The reset is released just after a write edge, as the block's reset
    // synchronizer does.
    task automatic release_write_reset();
        @(posedge write_clock);
        #0.5;
        wr_rst_n      = 1'b1;
        release_edge  = write_edges;
        release_read  = read_edges;
        first_pending = 1'b1;
    endtask

    task automatic await_reopen(input int open_limit, input int pop_limit, input bit counted);
        while (first_pending && write_edges - release_edge < open_limit) begin
            @(posedge write_clock);
            #0.2;
        end
        if (first_pending) begin
            fail(REOPEN, $sformatf("no write %0d write cycles after release", open_limit));
            return;
        end

        while (fate[first_tag] != POPPED && read_edges - release_read < pop_limit) begin
            @(posedge read_clock);
            #0.2;
        end
        if (fate[first_tag] != POPPED) begin
            fail(REOPEN, $sformatf("word %0d unread %0d read cycles after release", first_tag, pop_limit));
            return;
        end

        if (counted) begin
            if (open_edges > worst_open) worst_open = open_edges;
            if (read_edges - release_read > worst_pop) worst_pop = read_edges - release_read;
        end
    endtask

    // The read side must close within CLOSE_LIMIT read edges of the
    // assertion. The reset is then held while it clears its pointer.
    task automatic close_and_release();
        while (rd_clearing !== 1'b1 && read_edges - assert_read < CLOSE_LIMIT) begin
            @(posedge read_clock);
            #0.2;
        end
        if (rd_clearing !== 1'b1) begin
            fail(CLOSE, $sformatf("read side open %0d read edges after the assertion", CLOSE_LIMIT));
            wait (rd_clearing === 1'b1);
        end
        repeat ($urandom_range(16, 8)) @(posedge read_clock);

        offers_left   = 1;
        write_percent = 100;
        pop_percent   = 100;
        read_hold     = 1'b0;
        release_write_reset();
        await_reopen(OPEN_LIMIT, FIRST_POP_LIMIT, 1'b1);
    endtask

    // A write is offered and the reset asserted just ahead of the edge that
    // would take it. For that one edge the write pointer is forced to
    // advance, while the entry, which sees no push, keeps its old word. This
    // stands for the pointer flops seeing push fall later than the entry
    // flops do.
    task automatic tear(input int index);
        int      fill;
        int      lead_ps;
        realtime asserted_at;

        fill = FILLS[index % $size(FILLS)];
        step = $sformatf("tear %0d", index);
        lap();

        // Read clock phase
        @(posedge read_clock);
        read_shift = $urandom_range(int'(READ_PERIOD_NS * 1000.0) - 1) / 1000.0;
        repeat (3) @(posedge read_clock);

        // Words held at the assertion
        read_hold     = 1'b1;
        pop_wanted    = 1'b0;
        write_percent = 100;
        offers_left   = fill;
        while (offers_left > 0 || wr_valid) @(posedge write_clock);
        repeat (4) @(posedge read_clock);

        // Offer, then assert ahead of the edge
        @(posedge write_clock);
        #2;
        offers_left = 1;
        @(posedge write_clock);
        lead_ps = $urandom_range(LEAD_MOST_PS, LEAD_LEAST_PS);
        #(WRITE_PERIOD_NS - lead_ps / 1000.0);

        if ((wr_valid && wr_ready) !== 1'b1) fail(COVERAGE, "no write offered at the assertion");
        fill = expected.size();
        if (fill < fill_least) fill_least = fill;
        if (fill > fill_most)  fill_most  = fill;
        step = $sformatf("tear %0d at fill %0d", index, fill);

        asserted_at = $realtime;
        assert_read = read_edges;
        wr_rst_n    = 1'b0;
        force dut.u_write_pointer.advance = 1'b1;
        forcing     = 1'b1;
        read_hold   = 1'b0;
        pop_percent = 100;
        pop_wanted  = 1'b1;

        #(lead_ps / 2000.0);
        if (wr_ready !== 1'b0) fail(PORT, "wr_ready high after the write reset");

        // A read edge between the assertion and the write edge takes the
        // clear request first, and the read side then closes before the
        // moved pointer reaches it.
        @(posedge write_clock);
        if (fill <= 2) begin
            if (read_rise_at > asserted_at) edge_between++;
            else                            exposed++;
        end
        #0.1;
        release dut.u_write_pointer.advance;
        forcing = 1'b0;
        tears++;

        close_and_release();
    endtask

    // No force here, and the assertion falls anywhere in the cycle.
    task automatic plain_reset(input int index);
        step          = $sformatf("plain reset %0d", index);
        read_hold     = 1'b0;
        pop_percent   = 70;
        write_percent = 70;
        offers_left   = 1 << 30;
        repeat ($urandom_range(400, 100)) @(posedge write_clock);
        #($urandom_range(int'(WRITE_PERIOD_NS * 1000.0) - 300, 300) / 1000.0);

        assert_read = read_edges;
        wr_rst_n    = 1'b0;
        offers_left = 0;
        pop_percent = 100;
        #0.05;
        if (wr_ready !== 1'b0) fail(PORT, "wr_ready high after the write reset");
        plain_resets++;

        close_and_release();
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    bit    done       = 1'b0;
    string fault_text = "";
    string summary;

    initial begin
        #1;
        wr_rst_n = 1'b0;
        rd_rst_n = 1'b0;
        repeat (4) @(posedge read_clock);
        #0.5;
        rd_rst_n = 1'b1;
        repeat (4) @(posedge read_clock);
        offers_left   = 1;
        write_percent = 100;
        release_write_reset();
        await_reopen(POWER_UP_LIMIT, POWER_UP_LIMIT, 1'b0);

        for (int index = 0; index < TEARS; index++) begin
            tear(index);
            if (index % TEARS_PER_PLAIN == TEARS_PER_PLAIN - 1) plain_reset(index / TEARS_PER_PLAIN);
        end
        step = "last lap";
        lap();

        if (exposed < EXPOSED_LEAST)
            fail(COVERAGE, $sformatf("%0d tears could expose the entry, %0d wanted", exposed, EXPOSED_LEAST));

        foreach (faults[fault]) begin
            if (faults[fault] > 0)
                fault_text = {fault_text, fault_text == "" ? "" : ", ",
                              $sformatf("%0d %s", faults[fault], FAULT_NAMES[fault])};
        end

        summary = $sformatf({"%s, %0d x %0d: %0d tears at fills %0d to %0d, %0d at fill 2 or less",
                             " with no read edge before the write edge and %0d with one, %0d plain resets,",
                             " %0d words written, %0d read, %0d lost, reopened in %0d write cycles and first",
                             " word read in %0d read cycles after release at worst, %s"},
                            NAME, WIDTH, DEPTH, tears, fill_least, fill_most, exposed, edge_between,
                            plain_resets, written, popped, lost, worst_open, worst_pop,
                            errors == 0 ? "no fault" : fault_text);
        $display("%s", summary);
        done = 1'b1;
    end

endmodule

// ============================================================================
// Both buffers of the block
// ============================================================================

module sardinella_fifo_tear_tb;

    localparam real RUN_LIMIT_NS = 5.0e6;

    // clk_in against the core clock
    sardinella_fifo_tear_harness #(
        .NAME          ("input buffer"),
        .WIDTH         (66),
        .DEPTH         (16),
        .WORD_GATES    (1'b0),
        .WRITE_LOW_NS  (9.765),
        .WRITE_HIGH_NS (9.766),
        .READ_LOW_NS   (5.882),
        .READ_HIGH_NS  (5.883)
    ) u_input ();

    // Core clock against clk_out
    sardinella_fifo_tear_harness #(
        .NAME          ("output buffer"),
        .WIDTH         (32),
        .DEPTH         (160),
        .WORD_GATES    (1'b1),
        .WRITE_LOW_NS  (5.882),
        .WRITE_HIGH_NS (5.883),
        .READ_LOW_NS   (8.0),
        .READ_HIGH_NS  (8.0)
    ) u_output ();

    string failures = "";

    function automatic void note(input string name, input bit done, input int errors, input string text);
        string part;

        if (!done)           part = {name, " did not finish"};
        else if (errors > 0) part = {name, " ", text};
        else                 return;
        failures = {failures, failures == "" ? "" : ", ", part};
    endfunction

    initial begin
        fork
            wait (u_input.done && u_output.done);
            #(RUN_LIMIT_NS);
        join_any

        note("input buffer", u_input.done, u_input.errors, u_input.fault_text);
        note("output buffer", u_output.done, u_output.errors, u_output.fault_text);

        if (failures == "") begin
            $display("FIFO TEAR BENCH PASS");
        end else begin
            $display("FIFO TEAR BENCH FAIL: %s", failures);
            $error("FIFO tear bench failed");
        end
        $finish;
    end

endmodule
