// ===========================================================================
// scd_weight_align.sv : weight read-ahead and lane register
// ===========================================================================

module scd_weight_align
    import scd_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    input  logic                       head_valid,
    input  logic [13:0]                head_base,
    input  logic [TAG_BITS-1:0]        head_tag,
    output logic                       head_ready,

    input  logic                       pair_valid,
    input  logic                       pair_two,
    input  logic [31:0]                pair_word0,
    input  logic [31:0]                pair_word1,
    input  logic                       pair_first,
    input  logic                       pair_last,
    input  logic                       pair_bitmap,
    input  logic [TAG_BITS-1:0]        pair_tag,
    input  logic [13:0]                pair_base,
    input  logic [5:0]                 pair_index,
    output logic [2:0]                 count_space,

    output logic [3:0]                 weight_read,
    output logic [35:0]                weight_addr,
    input  logic [127:0]               weight_data,

    input  logic                       group_valid,
    input  logic [COUNT_BITS-1:0]      group_count,
    input  logic [10*LANES-1:0]        group_target,
    input  logic                       group_start,
    input  logic [TAG_BITS-1:0]        group_tag,
    input  logic [3:0]                 group_ts,
    output logic                       group_ready,

    input  logic [LANES-1:0]           grant,
    input  logic                       stall,
    output logic [LANES-1:0]           lane_valid,
    output logic [10*LANES-1:0]        lane_target,
    output logic [4*LANES-1:0]         lane_weight,
    output logic [3:0]                 lane_ts,

    output logic                       busy
);

    localparam int HEAD_DEPTH  = 6;
    localparam int HEAD_WORDS  = 4;
    localparam int TAIL_DEPTH  = 8;
    localparam int COUNT_DEPTH = 4;
    localparam int SPECULATE   = 4;

    // -----------------------------------------------------------------------
    // Weight counts of the list words
    // -----------------------------------------------------------------------

    // Every list word is counted as the expander will expand it, so that the
    // weight words beyond the list head are fetched exactly once and in order.
    logic [5:0]          mask_count;
    logic [5:0]          popcount0;
    logic [5:0]          popcount1;
    logic                map0_listed;
    logic                map1_listed;
    logic [10:0]         targets0;
    logic [10:0]         targets1;

    logic [10:0]         entry_targets0 [COUNT_DEPTH];
    logic [10:0]         entry_targets1 [COUNT_DEPTH];
    logic                entry_first    [COUNT_DEPTH];
    logic                entry_last     [COUNT_DEPTH];
    logic [TAG_BITS-1:0] entry_tag      [COUNT_DEPTH];
    logic [13:0]         entry_base     [COUNT_DEPTH];
    logic [2:0]          entry_read;
    logic [2:0]          entry_write;
    logic [2:0]          entry_count;

    // map word targets
    always_comb begin
        popcount0 = '0;
        popcount1 = '0;
        for (int i = 0; i < 32; i++) begin
            popcount0 = popcount0 + 6'(pair_word0[i]);
            popcount1 = popcount1 + 6'(pair_word1[i]);
        end
    end

    // Map word k has a window only while k is at most the number of set mask
    // bits. Word 0 is the mask itself.
    assign map0_listed = ~pair_first & (pair_index <= mask_count);
    assign map1_listed = pair_first ? (pair_word0 != 32'd0) : (pair_index + 6'd1 <= mask_count);
    assign targets0    = pair_bitmap ? (map0_listed ? 11'(popcount0) : 11'd0) : pair_word0[COUNT_LSB +: 11];
    assign targets1    = ~pair_two ? 11'd0 : pair_bitmap ? (map1_listed ? 11'(popcount1) : 11'd0) : pair_word1[COUNT_LSB +: 11];

    always_ff @(posedge clk) begin
        if (pair_valid & pair_first & pair_bitmap) begin
            mask_count <= popcount0;
        end
    end

    // count queue
    assign entry_count = entry_write - entry_read;
    assign count_space = 3'(COUNT_DEPTH) - entry_count;

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            entry_targets0[entry_write[1:0]] <= targets0;
            entry_targets1[entry_write[1:0]] <= targets1;
            entry_first[entry_write[1:0]]    <= pair_first;
            entry_last[entry_write[1:0]]     <= pair_last;
            entry_tag[entry_write[1:0]]      <= pair_tag;
            entry_base[entry_write[1:0]]     <= pair_base;
        end
    end

    // -----------------------------------------------------------------------
    // Fetch sequencer
    // -----------------------------------------------------------------------

    // The first HEAD_WORDS words of a list are read as its head when the list
    // starts. The sequencer reads the rest as the counts arrive, and up to
    // SPECULATE words further while the list is not fully counted, because
    // the counts come no earlier than the expander gets the words. Words read
    // beyond the end of a list are dropped at the aligner.
    logic                fetch_active;
    logic                fetch_complete;
    logic [16:0]         fetch_end;
    logic [13:0]         fetch_need;
    logic [13:0]         fetch_word;
    logic [10:0]         fetch_addr;
    logic [TAG_BITS-1:0] fetch_tag;
    logic [13:0]         fetch_limit;

    logic                entry_valid;
    logic [1:0]          entry_slot;
    logic                list_fetched;
    logic                absorb;
    logic [16:0]         end_next;
    logic [13:0]         need_next;
    logic                want1;
    logic                want2;
    logic [1:0]          fetch_bank1;
    logic [1:0]          fetch_bank2;
    logic [1:0]          head_bank0;
    logic [1:0]          head_step1;
    logic [1:0]          head_step2;
    logic                bank1_free;
    logic                bank2_free;
    logic                tail_room1;
    logic                tail_room2;
    logic                issue1;
    logic                issue2;
    logic [3:0]          tail_count;
    logic [3:0]          tail_in_flight;

    assign entry_valid  = entry_count != 3'd0;
    assign entry_slot   = entry_read[1:0];
    assign list_fetched = ~fetch_active | (fetch_complete & (fetch_word >= fetch_need));
    assign absorb       = entry_valid & (~entry_first[entry_slot] | list_fetched);
    // The end is kept 7 above the last weight index, so that the words
    // needed are the end divided by 8.
    assign end_next     = (entry_first[entry_slot] ? 17'(entry_base[entry_slot][2:0]) + 17'd7 : fetch_end)
                        + 17'(entry_targets0[entry_slot]) + 17'(entry_targets1[entry_slot]);
    assign need_next    = end_next[16:3];

    // words still to read
    assign fetch_limit = fetch_complete ? fetch_need : fetch_need + 14'(SPECULATE);
    assign want1       = fetch_active & (fetch_word < fetch_limit);
    assign want2       = fetch_word + 14'd1 < fetch_limit;
    assign fetch_bank1 = fetch_addr[1:0];
    assign fetch_bank2 = fetch_addr[1:0] + 2'd1;
    assign head_bank0  = head_base[4:3];
    assign head_step1  = fetch_bank1 - head_bank0;
    assign head_step2  = fetch_bank2 - head_bank0;
    assign bank1_free  = ~head_valid | (3'(head_step1) >= 3'(HEAD_WORDS));
    assign bank2_free  = ~head_valid | (3'(head_step2) >= 3'(HEAD_WORDS));
    assign tail_room1  = tail_count + tail_in_flight < 4'(TAIL_DEPTH);
    assign tail_room2  = tail_count + tail_in_flight < 4'(TAIL_DEPTH - 1);

    // The list head has the banks first, so a list start never waits.
    assign issue1 = want1 & bank1_free & tail_room1;
    assign issue2 = issue1 & want2 & bank2_free & tail_room2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_read    <= '0;
            entry_write   <= '0;
            fetch_active  <= 1'b0;
        end else begin
            entry_read  <= entry_read + 3'(absorb);
            entry_write <= entry_write + 3'(pair_valid);
            if (absorb & entry_first[entry_slot]) begin
                fetch_active <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (absorb) begin
            fetch_end      <= end_next;
            fetch_need     <= need_next;
            fetch_complete <= entry_last[entry_slot];
        end
        if (absorb & entry_first[entry_slot]) begin
            fetch_word <= 14'(HEAD_WORDS);
            fetch_addr <= entry_base[entry_slot][13:3] + 11'(HEAD_WORDS);
            fetch_tag  <= entry_tag[entry_slot];
        end else if (issue1) begin
            fetch_word <= fetch_word + (issue2 ? 14'd2 : 14'd1);
            fetch_addr <= fetch_addr + (issue2 ? 11'd2 : 11'd1);
        end
    end

    // -----------------------------------------------------------------------
    // Weight bank reads
    // -----------------------------------------------------------------------

    logic [8:0]          head_row;
    logic [8:0]          fetch_row1;
    logic [8:0]          fetch_row2;
    logic [3:0]          read_next;
    logic [8:0]          addr_next [4];
    logic [8:0]          addr_pin  [4];

    // Weight word w is word w[10:2] of bank w[1:0].
    assign head_row   = head_base[13:5];
    assign fetch_row1 = fetch_addr[10:2];
    assign fetch_row2 = fetch_addr[10:2] + 9'(fetch_bank1 == 2'd3);

    always_comb begin
        logic [1:0] step;
        for (int b = 0; b < 4; b++) begin
            step         = 2'(b) - head_bank0;
            read_next[b] = 1'b0;
            addr_next[b] = fetch_row1;
            if (head_valid & (3'(step) < 3'(HEAD_WORDS))) begin
                read_next[b] = 1'b1;
                addr_next[b] = head_row + 9'(2'(b) < head_bank0);
            end else if (issue1 & (fetch_bank1 == 2'(b))) begin
                read_next[b] = 1'b1;
                addr_next[b] = fetch_row1;
            end else if (issue2 & (fetch_bank2 == 2'(b))) begin
                read_next[b] = 1'b1;
                addr_next[b] = fetch_row2;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_read <= '0;
        end else begin
            weight_read <= read_next;
        end
    end

    // bank address registers, no reset
    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (read_next[b]) begin
                addr_pin[b] <= addr_next[b];
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            weight_addr[9*b +: 9] = addr_pin[b];
        end
    end

    // -----------------------------------------------------------------------
    // Read destinations
    // -----------------------------------------------------------------------

    // Stage 0 is the address register, stage 1 the macro and stage 2 the
    // capture register.
    logic                head_stage_valid [3];
    logic [TAG_BITS-1:0] head_stage_tag   [3];
    logic [2:0]          head_stage_low   [3];
    logic [1:0]          head_stage_bank  [3];
    logic                tail_stage_valid [3];
    logic                tail_stage_two   [3];
    logic [1:0]          tail_stage_bank  [3];
    logic [TAG_BITS-1:0] tail_stage_tag   [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 3; s++) begin
                head_stage_valid[s] <= 1'b0;
                tail_stage_valid[s] <= 1'b0;
                tail_stage_two[s]   <= 1'b0;
            end
        end else begin
            head_stage_valid[0] <= head_valid;
            tail_stage_valid[0] <= issue1;
            tail_stage_two[0]   <= issue2;
            for (int s = 1; s < 3; s++) begin
                head_stage_valid[s] <= head_stage_valid[s-1];
                tail_stage_valid[s] <= tail_stage_valid[s-1];
                tail_stage_two[s]   <= tail_stage_two[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        head_stage_tag[0]  <= head_tag;
        head_stage_low[0]  <= head_base[2:0];
        head_stage_bank[0] <= head_bank0;
        tail_stage_bank[0] <= fetch_bank1;
        tail_stage_tag[0]  <= fetch_tag;
        for (int s = 1; s < 3; s++) begin
            head_stage_tag[s]  <= head_stage_tag[s-1];
            head_stage_low[s]  <= head_stage_low[s-1];
            head_stage_bank[s] <= head_stage_bank[s-1];
            tail_stage_bank[s] <= tail_stage_bank[s-1];
            tail_stage_tag[s]  <= tail_stage_tag[s-1];
        end
    end

    logic [3:0]          head_in_flight;

    assign head_in_flight = 4'(head_stage_valid[0]) + 4'(head_stage_valid[1]) + 4'(head_stage_valid[2]);
    assign tail_in_flight = (tail_stage_valid[0] ? (tail_stage_two[0] ? 4'd2 : 4'd1) : 4'd0)
                          + (tail_stage_valid[1] ? (tail_stage_two[1] ? 4'd2 : 4'd1) : 4'd0)
                          + (tail_stage_valid[2] ? (tail_stage_two[2] ? 4'd2 : 4'd1) : 4'd0);

    // -----------------------------------------------------------------------
    // Head and tail queues
    // -----------------------------------------------------------------------

    logic [31:0]         head_data [HEAD_DEPTH][HEAD_WORDS];
    logic [TAG_BITS-1:0] head_entry_tag [HEAD_DEPTH];
    logic [2:0]          head_entry_low [HEAD_DEPTH];
    logic [2:0]          head_read;
    logic [2:0]          head_read1;
    logic [2:0]          head_write;
    logic [2:0]          head_count;
    logic                head_pop;

    logic [31:0]         tail_data [TAIL_DEPTH];
    logic [TAG_BITS-1:0] tail_entry_tag [TAIL_DEPTH];
    logic [3:0]          tail_drop;
    logic [3:0]          tail_read;
    logic [3:0]          tail_write;
    logic [3:0]          tail_held;
    logic [3:0]          tail_taken;
    logic                take;
    logic [2:0]          tail_slot0;
    logic [2:0]          tail_slot1;

    logic [31:0]         bank_data [4];
    logic [1:0]          tail_capture_bank1;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_data[b] = weight_data[32*b +: 32];
        end
    end

    assign tail_capture_bank1 = tail_stage_bank[2] + 2'd1;

    // head queue
    assign head_ready = 4'(head_count) + head_in_flight < 4'(HEAD_DEPTH);
    assign head_read1 = (head_read == 3'(HEAD_DEPTH - 1)) ? 3'd0 : head_read + 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_read  <= '0;
            head_write <= '0;
            head_count <= '0;
        end else begin
            if (head_pop) begin
                head_read <= head_read1;
            end
            if (head_stage_valid[2]) begin
                head_write <= (head_write == 3'(HEAD_DEPTH - 1)) ? 3'd0 : head_write + 3'd1;
            end
            head_count <= head_count + 3'(head_stage_valid[2]) - 3'(head_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (head_stage_valid[2]) begin
            for (int i = 0; i < HEAD_WORDS; i++) begin
                head_data[head_write][i] <= bank_data[head_stage_bank[2] + 2'(i)];
            end
            head_entry_tag[head_write] <= head_stage_tag[2];
            head_entry_low[head_write] <= head_stage_low[2];
        end
    end

    // tail queue
    assign tail_count = tail_write - tail_read;
    assign tail_slot0 = tail_read[2:0];
    assign tail_slot1 = tail_read[2:0] + 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_read  <= '0;
            tail_write <= '0;
        end else begin
            tail_read  <= take ? tail_taken : tail_held;
            if (tail_stage_valid[2]) begin
                tail_write <= tail_write + (tail_stage_two[2] ? 4'd2 : 4'd1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tail_stage_valid[2]) begin
            tail_data[tail_write[2:0]]      <= bank_data[tail_stage_bank[2]];
            tail_entry_tag[tail_write[2:0]] <= tail_stage_tag[2];
        end
        if (tail_stage_valid[2] & tail_stage_two[2]) begin
            tail_data[tail_write[2:0] + 3'd1]      <= bank_data[tail_capture_bank1];
            tail_entry_tag[tail_write[2:0] + 3'd1] <= tail_stage_tag[2];
        end
    end

    // -----------------------------------------------------------------------
    // Group skid
    // -----------------------------------------------------------------------

    // Groups leave the expander on registered room only, so the stall stops
    // at this buffer and the lane register.
    logic [1:0]            skid_read;
    logic [1:0]            skid_write;
    logic [1:0]            skid_count;
    logic                  skid_push;

    logic                  current_valid;
    logic [COUNT_BITS-1:0] current_count;
    logic [10*LANES-1:0]   current_target;
    logic                  current_start;
    logic [TAG_BITS-1:0]   current_tag;
    logic [3:0]            current_ts;

    assign skid_count  = skid_write - skid_read;
    assign group_ready = skid_count != 2'd2;
    assign skid_push   = group_valid & group_ready & ~((skid_count == 2'd0) & take);

    // skid entries
    for (genvar j = 0; j < 2; j++) begin : g_skid
        logic                  entry_clock;
        logic [COUNT_BITS-1:0] count;
        logic [10*LANES-1:0]   target;
        logic                  start;
        logic [TAG_BITS-1:0]   tag;
        logic [3:0]            ts;

        scd_clock_gate u_skid_gate (
            .clk       (clk),
            .enable    (skid_push & (skid_write[0] == 1'(j))),
            .scan_en   (scan_en),
            .gated_clk (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            count  <= group_count;
            target <= group_target;
            start  <= group_start;
            tag    <= group_tag;
            ts     <= group_ts;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_read  <= '0;
            skid_write <= '0;
        end else begin
            skid_read  <= skid_read + 2'(take & (skid_count != 2'd0));
            skid_write <= skid_write + 2'(skid_push);
        end
    end

    // group at the aligner
    always_comb begin
        if (skid_count == 2'd0) begin
            current_count  = group_count;
            current_target = group_target;
            current_start  = group_start;
            current_tag    = group_tag;
            current_ts     = group_ts;
        end else if (skid_read[0]) begin
            current_count  = g_skid[1].count;
            current_target = g_skid[1].target;
            current_start  = g_skid[1].start;
            current_tag    = g_skid[1].tag;
            current_ts     = g_skid[1].ts;
        end else begin
            current_count  = g_skid[0].count;
            current_target = g_skid[0].target;
            current_start  = g_skid[0].start;
            current_tag    = g_skid[0].tag;
            current_ts     = g_skid[0].ts;
        end
    end

    assign current_valid = (skid_count != 2'd0) | group_valid;

    // -----------------------------------------------------------------------
    // Weight pairing
    // -----------------------------------------------------------------------

    // next group's nibble offset and word position
    logic [2:0]          offset;
    logic [2:0]          position;

    logic                head_match0;
    logic                head_match1;
    logic [2:0]          head_slot;
    logic                head_ok;
    logic                tail_ok;
    logic                tail_match0;
    logic                tail_match1;
    logic [2:0]          group_offset;
    logic [2:0]          group_position;
    logic [3:0]          group_end;
    logic                group_span;
    logic [31:0]         weight_low;
    logic [31:0]         weight_high;
    logic [63:0]         weight_window;
    logic                ready;
    logic [2:0]          position_next;
    logic                in_head;
    logic                at_head_end;
    logic [1:0]          head_word;
    logic                tail_used;

    // The modulo leaves the slots unchanged and keeps every read in range.
    assign head_match0 = (head_count != 3'd0) & (head_entry_tag[head_read % 3'(HEAD_DEPTH)] == current_tag);
    assign head_match1 = (head_count > 3'd1) & (head_entry_tag[head_read1 % 3'(HEAD_DEPTH)] == current_tag);
    assign head_slot   = ((current_start & ~head_match0) ? head_read1 : head_read) % 3'(HEAD_DEPTH);
    assign head_ok     = current_start ? (head_match0 | head_match1) : (head_count != 3'd0);

    // At a list start the previous list's head is dropped. The head is found
    // by its tag, because the head queue can hold the heads of later lists.
    assign head_pop = current_valid & current_start & (head_count != 3'd0) & ~head_match0;

    // Tail words of earlier lists are dropped, up to two a cycle.
    // Tags up to half the tag range behind the current list are earlier,
    // and the rest belong to this list or to later ones. A list needs no
    // tail word before its fourth group, which leaves time to drop
    // what the previous list read beyond its end.
    logic [TAG_BITS-1:0] behind0;
    logic [TAG_BITS-1:0] behind1;
    logic                drop0;
    logic                drop1;

    assign behind0   = current_tag - tail_entry_tag[tail_slot0];
    assign behind1   = current_tag - tail_entry_tag[tail_slot1];
    assign drop0     = current_valid & (tail_count != 4'd0) & (behind0 != '0) & (behind0 <= TAG_BITS'(1 << (TAG_BITS - 1)));
    assign drop1     = drop0 & (tail_count > 4'd1) & (behind1 != '0) & (behind1 <= TAG_BITS'(1 << (TAG_BITS - 1)));
    assign tail_drop = 4'(drop0) + 4'(drop1);

    assign tail_match0 = (tail_count != 4'd0) & (tail_entry_tag[tail_slot0] == current_tag);
    assign tail_match1 = (tail_count > 4'd1) & (tail_entry_tag[tail_slot1] == current_tag);

    assign group_offset   = current_start ? head_entry_low[head_slot] : offset;
    assign group_position = current_start ? 3'd0 : position;
    assign in_head        = group_position < 3'(HEAD_WORDS - 1);
    assign at_head_end    = group_position == 3'(HEAD_WORDS - 1);
    assign head_word      = group_position[1:0];
    assign group_end      = 4'(group_offset) + 4'(current_count);
    assign group_span     = group_end > 4'd8;

    // word pair of the group
    always_comb begin
        if (in_head) begin
            tail_ok     = 1'b1;
            weight_low  = head_data[head_slot][head_word];
            weight_high = head_data[head_slot][head_word + 2'd1];
        end else if (at_head_end) begin
            tail_ok     = ~group_span | tail_match0;
            weight_low  = head_data[head_slot][HEAD_WORDS - 1];
            weight_high = tail_data[tail_slot0];
        end else begin
            tail_ok     = tail_match0 & (~group_span | tail_match1);
            weight_low  = tail_data[tail_slot0];
            weight_high = tail_data[tail_slot1];
        end
    end

    assign weight_window = {weight_high, weight_low};
    assign ready         = current_valid & head_ok & tail_ok;
    assign take          = ready & ~stall;
    // Both read pointers are prepared so that the stall only picks one.
    assign tail_used     = ~in_head & ~at_head_end & group_end[3];
    assign tail_held     = tail_read + tail_drop;
    assign tail_taken    = tail_held + 4'(tail_used);
    assign position_next = (group_position == 3'(HEAD_WORDS)) ? group_position : group_position + 3'(group_end[3]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset   <= '0;
            position <= '0;
        end else if (take) begin
            offset   <= group_end[2:0];
            position <= position_next;
        end
    end

    // -----------------------------------------------------------------------
    // Lane register
    // -----------------------------------------------------------------------

    // Valid bits run on the free clock and keep the lanes that were refused.
    // The payload holds during a stall behind the clock gate.
    logic                lane_clock;

    // lane valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= '0;
        end else begin
            for (int k = 0; k < LANES; k++) begin
                lane_valid[k] <= (lane_valid[k] & ~grant[k]) | (take & (COUNT_BITS'(k) < current_count));
            end
        end
    end

    scd_clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (lane_clock)
    );

    // lane payload
    always_ff @(posedge lane_clock) begin
        lane_target <= current_target;
        lane_ts     <= current_ts;
        for (int k = 0; k < LANES; k++) begin
            lane_weight[4*k +: 4] <= weight_window[4*(int'(group_offset) + k) +: 4];
        end
    end

    assign busy = (|lane_valid) | (skid_count != 2'd0) | entry_valid | want1
                | head_stage_valid[0] | head_stage_valid[1] | head_stage_valid[2]
                | tail_stage_valid[0] | tail_stage_valid[1] | tail_stage_valid[2];

endmodule
