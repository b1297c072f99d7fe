// ===========================================================================
// scd_expander.sv : list words to lane groups of targets
// ===========================================================================

module scd_expander
    import scd_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    input  logic                       pair_valid,
    input  logic                       pair_two,
    input  logic [31:0]                pair_word0,
    input  logic [31:0]                pair_word1,
    input  logic                       pair_first,
    input  logic                       pair_last,
    input  logic                       pair_bitmap,
    input  logic [TAG_BITS-1:0]        pair_tag,
    input  logic [3:0]                 pair_ts,
    output logic [3:0]                 word_space,

    output logic                       group_valid,
    output logic [COUNT_BITS-1:0]      group_count,
    output logic [10*LANES-1:0]        group_target,
    output logic                       group_start,
    output logic [TAG_BITS-1:0]        group_tag,
    output logic [3:0]                 group_ts,
    input  logic                       group_ready,

    output logic                       format_error_event,
    output logic                       busy
);

    // Ten words let the sequencer read far enough ahead of the expansion for
    // the weight counts of a long list to lead its groups.
    localparam int               DEPTH = 10;
    localparam int               SMALL = 6;
    localparam logic [SMALL-1:0] WIDTH = SMALL'(LANES);

    // The saturated target count of a run-length word travels with the word
    // to keep the step logic short.
    typedef struct packed {
        logic [31:0]         data;
        logic                first;
        logic                last;
        logic                bitmap;
        logic [TAG_BITS-1:0] tag;
        logic [3:0]          ts;
        logic [3:0]          amount;
        logic                fits;
    } word_t;

    // bitmap tables of a map word: byte split points, total and the position
    // of the set bit of each rank in each byte
    typedef struct packed {
        logic [3:0]            split1;
        logic [4:0]            split2;
        logic [4:0]            split3;
        logic [5:0]            total;
        logic [3:0][7:0][2:0]  position;
    } table_t;

    // set bits of a byte, added as a tree
    function automatic logic [3:0] ones(input logic [7:0] bits);
        logic [1:0] pairs [4];
        for (int i = 0; i < 4; i++) begin
            pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
        end
        return (4'(pairs[0]) + 4'(pairs[1])) + (4'(pairs[2]) + 4'(pairs[3]));
    endfunction

    function automatic table_t tables(input logic [31:0] word);
        table_t     result;
        logic [3:0] byte_count [4];
        logic [7:0] bits;
        logic [2:0] prefix;
        result.position = '0;
        for (int b = 0; b < 4; b++) begin
            bits          = word[8*b +: 8];
            byte_count[b] = ones(bits);
            for (int i = 0; i < 8; i++) begin
                prefix = 3'(ones(bits & ((8'd1 << i) - 8'd1)));
                if (bits[i]) begin
                    result.position[b][prefix] = 3'(i);
                end
            end
        end
        result.split1 = byte_count[0];
        result.split2 = 5'(byte_count[0]) + 5'(byte_count[1]);
        result.split3 = result.split2 + 5'(byte_count[2]);
        result.total  = 6'(result.split2) + (6'(byte_count[2]) + 6'(byte_count[3]));
        return result;
    endfunction

    // -----------------------------------------------------------------------
    // Word queue
    // -----------------------------------------------------------------------

    // Entries 0 to 2 are the window, and entry 0 is the word being expanded.
    word_t               queue    [DEPTH];
    logic [3:0]          occupied;
    logic [3:0]          count;
    logic [1:0]          push_count;
    word_t               incoming [2];
    word_t               arriving [2];
    logic                lead_pair;
    logic                skip_select;
    logic                skip_mask;

    // The first pair of a bitmap list holds its first map word in word 0 and
    // its mask in word 1. When it arrives in an empty queue the mask is left
    // at the entry, and the map word is the head in the next cycle.
    assign lead_pair   = pair_first & pair_bitmap & pair_two;
    assign skip_select = lead_pair & ~occupied[0];
    assign skip_mask   = pair_valid & skip_select;
    assign push_count  = ~pair_valid ? 2'd0 : (pair_two & ~skip_mask) ? 2'd2 : 2'd1;
    assign word_space  = 4'(DEPTH) - count;

    always_comb begin
        incoming[0].data  = lead_pair ? pair_word1 : pair_word0;
        incoming[0].first = pair_first;
        incoming[0].last  = pair_last & ~pair_two;
        incoming[1].data  = lead_pair ? pair_word0 : pair_word1;
        incoming[1].first = 1'b0;
        incoming[1].last  = pair_last;
        for (int j = 0; j < 2; j++) begin
            incoming[j].bitmap = pair_bitmap;
            incoming[j].tag    = pair_tag;
            incoming[j].ts     = pair_ts;
            incoming[j].fits  = incoming[j].data[COUNT_LSB +: 11] <= 11'(LANES);
            incoming[j].amount = incoming[j].fits ? incoming[j].data[COUNT_LSB +: 4] : 4'(LANES);
        end
        arriving[0] = skip_select ? incoming[1] : incoming[0];
        arriving[1] = incoming[1];
    end

    // queue followed by the words arriving in this cycle, picked by the
    // registered occupancy flags
    word_t               following [4];
    logic [4:0]          preceded;

    // bit j is set when every entry below j is taken
    assign preceded = {occupied, 1'b1};

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            if (occupied[j]) begin
                following[j] = queue[j];
            end else if (preceded[j]) begin
                following[j] = arriving[0];
            end else begin
                following[j] = arriving[1];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Run-length step
    // -----------------------------------------------------------------------

    // Targets are packed from the head word and the next two words of the
    // same list. Up to three words retire in a cycle. Whether the head's
    // remaining count fits in a group is kept beside it, because the retire
    // count that steers the whole queue cannot wait for the compare.
    logic [10:0]           head_remaining;
    logic [9:0]            head_next;
    logic                  group_complete;
    logic [COUNT_BITS-1:0] group_fill;

    logic                  run_length;
    logic                  in_window1;
    logic                  in_window2;
    logic                  head_small;
    logic [SMALL-1:0]      amount0;
    logic [SMALL-1:0]      amount1;
    logic [SMALL-1:0]      amount2;
    logic [SMALL-1:0]      fill;
    logic [SMALL-1:0]      room;
    logic [SMALL-1:0]      through1;
    logic [SMALL-1:0]      available;
    logic [SMALL-1:0]      run_take;
    logic                  run_retire0;
    logic                  run_retire1;
    logic                  run_retire2;
    logic                  run_done;
    logic                  run_more;

    assign run_length = occupied[0] & ~queue[0].bitmap;
    assign in_window1 = occupied[1] & ~queue[0].last;
    assign in_window2 = in_window1 & occupied[2] & ~queue[1].last;

    assign amount0   = ~run_length ? '0 : head_small ? SMALL'(head_remaining) : WIDTH;
    assign amount1   = ~in_window1 ? '0 : SMALL'(queue[1].amount);
    assign amount2   = ~in_window2 ? '0 : SMALL'(queue[2].amount);
    assign fill      = group_complete ? '0 : SMALL'(group_fill);
    assign room      = WIDTH - fill;
    assign through1  = amount0 + amount1;
    assign available = through1 + amount2;
    assign run_take  = (available < room) ? available : room;

    // A word retires when the room reaches its end, which does not need the
    // take itself.
    assign run_retire0 = run_length & head_small & (room >= amount0);
    assign run_retire1 = run_retire0 & in_window1 & queue[1].fits & (room >= through1);
    assign run_retire2 = run_retire1 & in_window2 & queue[2].fits & (room >= available);
    assign run_done    = (run_retire0 & queue[0].last) | (run_retire1 & queue[1].last) | (run_retire2 & queue[2].last);

    // A group that the window cannot fill waits for more targets only when
    // the list's next word is already queued behind the window. Otherwise it
    // leaves short, so that a list of small segments is not held until its
    // later words are read.
    assign run_more = in_window2 & occupied[3];

    // -----------------------------------------------------------------------
    // Bitmap step
    // -----------------------------------------------------------------------

    // A map word beyond the last set mask bit has no window.
    logic [5:0]          head_rank [LANES];
    logic [5:0]          head_total;
    logic                head_has_window;

    logic                mask_word;
    logic                map_word;
    logic [5:0]          map_total;
    logic [5:0]          map_left;
    logic [SMALL-1:0]    map_take;
    logic                map_retire;

    assign mask_word  = occupied[0] & queue[0].bitmap & queue[0].first;
    assign map_word   = occupied[0] & queue[0].bitmap & ~queue[0].first;
    assign map_total  = head_has_window ? head_total : 6'd0;
    assign map_left   = map_total - head_rank[0];
    assign map_take   = ~map_word ? '0 : (map_left > 6'(LANES)) ? WIDTH : SMALL'(map_left);
    assign map_retire = mask_word | (map_word & (map_left <= 6'(LANES)));

    // -----------------------------------------------------------------------
    // Step result
    // -----------------------------------------------------------------------

    // A list that emits no target still sends one empty group, so that the
    // aligner sees the start of every list.
    logic                advance;
    logic                fresh;
    logic [SMALL-1:0]    take;
    logic [SMALL-1:0]    limit;
    logic                list_done;
    logic [1:0]          retired;
    logic [SMALL-1:0]    new_fill;
    logic                started;
    logic                empty_list;
    logic                group_full;
    logic                complete;

    // retire and fill
    assign advance   = ~group_complete | group_ready;
    assign take      = run_length ? run_take : map_take;
    assign limit     = run_length ? available : map_take;
    assign list_done = run_length ? run_done : (map_retire & queue[0].last);
    assign retired   = ~advance ? 2'd0 : run_length ? 2'(run_retire0) + 2'(run_retire1) + 2'(run_retire2) : 2'(map_retire);

    // group completion
    assign new_fill   = fill + take;
    assign started    = (fill == '0) & (limit != '0);
    assign empty_list = list_done & fresh & (limit == '0);
    assign group_full = run_length ? (available >= room) : (map_take == WIDTH);
    assign complete   = group_full | ((list_done | map_word | (run_length & ~run_more)) & (new_fill != '0)) | empty_list;

    assign format_error_event = advance & map_word & ~head_has_window & map_retire;

    // -----------------------------------------------------------------------
    // Lane targets
    // -----------------------------------------------------------------------

    // A map word is looked up by rank. Rank r lies in the byte whose split
    // points bracket it, at the position table entry of its rank in the byte.
    // The rank of every lane is kept in a register, and the entry is looked
    // up in each byte while the byte is chosen.
    logic [3:0]          head_split1;
    logic [4:0]          head_split2;
    logic [4:0]          head_split3;
    logic [5:0]          split_point   [4];
    logic [2:0]          head_position [4][8];
    logic [4:0]          head_window;
    logic [9:0]          lane_target   [LANES];
    logic                lane_load     [LANES];

    assign split_point[0] = '0;
    assign split_point[1] = 6'(head_split1);
    assign split_point[2] = 6'(head_split2);
    assign split_point[3] = 6'(head_split3);

    always_comb begin
        logic [SMALL-1:0] offset;
        logic [SMALL-1:0] skip1;
        logic [SMALL-1:0] skip2;
        logic [1:0]       byte_select;
        logic [2:0]       position [4];
        for (int k = 0; k < LANES; k++) begin
            offset       = SMALL'(k) - fill;
            skip1        = offset - amount0;
            skip2        = offset - through1;
            lane_load[k] = SMALL'(k) >= fill;
            byte_select  = 2'(head_rank[k] >= split_point[1]) + 2'(head_rank[k] >= split_point[2]) + 2'(head_rank[k] >= split_point[3]);
            for (int b = 0; b < 4; b++) begin
                position[b] = head_position[b][head_rank[k][2:0] - split_point[b][2:0]];
            end
            if (queue[0].bitmap) begin
                lane_target[k] = {head_window, byte_select, position[byte_select]};
            end else if (offset < amount0) begin
                lane_target[k] = head_next + 10'(offset);
            end else if (offset < through1) begin
                lane_target[k] = queue[1].data[FIRST_LSB +: 10] + 10'(skip1);
            end else begin
                lane_target[k] = queue[2].data[FIRST_LSB +: 10] + 10'(skip2);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Bitmap tables of the next head word
    // -----------------------------------------------------------------------

    // A map word becomes the head only after a single retire, so its tables
    // come from entry 1 or from a word that arrives in a short queue. Both
    // are built, and a registered occupancy flag picks one, to keep every
    // choice off the path from the list macros.
    table_t              queue_tables;
    table_t              arrival_tables;
    table_t              next_tables;

    assign queue_tables   = tables(queue[1].data);
    assign arrival_tables = tables(pair_word0);
    assign next_tables    = occupied[1] ? queue_tables : arrival_tables;

    // The window of a map word is the lowest mask bit not yet taken.
    logic [31:0]         mask_remaining;
    logic [31:0]         mask_source;
    logic [4:0]          lowest_window;

    assign mask_source = mask_word ? queue[0].data : skip_select ? pair_word1 : mask_remaining;

    always_comb begin
        lowest_window = '0;
        for (int v = 31; v >= 0; v--) begin
            if (mask_source[v]) begin
                lowest_window = 5'(v);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Queue and head update
    // -----------------------------------------------------------------------

    // Every register is prepared for each retire count, and the retire count
    // picks one late.
    logic                queue_clock;
    logic                queue_enable;
    logic                head_load;
    logic                next_present;
    logic                map_load;
    word_t               shifted [DEPTH][4];
    logic                kept    [DEPTH][4];
    logic [10:0]         remaining_next [4];
    logic                small_next     [4];
    logic [9:0]          target_next    [4];

    assign queue_enable = advance | pair_valid;
    assign head_load    = (retired != 2'd0) | ~occupied[0];

    // A map word becomes the head behind its own list's mask or map word, or
    // arrives in an empty queue.
    assign next_present = occupied[1] | pair_valid;
    assign map_load     = occupied[0] ? (advance & queue[0].bitmap & map_retire & next_present & following[1].bitmap & ~following[1].first)
                                      : (pair_valid & arriving[0].bitmap & ~arriving[0].first);

    always_comb begin
        for (int j = 0; j < DEPTH; j++) begin
            for (int r = 0; r < 4; r++) begin
                kept[j][r] = 4'(j + r) < count + 4'(push_count);
                if (j + r < DEPTH && 4'(j + r) < count) begin
                    shifted[j][r] = queue[(j + r) % DEPTH];
                end else begin
                    shifted[j][r] = arriving[4'(j + r) > count];
                end
            end
        end
    end

    // A head that stays gives up the whole room, and a word of the window
    // that becomes the head gives up what the room reaches into it.
    always_comb begin
        logic [SMALL-1:0] into1;
        logic [SMALL-1:0] into2;
        into1 = in_window1 ? room - amount0 : '0;
        into2 = in_window2 ? room - through1 : '0;
        for (int j = 0; j < 4; j++) begin
            remaining_next[j] = following[j].data[COUNT_LSB +: 11];
            target_next[j]    = following[j].data[FIRST_LSB +: 10];
        end
        if (occupied[0]) begin
            remaining_next[0] = head_remaining - 11'(room);
            target_next[0]    = head_next + 10'(room);
        end
        remaining_next[1] = remaining_next[1] - 11'(into1);
        target_next[1]    = target_next[1] + 10'(into1);
        remaining_next[2] = remaining_next[2] - 11'(into2);
        target_next[2]    = target_next[2] + 10'(into2);
        // A count that fits after the room is taken fits within the width
        // plus the room, which is a short compare.
        for (int j = 0; j < 4; j++) begin
            small_next[j] = following[j].fits;
        end
        if (occupied[0]) begin
            small_next[0] = (head_remaining[10:5] == '0) & (5'(head_remaining) <= 5'(WIDTH) + 5'(room));
        end
        small_next[1] = (following[1].data[COUNT_LSB + 5 +: 6] == '0) & (following[1].data[COUNT_LSB +: 5] <= 5'(WIDTH) + 5'(into1));
        small_next[2] = (following[2].data[COUNT_LSB + 5 +: 6] == '0) & (following[2].data[COUNT_LSB +: 5] <= 5'(WIDTH) + 5'(into2));
    end

    scd_clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (queue_enable),
        .scan_en   (scan_en),
        .gated_clk (queue_clock)
    );

    // queue occupancy
    always_ff @(posedge queue_clock or negedge rst_n) begin
        if (!rst_n) begin
            count    <= '0;
            occupied <= '0;
            fresh    <= 1'b1;
        end else begin
            count <= count - 4'(retired) + 4'(push_count);
            for (int j = 0; j < 4; j++) begin
                occupied[j] <= kept[j][retired];
            end
            if (advance) begin
                fresh <= list_done | (fresh & ~started);
            end
        end
    end

    // queue shift and run-length head
    always_ff @(posedge queue_clock) begin
        for (int j = 0; j < DEPTH; j++) begin
            if (kept[j][retired]) begin
                queue[j] <= shifted[j][retired];
            end
        end
        if (advance | head_load) begin
            head_remaining <= remaining_next[retired];
            head_small     <= small_next[retired];
            head_next      <= target_next[retired];
        end
    end

    // bitmap head
    always_ff @(posedge queue_clock) begin
        if (map_load) begin
            for (int k = 0; k < LANES; k++) begin
                head_rank[k] <= 6'(k);
            end
            head_split1     <= next_tables.split1;
            head_split2     <= next_tables.split2;
            head_split3     <= next_tables.split3;
            head_total      <= next_tables.total;
            for (int b = 0; b < 4; b++) begin
                for (int r = 0; r < 8; r++) begin
                    head_position[b][r] <= next_tables.position[b][r];
                end
            end
            head_window     <= lowest_window;
            head_has_window <= mask_source != 32'd0;
            mask_remaining  <= mask_source & ~(32'd1 << lowest_window);
        end else begin
            if (advance & map_word) begin
                for (int k = 0; k < LANES; k++) begin
                    head_rank[k] <= head_rank[k] + 6'(map_take);
                end
            end
            if (advance & mask_word) begin
                mask_remaining <= queue[0].data;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Lane group register
    // -----------------------------------------------------------------------

    // A group fills over several cycles only while its list's words are
    // queued faster than the window takes them.
    logic                group_clock;
    logic [9:0]          group_lane [LANES];

    scd_clock_gate u_group_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (group_clock)
    );

    always_ff @(posedge group_clock or negedge rst_n) begin
        if (!rst_n) begin
            group_complete <= 1'b0;
            group_fill     <= '0;
        end else begin
            group_complete <= complete;
            group_fill     <= COUNT_BITS'(new_fill);
        end
    end

    always_ff @(posedge group_clock) begin
        for (int k = 0; k < LANES; k++) begin
            if (lane_load[k]) begin
                group_lane[k] <= lane_target[k];
            end
        end
        if (started | empty_list) begin
            group_start <= fresh;
            group_tag   <= queue[0].tag;
            group_ts    <= queue[0].ts;
        end
    end

    assign group_valid = group_complete;
    assign group_count = group_fill;

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            group_target[10*k +: 10] = group_lane[k];
        end
    end

    assign busy = occupied[0] | group_complete | (group_fill != '0);

endmodule
