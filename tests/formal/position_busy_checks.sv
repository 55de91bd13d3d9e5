// ============================================================================
// position_busy_checks.sv  Assertions of the position busy proof
// ============================================================================

module sardinella_position_busy_checks (
    input  logic clk,
    input  logic rst_port_n,

    input  logic iw_covered,
    input  logic updates_to_lanes,
    input  logic updates_clocked,

    input  logic pipeline_filled,
    input  logic pipeline_drained,
    input  logic pipeline_in_frame,
    input  logic antenna_in_frame,
    input  logic active_in_frame,
    input  logic open_when_ready,
    input  logic done_in_frame,
    input  logic abandon_in_frame,
    input  logic final_beat_alone,
    input  logic abandon_not_final,
    input  logic gate_open
);

    logic first_cycle = 1'b1;

    always_ff @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    // Start from a core reset
    always_comb begin
        if (first_cycle) begin
            assume (!rst_port_n);
        end
    end

    // Claims
    always_comb begin
        iw_covered_check:       assert (iw_covered);
        updates_to_lanes_check: assert (updates_to_lanes);
        updates_clocked_check:  assert (updates_clocked);
    end

    // Invariants that carry the induction
    always_comb begin
        pipeline_filled_check:   assert (pipeline_filled);
        pipeline_drained_check:  assert (pipeline_drained);
        pipeline_in_frame_check: assert (pipeline_in_frame);
        antenna_in_frame_check:  assert (antenna_in_frame);
        active_in_frame_check:   assert (active_in_frame);
        open_when_ready_check:   assert (open_when_ready);
        done_in_frame_check:     assert (done_in_frame);
        abandon_in_frame_check:  assert (abandon_in_frame);
        final_beat_alone_check:  assert (final_beat_alone);
        abandon_not_final_check: assert (abandon_not_final);
        gate_open_check:         assert (gate_open);
    end

endmodule
