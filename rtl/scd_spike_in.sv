// ===========================================================================
// scd_spike_in.sv : two-entry skid buffer on the spike link
// ===========================================================================

module scd_spike_in (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       enable,

    input  logic       spk_valid,
    input  logic [9:0] spk_src,
    input  logic [3:0] spk_ts,
    output logic       spk_ready,

    output logic       out_valid,
    output logic [9:0] out_src,
    output logic [3:0] out_ts,
    input  logic       out_ready,

    output logic       holding,
    output logic       accepted,
    output logic       input_stall
);

    logic       skid_valid;
    logic [9:0] skid_src;
    logic [3:0] skid_ts;
    logic       pop;
    logic       head_free;
    logic       skid_valid_next;

    assign accepted    = spk_valid & spk_ready;
    assign input_stall = spk_valid & ~spk_ready;
    assign pop         = out_valid & out_ready;
    assign head_free   = ~out_valid | out_ready;
    assign holding     = out_valid | skid_valid;

    // -----------------------------------------------------------------------
    // Head entry
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (head_free) begin
            out_valid <= skid_valid | accepted;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free & skid_valid) begin
            out_src <= skid_src;
            out_ts  <= skid_ts;
        end else if (head_free & accepted) begin
            out_src <= spk_src;
            out_ts  <= spk_ts;
        end
    end

    // -----------------------------------------------------------------------
    // Skid entry
    // -----------------------------------------------------------------------

    // No spike arrives while the skid entry is full, because spk_ready is
    // low then.
    assign skid_valid_next = skid_valid ? ~pop : accepted & ~head_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (accepted & ~head_free) begin
            skid_src <= spk_src;
            skid_ts  <= spk_ts;
        end
    end

    // -----------------------------------------------------------------------
    // Link ready
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spk_ready <= 1'b0;
        end else begin
            spk_ready <= enable & ~skid_valid_next;
        end
    end

endmodule
