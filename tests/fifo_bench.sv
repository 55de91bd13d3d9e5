// ============================================================================
// fifo_bench.sv  Output FIFO with word clock gates
// ============================================================================

`timescale 1ns/1ps

module sardinella_fifo_tb;

    localparam int  WIDTH          = 32;
    localparam int  DEPTH          = 160;
    localparam real WRITE_HIGH_NS  = 5.882;
    localparam real WRITE_LOW_NS   = 5.883;
    localparam real READ_PERIOD_NS = 16.0;
    localparam int  REOPEN_LIMIT   = 200;
    localparam int  HELD_AT_RESET  = 48;
    localparam int  SCAN_CYCLES    = 24;
    localparam int  ERROR_LIMIT    = 20;
    localparam real RUN_LIMIT_NS   = 2.0e6;

    // Offsets of the read clock against the write clock, one an epoch
    localparam real READ_SHIFTS_NS [6] = '{0.0, 3.7, 7.9, 11.3, 5.2, 13.6};

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic write_clock = 1'b0;
    logic read_clock  = 1'b0;
    real  read_shift  = 0.0;

    // The half periods differ by 1 ps so that the period is exactly 11.765 ns.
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
        #(READ_PERIOD_NS / 2) read_clock = 1'b1;
        #(READ_PERIOD_NS / 2) read_clock = 1'b0;
    end

    realtime write_edge_at = 0.0;
    realtime read_edge_at  = 0.0;

    always @(posedge write_clock or negedge write_clock) write_edge_at = $realtime;
    always @(posedge read_clock or negedge read_clock)   read_edge_at  = $realtime;

    // ------------------------------------------------------------------------
    // FIFO under test
    // ------------------------------------------------------------------------

    logic             scan_en    = 1'b0;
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
        .WORD_GATES (1'b1)
    ) dut (
        .scan_en     (scan_en),
        .wr_clk      (write_clock),
        .wr_sync_clk (write_clock),
        .wr_rst_n    (wr_rst_n),
        .wr_valid    (wr_valid),
        .wr_ready    (wr_ready),
        .wr_data     (wr_data),
        .wr_clearing (wr_clearing),
        .wr_drained  (),
        .rd_clk      (read_clock),
        .rd_sync_clk (read_clock),
        .rd_rst_n    (rd_rst_n),
        .rd_valid    (rd_valid),
        .rd_pop      (rd_pop),
        .rd_data     (rd_data),
        .rd_clearing (rd_clearing),
        .rd_busy     (1'b0)
    );

    // ------------------------------------------------------------------------
    // Errors and summary
    // ------------------------------------------------------------------------

    int errors = 0;

    int full_cycles    = 0;
    int full_entries   = 0;
    int write_wraps    = 0;
    int read_wraps     = 0;
    int clears         = 0;
    int first_writes   = 0;
    int first_reads    = 0;
    real worst_reopen  = 0.0;

    bit finishing = 1'b0;

    task automatic finish_run();
        if (finishing) return;
        finishing = 1'b1;
        $display("full: %0d write cycles in %0d entries, wraps: %0d write, %0d read",
                 full_cycles, full_entries, write_wraps, read_wraps);
        $display("clears: %0d, longest reopen %0.1f read cycles after release", clears, worst_reopen);
        $display("first word after a clear: written in the first open cycle %0d times, read first %0d times",
                 first_writes, first_reads);
        if (errors < ERROR_LIMIT) begin
            if (full_entries == 0) fail("the FIFO was never full");
            if (write_wraps == 0)  fail("the write pointer never wrapped");
            if (read_wraps == 0)   fail("the read pointer never wrapped");
        end
        if (errors == 0)
            $display("FIFO BENCH PASS");
        else
            $display("FIFO BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    task automatic fail(input string message);
        errors++;
        $error("%s at %0.3f ns", message, $realtime);
        if (errors >= ERROR_LIMIT && !finishing) begin
            $display("stopped after %0d errors", errors);
            finish_run();
        end
    endtask

    initial begin
        #(RUN_LIMIT_NS);
        fail("the run did not end in time");
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [WIDTH-1:0] data;
        int               number;
    } entry_t;

    entry_t held [$];

    bit checking      = 1'b0;
    bit counting      = 1'b0;
    bit clear_active  = 1'b0;
    bit flush_pending = 1'b0;
    bit released      = 1'b0;
    bit clearing_seen = 1'b0;
    bit first_pending = 1'b0;

    int      write_number     = 0;
    int      written          = 0;
    int      popped           = 0;
    int      write_edge       = 0;
    int      read_edge        = 0;
    int      flush_write_edge = 0;
    int      flush_read_edge  = 0;
    int      first_number     = 0;
    int      reported_number  = -1;
    realtime asserted_at      = 0.0;
    realtime closed_at        = 0.0;
    realtime released_at      = 0.0;
    realtime write_open_at    = -1.0;
    realtime read_open_at     = -1.0;

    // Counts before each edge, without a write or pop in the same time step
    int      popped_history  [8];
    int      written_history [8];
    realtime last_write_at = -1.0;
    realtime last_pop_at   = -1.0;

    // Stimulus settings
    int write_percent = 0;
    int pop_percent   = 0;
    int stall_percent = 0;
    int stall_max     = 0;
    bit write_eager   = 1'b0;
    bit read_hold     = 1'b0;

    // The read side drops every word held before a reset once it closes.
    function automatic void flush_words();
        held.delete();
        popped           = 0;
        last_pop_at      = -1.0;
        flush_pending    = 1'b0;
        flush_write_edge = write_edge;
        flush_read_edge  = read_edge;
        closed_at        = $realtime;
    endfunction

    always @(posedge rd_clearing) begin
        if (flush_pending) flush_words();
    end

    always @(posedge wr_clearing) clearing_seen = 1'b1;

    function automatic void begin_clear();
        clear_active  = 1'b1;
        flush_pending = 1'b1;
        asserted_at   = $realtime;
        released      = 1'b0;
        clearing_seen = (wr_clearing === 1'b1);
        write_open_at = -1.0;
        read_open_at  = -1.0;
        written       = 0;
        last_write_at = -1.0;
        first_pending = 1'b1;
        write_eager   = 1'b1;
        if (rd_clearing === 1'b1) flush_words();
    endfunction

    function automatic void check_reopened();
        if (write_open_at >= 0.0 && read_open_at >= 0.0) clear_active = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    int word_expected [DEPTH];
    int word_edges    [DEPTH];

    logic [DEPTH-1:0] word_clocks;

    for (genvar word = 0; word < DEPTH; word++) begin : g_watch
        int edges = 0;

        assign word_clocks[word] = dut.g_gated.g_word[word].word_clk;
        assign word_edges[word]  = edges;

        always @(posedge dut.g_gated.g_word[word].word_clk) begin
            if (counting) edges++;
        end
    end

    bit full_before = 1'b0;

    always @(posedge write_clock) begin
        bit accepted;
        bit full_now;
        int fewest_seen;
        int most_seen;

        accepted = (wr_valid && wr_ready) === 1'b1;
        write_edge++;
        popped_history[write_edge & 7] = popped - int'(last_pop_at == $realtime);

        if (checking) begin
            // Port rules
            if ($isunknown({wr_ready, wr_clearing}))
                fail($sformatf("wr_ready %b, wr_clearing %b", wr_ready, wr_clearing));
            if (!wr_rst_n && wr_clearing !== 1'b1)
                fail("wr_clearing low in write reset");
            if ((!wr_rst_n || !rd_rst_n || wr_clearing) && wr_ready !== 1'b0)
                fail("wr_ready high in reset or clearing");
            if (wr_ready === 1'b1 && held.size() >= DEPTH)
                fail($sformatf("wr_ready high with %0d words held", held.size()));

            // Space freed by a pop shows two to three edges later.
            if (!flush_pending && write_edge - flush_write_edge >= 5) begin
                fewest_seen = written - popped_history[(write_edge - 2) & 7];
                most_seen   = written - popped_history[(write_edge - 3) & 7];
                if (wr_ready === 1'b1 && fewest_seen >= DEPTH)
                    fail($sformatf("wr_ready high with at least %0d words seen held", fewest_seen));
                if (wr_ready === 1'b0 && !clear_active && wr_rst_n && rd_rst_n && most_seen < DEPTH)
                    fail($sformatf("wr_ready low with at most %0d words seen held", most_seen));
            end

            // Full
            full_now = (wr_ready === 1'b0 && !clear_active && held.size() == DEPTH);
            if (full_now) full_cycles++;
            if (full_now && !full_before) full_entries++;
            full_before = full_now;

            // Reopen
            if (clear_active && released && write_open_at < 0.0 && wr_ready === 1'b1) begin
                write_open_at = $realtime;
                if (flush_pending) fail("write side open before the read side closed");
                if (!clearing_seen) fail("wr_clearing never rose in the clear");
                check_reopened();
            end
        end

        // Word clocks expected at this edge
        if (counting) begin
            if (scan_en) begin
                foreach (word_expected[word]) word_expected[word]++;
            end else if (accepted) begin
                word_expected[written % DEPTH]++;
            end
        end

        if (accepted) begin
            if (written > 0 && written % DEPTH == 0) write_wraps++;
            if (clear_active && write_open_at < 0.0) fail("word written while the FIFO clears");
            if (first_pending) begin
                first_pending = 1'b0;
                first_number  = write_number;
                if (write_open_at == $realtime) first_writes++;
                write_eager = 1'b0;
            end
            held.push_back('{data: wr_data, number: write_number});
            write_number++;
            written++;
            last_write_at = $realtime;
        end

        #1;
        wr_valid = write_eager || ($urandom_range(99) < write_percent);
        wr_data  = $urandom;
    end

    // Every word clock against the writes to its word
    always @(negedge write_clock) begin
        if (counting) begin
            foreach (word_expected[word]) begin
                if (word_edges[word] != word_expected[word]) begin
                    fail($sformatf("word %0d clock rose %0d times since the start, expected %0d",
                                   word, word_edges[word], word_expected[word]));
                    word_expected[word] = word_edges[word];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    int read_stall = 0;

    always @(posedge read_clock) begin
        bit valid_now;
        bit pop_now;
        int most_seen;
        int fewest_seen;

        valid_now = (rd_valid === 1'b1);
        pop_now   = (rd_pop === 1'b1);
        read_edge++;
        written_history[read_edge & 7] = written - int'(last_write_at == $realtime);

        if (checking) begin
            // Port rules
            if ($isunknown({rd_valid, rd_clearing}))
                fail($sformatf("rd_valid %b, rd_clearing %b", rd_valid, rd_clearing));
            if (!rd_rst_n && rd_clearing !== 1'b1)
                fail("rd_clearing low in read reset");
            if ((!rd_rst_n || rd_clearing) && valid_now)
                fail("rd_valid high in reset or clearing");

            // A word shows two to three edges after its write.
            if (!flush_pending && read_edge - flush_read_edge >= 5) begin
                most_seen   = written_history[(read_edge - 2) & 7] - popped;
                fewest_seen = written_history[(read_edge - 3) & 7] - popped;
                if (valid_now && most_seen <= 0)
                    fail("rd_valid high less than two edges after the write");
                if (!valid_now && !clear_active && rd_rst_n && !rd_clearing && fewest_seen > 0)
                    fail($sformatf("rd_valid low with at least %0d words seen written", fewest_seen));
            end

            // Data in order
            if (valid_now) begin
                if (held.size() == 0) begin
                    fail("rd_valid high with no word held");
                end else begin
                    if (rd_data !== held[0].data && reported_number != held[0].number) begin
                        fail($sformatf("rd_data %h, expected word %0d (%h)",
                                       rd_data, held[0].number, held[0].data));
                        reported_number = held[0].number;
                    end
                    if (pop_now) begin
                        if (held[0].number == first_number && rd_data === held[0].data) first_reads++;
                        if (popped > 0 && popped % DEPTH == 0) read_wraps++;
                        void'(held.pop_front());
                        popped++;
                        last_pop_at = $realtime;
                    end
                end
            end

            // Reopen
            if (clear_active && released && !flush_pending && read_open_at < 0.0
                && rd_rst_n && rd_clearing === 1'b0) begin
                read_open_at = $realtime;
                check_reopened();
            end
        end

        #1;
        if (read_hold) begin
            pop_wanted = 1'b0;
        end else if (read_stall > 0) begin
            pop_wanted = 1'b0;
            read_stall--;
        end else begin
            if ($urandom_range(99) < stall_percent) read_stall = $urandom_range(stall_max, 1);
            pop_wanted = ($urandom_range(99) < pop_percent);
        end
    end

    // ------------------------------------------------------------------------
    // Sequence steps
    // ------------------------------------------------------------------------

    // Resets change at least 1 ns away from every clock edge, so that the
    // sampled port rules never see a reset and its effect in one time step.
    task automatic away_from_edges();
        forever begin
            #0.25;
            if ($realtime - write_edge_at >= 1.0 && $realtime - write_edge_at <= WRITE_HIGH_NS - 1.0
                && $realtime - read_edge_at >= 1.0 && $realtime - read_edge_at <= READ_PERIOD_NS / 2 - 1.0)
                break;
        end
    endtask

    task automatic await_reopen(input string name);
        realtime write_time;
        realtime read_time;

        while (clear_active && $realtime - released_at < REOPEN_LIMIT * READ_PERIOD_NS)
            @(posedge read_clock);
        if (clear_active) begin
            fail($sformatf("%s: not open %0d read cycles after release (write %0s, read %0s)", name,
                           REOPEN_LIMIT, write_open_at < 0.0 ? "closed" : "open",
                           read_open_at < 0.0 ? "closed" : "open"));
            clear_active  = 1'b0;
            flush_pending = 1'b0;
            return;
        end
        write_time = (write_open_at - released_at) / READ_PERIOD_NS;
        read_time  = (read_open_at - released_at) / READ_PERIOD_NS;
        if (write_time > worst_reopen) worst_reopen = write_time;
        if (read_time > worst_reopen)  worst_reopen = read_time;
        clears++;
        $display("%s: read side closed %0.1f read cycles after assertion, write side open %0.1f and read side %0.1f after release",
                 name, (closed_at - asserted_at) / READ_PERIOD_NS, write_time, read_time);
    endtask

    task automatic release_resets();
        away_from_edges();
        wr_rst_n    = 1'b1;
        rd_rst_n    = 1'b1;
        released    = 1'b1;
        released_at = $realtime;
    endtask

    task automatic traffic(input int cycles, input int writes, input int pops,
                           input int stalls, input int longest);
        write_percent = writes;
        pop_percent   = pops;
        stall_percent = stalls;
        stall_max     = longest;
        repeat (cycles) @(posedge write_clock);
    endtask

    task automatic await_held(input int count, input string name);
        int cycles = 0;
        while (held.size() < count && cycles < 4 * DEPTH) begin
            @(posedge write_clock);
            cycles++;
        end
        if (held.size() < count) fail($sformatf("%s: %0d words held, %0d wanted", name, held.size(), count));
    endtask

    task automatic fill_and_hold(input int cycles);
        read_hold     = 1'b1;
        write_percent = 100;
        await_held(DEPTH, "fill");
        repeat (cycles) @(posedge write_clock);
        read_hold = 1'b0;
    endtask

    // The FIFO is brought to between 68 and about 100 words, both sides run
    // on for a few edges, and the reset then lands in the middle of traffic.
    task automatic reset_in_traffic(input bit write_side);
        int words;
        string name;

        name          = write_side ? "write reset" : "read reset";
        write_percent = 20;
        pop_percent   = 100;
        stall_percent = 0;
        read_stall    = 0;
        while (held.size() > 2 * HELD_AT_RESET) @(posedge write_clock);
        read_hold     = 1'b1;
        write_percent = 90;
        await_held(HELD_AT_RESET + 20, name);
        read_hold     = 1'b0;
        write_percent = 80;
        pop_percent   = 90;
        repeat ($urandom_range(6, 2)) @(posedge write_clock);

        away_from_edges();
        words = held.size();
        if (words <= HELD_AT_RESET) fail($sformatf("%s with %0d words held", name, words));
        if (write_side) wr_rst_n = 1'b0;
        else            rd_rst_n = 1'b0;
        begin_clear();

        #0.2;
        if (wr_ready !== 1'b0) fail($sformatf("wr_ready high after the %s", name));
        if (write_side && wr_clearing !== 1'b1) fail("wr_clearing low after the write reset");
        if (!write_side && (rd_valid !== 1'b0 || rd_clearing !== 1'b1))
            fail("read side open after the read reset");

        if (write_side) repeat ($urandom_range(5, 2)) @(posedge write_clock);
        else            repeat ($urandom_range(5, 2)) @(posedge read_clock);
        release_resets();
        $display("%s with %0d words held", name, words);
        await_reopen(name);
    endtask

    task automatic drain();
        int cycles = 0;
        write_percent = 0;
        pop_percent   = 100;
        stall_percent = 0;
        read_stall    = 0;
        read_hold     = 1'b0;
        while ((held.size() > 0 || wr_valid) && cycles < 4 * DEPTH) begin
            @(posedge read_clock);
            cycles++;
        end
        if (held.size() > 0) fail($sformatf("drain: %0d words left", held.size()));
        repeat (6) @(posedge read_clock);
    endtask

    // In scan shift every word clock follows the write clock. The shift
    // writes every word, so both sides are reset afterwards.
    task automatic scan_phase();
        drain();
        pop_percent = 0;

        @(posedge write_clock);
        #1 scan_en = 1'b1;
        @(negedge write_clock);
        repeat (SCAN_CYCLES) begin
            @(posedge write_clock);
            #0.5;
            if (word_clocks !== '1) fail($sformatf("word clocks %h high in scan", word_clocks));
            @(negedge write_clock);
            #0.5;
            if (word_clocks !== '0) fail($sformatf("word clocks %h low in scan", word_clocks));
        end
        @(posedge write_clock);
        #1 scan_en = 1'b0;
        repeat (2) @(posedge write_clock);

        away_from_edges();
        wr_rst_n = 1'b0;
        rd_rst_n = 1'b0;
        begin_clear();
        repeat (3) @(posedge read_clock);
        release_resets();
        $display("scan shift of %0d edges, then both resets", SCAN_CYCLES + 1);
        await_reopen("scan reset");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        #3.1;
        wr_rst_n = 1'b0;
        rd_rst_n = 1'b0;
        begin_clear();
        #0.5;
        checking = 1'b1;
        @(negedge write_clock);
        counting = 1'b1;
        repeat (3) @(posedge read_clock);
        release_resets();
        await_reopen("power-up");

        foreach (READ_SHIFTS_NS[epoch]) begin
            @(posedge read_clock);
            read_shift = READ_SHIFTS_NS[epoch];
            $display("epoch %0d: read clock shifted %0.1f ns", epoch, READ_SHIFTS_NS[epoch]);

            traffic(1200, 75, 80, 4, 60);
            fill_and_hold(300);
            traffic(800, 60, 95, 1, 20);
            traffic(800, 90, 60, 6, 120);

            case (epoch)
                0, 3:    reset_in_traffic(1'b1);
                1, 4:    reset_in_traffic(1'b0);
                2:       scan_phase();
                default: ;
            endcase

            traffic(400, 75, 80, 4, 60);
        end

        drain();
        finish_run();
    end

endmodule
