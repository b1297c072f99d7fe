// ===========================================================================
// scd_list_seq.sv : list word fetch, two words a cycle
// ===========================================================================

module scd_list_seq
    import scd_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic                       in_valid,
    input  logic [DESCRIPTOR_BITS-1:0] in_descriptor,
    input  logic [3:0]                 in_ts,
    output logic                       in_ready,

    output logic                       l0_read,
    output logic [8:0]                 l0_addr,
    output logic                       l1_read,
    output logic [8:0]                 l1_addr,
    input  logic [31:0]                l0_data,
    input  logic [31:0]                l1_data,

    input  logic [3:0]                 word_space,
    input  logic [2:0]                 count_space,
    input  logic                       head_ready,

    output logic                       head_valid,
    output logic [13:0]                head_base,

    output logic                       pair_valid,
    output logic                       pair_two,
    output logic [31:0]                pair_word0,
    output logic [31:0]                pair_word1,
    output logic                       pair_first,
    output logic                       pair_last,
    output logic                       pair_bitmap,
    output logic [TAG_BITS-1:0]        pair_tag,
    output logic [3:0]                 pair_ts,
    output logic [13:0]                pair_base,
    output logic [5:0]                 pair_index,

    output logic                       busy
);

    // -----------------------------------------------------------------------
    // Credit
    // -----------------------------------------------------------------------

    logic                fetch_valid;
    logic                fetch_two;
    logic                capture_valid;
    logic                capture_two;
    logic [3:0]          words_in_flight;
    logic [2:0]          pairs_in_flight;
    logic                room;

    // Room is kept for two words whatever the read, so that the credit does
    // not wait on the descriptor that arrives in the same cycle.
    assign words_in_flight = (fetch_valid ? (fetch_two ? 4'd2 : 4'd1) : 4'd0)
                           + (capture_valid ? (capture_two ? 4'd2 : 4'd1) : 4'd0);
    assign pairs_in_flight = 3'(fetch_valid) + 3'(capture_valid);
    assign room            = (word_space >= words_in_flight + 4'd2) & (count_space > pairs_in_flight);

    // -----------------------------------------------------------------------
    // Read selection
    // -----------------------------------------------------------------------

    // A list starts in the cycle after the last read of the one before, and
    // a read pair never holds words of two lists.
    logic [5:0]          remaining;
    logic [9:0]          list_addr;
    logic [5:0]          word_index;
    logic                list_bitmap;
    logic [TAG_BITS-1:0] list_tag;
    logic [3:0]          list_ts;
    logic [13:0]         list_base;
    logic [TAG_BITS-1:0] next_tag;

    logic                walking;
    logic                start;
    logic                issue;
    logic [9:0]          read_addr;
    logic [5:0]          read_length;
    logic [5:0]          read_index;
    logic                read_two;
    logic [5:0]          read_left;

    assign walking    = remaining != 6'd0;
    assign in_ready   = ~walking & room & head_ready;
    assign start      = in_valid & in_ready;
    assign issue      = start | (walking & room);
    assign head_valid = start;
    assign head_base  = in_descriptor[WEIGHT_BASE_LSB +: 14];

    // next read pair
    assign read_addr   = walking ? list_addr : in_descriptor[LIST_BASE_LSB +: 10];
    assign read_length = walking ? remaining : in_descriptor[LIST_LENGTH_LSB +: 6];
    assign read_index  = walking ? word_index : 6'd0;
    assign read_two    = read_length > 6'd1;
    assign read_left   = read_length - (read_two ? 6'd2 : 6'd1);

    // List address a is word a[9:1] of bank a[0], so a pair uses both banks.
    assign l1_addr = read_addr[9:1];
    assign l0_addr = read_addr[9:1] + 9'(read_addr[0]);
    assign l0_read = issue & (read_two | ~read_addr[0]);
    assign l1_read = issue & (read_two | read_addr[0]);

    // -----------------------------------------------------------------------
    // List state
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= '0;
            next_tag  <= '0;
        end else begin
            if (issue) begin
                remaining <= read_left;
            end
            if (start) begin
                next_tag <= next_tag + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            list_addr  <= read_addr + (read_two ? 10'd2 : 10'd1);
            word_index <= read_index + (read_two ? 6'd2 : 6'd1);
        end
        if (start) begin
            list_bitmap <= in_descriptor[ENCODING_BIT];
            list_tag    <= next_tag;
            list_ts     <= in_ts;
            list_base   <= in_descriptor[WEIGHT_BASE_LSB +: 14];
        end
    end

    // -----------------------------------------------------------------------
    // Read pipeline
    // -----------------------------------------------------------------------

    logic                fetch_swap;
    logic                fetch_first;
    logic                fetch_last;
    logic                fetch_bitmap;
    logic [TAG_BITS-1:0] fetch_tag;
    logic [3:0]          fetch_ts;
    logic [13:0]         fetch_base;
    logic [5:0]          fetch_index;
    logic                capture_swap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid   <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            fetch_valid   <= issue;
            capture_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        fetch_two    <= read_two;
        fetch_swap   <= read_addr[0];
        fetch_first  <= ~walking;
        fetch_last   <= read_left == 6'd0;
        fetch_bitmap <= walking ? list_bitmap : in_descriptor[ENCODING_BIT];
        fetch_tag    <= walking ? list_tag : next_tag;
        fetch_ts     <= walking ? list_ts : in_ts;
        fetch_base   <= walking ? list_base : in_descriptor[WEIGHT_BASE_LSB +: 14];
        fetch_index  <= read_index;
        capture_two  <= fetch_two;
        capture_swap <= fetch_swap ^ (fetch_first & fetch_bitmap & fetch_two);
        pair_first   <= fetch_first;
        pair_last    <= fetch_last;
        pair_bitmap  <= fetch_bitmap;
        pair_tag     <= fetch_tag;
        pair_ts      <= fetch_ts;
        pair_base    <= fetch_base;
        pair_index   <= fetch_index;
    end

    // -----------------------------------------------------------------------
    // Word pair out
    // -----------------------------------------------------------------------

    // The first pair of a bitmap list leaves with its first map word in word
    // 0 and the mask in word 1, so that the map word's tables are built
    // straight from the capture register.
    assign pair_valid = capture_valid;
    assign pair_two   = capture_two;
    assign pair_word0 = capture_swap ? l1_data : l0_data;
    assign pair_word1 = capture_swap ? l0_data : l1_data;

    assign busy = walking | fetch_valid | capture_valid;

endmodule
