// ===========================================================================
// scd_bank_queue.sv : 16-entry update queue of one bank port
// ===========================================================================

module scd_bank_queue (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write,
    input  logic [13:0] write_data,
    output logic        space,
    output logic        empty,

    output logic        out_valid,
    output logic [13:0] out_data,
    input  logic        out_ready
);

    // The output register holds the oldest entry and the ring the others.
    // The ring has 16 places for at most 15 entries, so that its pointers
    // wrap by themselves and every read is in range.
    localparam int RING = 16;

    logic [13:0] ring [RING];
    logic [3:0]  read_pointer;
    logic [3:0]  write_pointer;
    logic [4:0]  count;
    logic        take;
    logic        stored;
    logic        pull;
    logic        bypass;
    logic        push;

    assign take   = out_valid & out_ready;
    assign stored = |count[4:1];
    assign pull   = take & stored;
    assign bypass = write & ~stored & (~out_valid | out_ready);
    assign push   = write & ~bypass;

    // bit 4 of count is set only at 16 entries
    assign space = ~count[4];
    assign empty = ~out_valid;

    // -----------------------------------------------------------------------
    // Occupancy
    // -----------------------------------------------------------------------

    // The late bank_ready only picks among counts prepared from registers.
    logic [4:0]  count_up;
    logic [4:0]  count_down;

    assign count_up   = count + 5'd1;
    assign count_down = count - 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (write & ~take) begin
            count <= count_up;
        end else if (take & ~write) begin
            count <= count_down;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else if (pull) begin
            read_pointer <= read_pointer + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (push) begin
            write_pointer <= write_pointer + 4'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Storage
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (push) begin
            ring[write_pointer] <= write_data;
        end
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (~out_valid | out_ready) begin
            out_valid <= stored | write;
        end
    end

    always_ff @(posedge clk) begin
        if (pull) begin
            out_data <= ring[read_pointer];
        end else if (bypass) begin
            out_data <= write_data;
        end
    end

endmodule
