// ============================================================================
// sardinella_fifo_clear.sv  One side of the FIFO clear handshake
// ============================================================================

module sardinella_fifo_clear #(
    parameter bit WRITE_SIDE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic peer_running,

    input  logic peer_closed,
    input  logic peer_need,
    input  logic peer_token,

    input  logic pointer_at_start,
    output logic clear,

    output logic closed,
    output logic need,
    output logic token
);

    // ------------------------------------------------------------------------
    // Peer state
    // ------------------------------------------------------------------------

    logic peer_closed_seen;
    logic peer_need_seen;
    logic peer_token_seen;

    // Left out of reset on purpose. The views then never jump when this side
    // is reset, and they settle during a reset because every peer flop they
    // sample has a reset or a load of its own.
    sardinella_sync #(
        .WIDTH (3)
    ) u_peer_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in ({peer_closed, peer_need, peer_token}),
        .sync_out ({peer_closed_seen, peer_need_seen, peer_token_seen})
    );

    // ------------------------------------------------------------------------
    // Token
    // ------------------------------------------------------------------------

    logic holding;
    logic holding_q;
    logic settled;
    logic held;
    logic pass;

    // The write side holds the token while the two tokens are equal, the read
    // side while they differ. A side gives it away by inverting its own. An
    // open write side always gives it away, so that at rest the read side
    // holds it and can clear its pointer while the write side is in reset.
    assign holding = WRITE_SIDE ? (token == peer_token_seen) : (token != peer_token_seen);

    // The token must be seen for two cycles, so that the peer's levels, which
    // change no later than its token, are at least as new as the token.
    assign held = holding && holding_q && settled;

    // A read reset sets both tokens to 0, so that the write side holds the
    // token after it. The write token loads 0 from the read reset's chain
    // instead of resetting on it, so that a scan shift through the chain
    // resets nothing. The write reset leaves the token alone, because a token
    // taken from a read side that is still clearing would let both sides act.
    generate
        if (WRITE_SIDE) begin : g_write_token
            always_ff @(posedge clk) begin
                if (!peer_running) begin
                    token     <= 1'b0;
                    holding_q <= 1'b0;
                end else begin
                    holding_q <= holding;
                    if (pass) begin
                        token <= !token;
                    end
                end
            end

            assign settled = 1'b1;
        end else begin : g_read_token
            logic [3:0] settle_q;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    token     <= 1'b0;
                    holding_q <= 1'b0;
                end else begin
                    holding_q <= holding;
                    if (pass) begin
                        token <= !token;
                    end
                end
            end

            // After its reset the read side ignores the token for four
            // edges. The write token may still move once before the chain
            // stops it, and this keeps that move from looking like a pass.
            // The margin holds for clocks less than two to one apart.
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    settle_q <= '0;
                end else begin
                    settle_q <= {settle_q[2:0], 1'b1};
                end
            end

            assign settled = settle_q[3];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Handshake state
    // ------------------------------------------------------------------------

    // States by {closed, need, clear}:
    //   110  waiting to clear
    //   111  clearing the pointer
    //   100  cleared, waiting for the token to come back
    //   000  open
    logic cleared;
    logic hand_back;

    // A side that has cleared hands the token straight back while the peer
    // still needs a clear. The peer may have been reset after its own clear.
    assign cleared   = clear && pointer_at_start;
    assign hand_back = closed && !need && held && peer_need_seen;
    assign pass      = cleared || hand_back || (WRITE_SIDE && !closed && holding);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closed <= 1'b1;
            need   <= 1'b1;
            clear  <= 1'b0;
        end else begin
            if (!closed) begin
                if (peer_need_seen) begin
                    closed <= 1'b1;
                    need   <= 1'b1;
                end
            end else if (clear) begin
                // open at once if the peer has cleared its pointer too
                if (pointer_at_start) begin
                    clear  <= 1'b0;
                    need   <= 1'b0;
                    closed <= peer_need_seen;
                end
            end else if (need) begin
                if (held && peer_closed_seen) begin
                    clear <= 1'b1;
                end
            end else if (held && !peer_need_seen) begin
                closed <= 1'b0;
            end
        end
    end

endmodule
