// ===========================================================================
// scd_xbar.sv : bank collision check, grants and crossbar
// ===========================================================================

module scd_xbar
    import scd_pkg::*;
(
    input  logic [LANES-1:0]          lane_valid,
    input  logic [10*LANES-1:0]       lane_target,
    input  logic [LANE_PAIRS-1:0]     lane_same_bank,
    input  logic [4*LANES-1:0]        lane_weight,
    input  logic [3:0]                lane_ts,
    input  logic [15:0]               queue_space,

    output logic [LANES-1:0]          grant,
    output logic                      stall,
    output logic [15:0]               queue_write,
    output logic [16*UPDATE_BITS-1:0] queue_data,

    output logic                      collision_stall,
    output logic                      full_stall,
    output logic [COUNT_BITS-1:0]     updates_written
);

    logic [3:0]             bank    [LANES];
    logic [LANES-1:0]       blocked;
    logic [LANES-1:0]       full;
    logic [UPDATE_BITS-1:0] update  [LANES];

    // -----------------------------------------------------------------------
    // Collision check
    // -----------------------------------------------------------------------

    // The lowest lane wins its bank, so a bank takes at most one update in a
    // cycle and the lanes of a group reach it in emission order. Which lanes
    // share a bank is registered with the lanes, which keeps the compares
    // out of the stall.
    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            bank[k]    = lane_target[10*k +: 4];
            update[k]  = {lane_target[10*k+4 +: 6], lane_weight[4*k +: 4], lane_ts};
            blocked[k] = 1'b0;
            for (int j = 0; j < k; j++) begin
                blocked[k] = blocked[k] | (lane_valid[j] & lane_same_bank[k * (k - 1) / 2 + j]);
            end
            full[k]  = ~queue_space[bank[k]];
            grant[k] = lane_valid[k] & ~blocked[k] & ~full[k];
        end
    end

    assign stall           = |(lane_valid & ~grant);
    assign collision_stall = |(lane_valid & blocked);
    assign full_stall      = |(lane_valid & ~blocked & full);

    always_comb begin
        updates_written = '0;
        for (int k = 0; k < LANES; k++) begin
            updates_written = updates_written + COUNT_BITS'(grant[k]);
        end
    end

    // -----------------------------------------------------------------------
    // Crossbar
    // -----------------------------------------------------------------------

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            queue_write[b]                           = 1'b0;
            queue_data[UPDATE_BITS*b +: UPDATE_BITS] = '0;
            for (int k = 0; k < LANES; k++) begin
                if (grant[k] & (bank[k] == 4'(b))) begin
                    queue_write[b]                           = 1'b1;
                    queue_data[UPDATE_BITS*b +: UPDATE_BITS] = queue_data[UPDATE_BITS*b +: UPDATE_BITS] | update[k];
                end
            end
        end
    end

endmodule
