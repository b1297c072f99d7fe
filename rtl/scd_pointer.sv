// ===========================================================================
// scd_pointer.sv : descriptor lookup for each accepted spike
// ===========================================================================

module scd_pointer
    import scd_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic                       in_valid,
    input  logic [9:0]                 in_src,
    input  logic [3:0]                 in_ts,
    output logic                       in_ready,

    output logic                       p0_read,
    output logic                       p1_read,
    output logic [8:0]                 read_addr,
    input  logic [DESCRIPTOR_BITS-1:0] p0_data,
    input  logic [DESCRIPTOR_BITS-1:0] p1_data,

    output logic                       out_valid,
    output logic [DESCRIPTOR_BITS-1:0] out_descriptor,
    output logic [3:0]                 out_ts,
    input  logic                       out_ready,

    output logic                       busy
);

    localparam int         DEPTH = 4;
    localparam int         ENTRY = DESCRIPTOR_BITS + 4;

    logic                  lookup_valid;
    logic                  lookup_bank;
    logic [3:0]            lookup_ts;
    logic                  capture_valid;
    logic                  capture_bank;
    logic [3:0]            capture_ts;

    logic [ENTRY-1:0]      queue [DEPTH];
    logic [2:0]            read_pointer;
    logic [2:0]            write_pointer;
    logic [2:0]            count;
    logic [2:0]            occupancy;

    logic                  issue;
    logic [DESCRIPTOR_BITS-1:0] descriptor;
    logic                  listed;
    logic                  fresh_valid;
    logic                  stored;
    logic                  push;
    logic                  pop;

    // -----------------------------------------------------------------------
    // Credit and pointer read
    // -----------------------------------------------------------------------

    // Every lookup in flight holds a queue entry, so the read never waits on
    // the list sequencer in the same cycle.
    assign count     = write_pointer - read_pointer;
    assign occupancy = count + 3'(lookup_valid) + 3'(capture_valid);
    assign in_ready  = occupancy < 3'(DEPTH);
    assign issue     = in_valid & in_ready;

    // descriptor s is word s[9:1] of P0 or P1
    assign p0_read   = issue & ~in_src[0];
    assign p1_read   = issue & in_src[0];
    assign read_addr = in_src[9:1];

    // -----------------------------------------------------------------------
    // Lookup pipeline
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid  <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            lookup_valid  <= issue;
            capture_valid <= lookup_valid;
        end
    end

    always_ff @(posedge clk) begin
        lookup_bank  <= in_src[0];
        lookup_ts    <= in_ts;
        capture_bank <= lookup_bank;
        capture_ts   <= lookup_ts;
    end

    // -----------------------------------------------------------------------
    // Descriptor queue
    // -----------------------------------------------------------------------

    // Lists of length 0 emit nothing and are dropped here.
    assign descriptor  = capture_bank ? p1_data : p0_data;
    assign listed      = descriptor[LIST_LENGTH_LSB +: 6] != 6'd0;
    assign fresh_valid = capture_valid & listed;
    assign stored      = count != 3'd0;

    assign out_valid      = stored | fresh_valid;
    assign out_descriptor = stored ? queue[read_pointer[1:0]][ENTRY-1:4] : descriptor;
    assign out_ts         = stored ? queue[read_pointer[1:0]][3:0] : capture_ts;

    assign pop  = stored & out_ready;
    assign push = fresh_valid & (stored | ~out_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer  <= '0;
            write_pointer <= '0;
        end else begin
            read_pointer  <= read_pointer + 3'(pop);
            write_pointer <= write_pointer + 3'(push);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue[write_pointer[1:0]] <= {descriptor, capture_ts};
        end
    end

    assign busy = lookup_valid | capture_valid | stored;

endmodule
