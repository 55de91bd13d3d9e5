// ============================================================================
// sardinella_scatter_lane.sv  Grid bank read-modify-write lane
// ============================================================================

module sardinella_scatter_lane (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        update_valid,
    input  logic [7:0]  update_addr,
    input  logic [11:0] update_re,
    input  logic [11:0] update_im,

    output logic        rd_en,
    output logic [7:0]  rd_addr,
    input  logic [31:0] rd_data,

    output logic        wr_en,
    output logic [7:0]  wr_addr,
    output logic [31:0] wr_data,

    output logic        busy
);

    // Each part of a cell saturates after every addition.
    function automatic logic [15:0] saturate_add(
        input logic [15:0] base,
        input logic [11:0] addend
    );
        logic [16:0] total;
        logic        overflow;
        logic [15:0] limit;

        total    = {base[15], base} + {{5{addend[11]}}, addend};
        overflow = total[16] ^ total[15];
        limit    = {total[16], {15{!total[16]}}};
        return overflow ? limit : total[15:0];
    endfunction

    logic        read_valid_q;
    logic [7:0]  read_addr_q;
    logic [11:0] read_re_q;
    logic [11:0] read_im_q;

    logic        add_valid_q;
    logic [7:0]  add_addr_q;
    logic [11:0] add_re_q;
    logic [11:0] add_im_q;
    logic        take_newest_q;
    logic        take_second_q;
    logic        take_third_q;
    logic        take_bank_q;

    logic        write_valid_q;
    logic [7:0]  write_addr_q;
    logic [31:0] write_sum_q;

    logic        after_valid_q;
    logic [7:0]  after_addr_q;
    logic [31:0] after_sum_q;
    logic [31:0] oldest_sum_q;

    logic        match_newest;
    logic        match_second;
    logic        match_third;
    logic [31:0] older_base;
    logic [31:0] base;
    logic [31:0] sum;

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    // The request goes to the bank in the cycle the update arrives.
    assign rd_en   = update_valid;
    assign rd_addr = update_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
        end else begin
            read_valid_q <= update_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid) begin
            read_addr_q <= update_addr;
            read_re_q   <= update_re;
            read_im_q   <= update_im;
        end
    end

    // ------------------------------------------------------------------------
    // Read, with the forwarding choice made a cycle ahead
    // ------------------------------------------------------------------------

    // The bank data misses the three older updates still in flight, the
    // oldest of them because its write meets this read in the same cycle.
    assign match_newest = add_valid_q && (add_addr_q == read_addr_q);
    assign match_second = write_valid_q && (write_addr_q == read_addr_q);
    assign match_third  = after_valid_q && (after_addr_q == read_addr_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid_q <= 1'b0;
        end else begin
            add_valid_q <= read_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid_q) begin
            add_addr_q    <= read_addr_q;
            add_re_q      <= read_re_q;
            add_im_q      <= read_im_q;
            take_newest_q <= match_newest;
            take_second_q <= match_second && !match_newest;
            take_third_q  <= match_third && !match_second && !match_newest;
            take_bank_q   <= !(match_third || match_second || match_newest);
        end
    end

    // ------------------------------------------------------------------------
    // Add
    // ------------------------------------------------------------------------

    // Only the newest sum is on the loop through the adder, so it enters the
    // one-hot select last.
    assign older_base = ({32{take_second_q}} & after_sum_q)
                      | ({32{take_third_q}}  & oldest_sum_q)
                      | ({32{take_bank_q}}   & rd_data);
    assign base       = ({32{take_newest_q}} & write_sum_q) | older_base;

    assign sum[31:16] = saturate_add(base[31:16], add_re_q);
    assign sum[15:0]  = saturate_add(base[15:0], add_im_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_q <= 1'b0;
        end else begin
            write_valid_q <= add_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (add_valid_q) begin
            write_addr_q <= add_addr_q;
            write_sum_q  <= sum;
        end
    end

    // ------------------------------------------------------------------------
    // Write, and the sums kept for forwarding
    // ------------------------------------------------------------------------

    assign wr_en   = write_valid_q;
    assign wr_addr = write_addr_q;
    assign wr_data = write_sum_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            after_valid_q <= 1'b0;
        end else begin
            after_valid_q <= write_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid_q) begin
            after_addr_q <= write_addr_q;
            after_sum_q  <= write_sum_q;
        end
        if (after_valid_q) begin
            oldest_sum_q <= after_sum_q;
        end
    end

    // The after stage is left out, because its write has been presented. The
    // edge that the gate still gives after busy falls clears its valid, which
    // would otherwise match the first updates of the next frame.
    assign busy = read_valid_q || add_valid_q || write_valid_q;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // A read that meets a write of its cell takes the forwarded sum instead.
    assert property (@(posedge clk) disable iff (!rst_n)
        $past(rd_en && wr_en && (rd_addr == wr_addr), 2) |-> (take_third_q || take_second_q || take_newest_q))
        else $error("scatter lane used bank data that a write overlapped");

endmodule
