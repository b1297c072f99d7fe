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
    output logic [LANE_PAIRS-1:0]      lane_same_bank,
    output logic [4*LANES-1:0]         lane_weight,
    output logic [3:0]                 lane_ts,

    output logic                       busy
);

    localparam int HEAD_DEPTH  = 6;
    localparam int HEAD_WORDS  = 4;
    localparam int TAIL_DEPTH  = 8;
    localparam int TAIL_BITS   = $clog2(TAIL_DEPTH);
    localparam int COUNT_DEPTH = 4;
    localparam int SPECULATE   = 4;

    // set bits of a byte
    function automatic logic [3:0] ones(input logic [7:0] bits);
        logic [3:0] total;
        total = '0;
        for (int i = 0; i < 8; i++) begin
            total = total + 4'(bits[i]);
        end
        return total;
    endfunction

    // set bits of a word from its byte counts
    function automatic logic [5:0] byte_sum(input logic [15:0] counts);
        return (6'(counts[3:0]) + 6'(counts[7:4])) + (6'(counts[11:8]) + 6'(counts[15:12]));
    endfunction

    // -----------------------------------------------------------------------
    // Count queue
    // -----------------------------------------------------------------------

    // Every list word is counted as the expander will expand it, so that the
    // weight words beyond the list head are fetched in order. A run-length
    // word carries its count. A map word is stored as byte counts and summed
    // in the next cycle, which keeps the popcount off the path from the list
    // macros.
    logic [11:0]         entry_targets  [COUNT_DEPTH];
    logic                entry_pending  [COUNT_DEPTH];
    logic                entry_first    [COUNT_DEPTH];
    logic                entry_last     [COUNT_DEPTH];
    logic [TAG_BITS-1:0] entry_tag      [COUNT_DEPTH];
    logic [3:0]          entry_low      [COUNT_DEPTH];
    logic [10:0]         entry_addr     [COUNT_DEPTH];
    logic [2:0]          entry_read;
    logic [1:0]          entry_slot;
    logic [2:0]          entry_write;
    logic [2:0]          entry_count;
    logic [15:0]         bytes0;
    logic [15:0]         bytes1;

    assign entry_count = entry_write - entry_read;
    assign count_space = 3'(COUNT_DEPTH) - entry_count;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bytes0[4*b +: 4] = ones(pair_word0[8*b +: 8]);
            bytes1[4*b +: 4] = ones(pair_word1[8*b +: 8]);
        end
    end

    // -----------------------------------------------------------------------
    // Map word sums
    // -----------------------------------------------------------------------

    // Map word k has a window only while k is at most the number of set mask
    // bits. The mask emits nothing, and in the first pair of a list it is
    // word 1, behind the first map word. The byte counts of the last pair
    // are also kept beside the adders, which spares them a choice of entry.
    logic                sum_valid;
    logic [1:0]          sum_slot;
    logic [15:0]         sum_bytes0;
    logic [15:0]         sum_bytes1;
    logic                sum_two;
    logic                sum_first;
    logic [5:0]          sum_index;
    logic [5:0]          word0_sum;
    logic [5:0]          word1_sum;
    logic [5:0]          mask_sum;
    logic [5:0]          mask_count;
    logic                listed0;
    logic                listed1;
    logic [6:0]          sum_targets;

    assign word0_sum    = byte_sum(sum_bytes0);
    assign word1_sum    = byte_sum(sum_bytes1);
    assign mask_sum     = sum_two ? word1_sum : word0_sum;
    assign listed0      = sum_first ? (sum_two & (mask_sum != 6'd0)) : (sum_index <= mask_count);
    assign listed1      = ~sum_first & sum_two & (sum_index + 6'd1 <= mask_count);
    assign sum_targets  = (listed0 ? 7'(word0_sum) : 7'd0) + (listed1 ? 7'(word1_sum) : 7'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= pair_valid & pair_bitmap;
        end
    end

    always_ff @(posedge clk) begin
        sum_slot   <= entry_write[1:0];
        sum_bytes0 <= bytes0;
        sum_bytes1 <= bytes1;
        sum_two    <= pair_two;
        sum_first  <= pair_first;
        sum_index  <= pair_index;
        if (sum_valid & sum_first) begin
            mask_count <= mask_sum;
        end
    end

    // A map word pair is summed in the cycle after it arrives, when the next
    // pair is already being written into another entry.
    always_ff @(posedge clk) begin
        for (int e = 0; e < COUNT_DEPTH; e++) begin
            if (pair_valid & (entry_write[1:0] == 2'(e))) begin
                entry_pending[e] <= pair_bitmap;
            end else if (sum_valid & (sum_slot == 2'(e))) begin
                entry_pending[e] <= 1'b0;
            end
        end
    end

    // entry write, with the targets of both words added
    logic [10:0]         pair_targets0;
    logic [10:0]         pair_targets1;

    assign pair_targets0 = pair_word0[COUNT_LSB +: 11];
    assign pair_targets1 = pair_two ? pair_word1[COUNT_LSB +: 11] : 11'd0;

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            entry_targets[entry_write[1:0]]  <= 12'(pair_targets0) + 12'(pair_targets1);
            entry_first[entry_write[1:0]]    <= pair_first;
            entry_last[entry_write[1:0]]     <= pair_last;
            entry_tag[entry_write[1:0]]      <= pair_tag;
            entry_low[entry_write[1:0]]      <= 4'(pair_base[2:0]) + 4'd7;
            entry_addr[entry_write[1:0]]     <= pair_base[13:3] + 11'(HEAD_WORDS);
        end
        if (sum_valid) begin
            entry_targets[sum_slot] <= 12'(sum_targets);
        end
    end

    // -----------------------------------------------------------------------
    // Fetch sequencer
    // -----------------------------------------------------------------------

    // The first HEAD_WORDS words of a list are read as its head when the list
    // starts. The sequencer reads the rest as the counts arrive, and up to
    // SPECULATE words further while the list is not fully counted, because
    // the counts come no earlier than the expander gets the words. A list
    // takes over the sequencer in the cycle in which the one before it is
    // fully counted and read, and reads its first words beyond the head in
    // that same cycle. The entry counted in a cycle already steers that
    // cycle's reads. Words read beyond the end of a list are dropped at the
    // aligner.
    localparam logic signed [17:0] AHEAD1 = 18'sd8 - 18'sd8 * SPECULATE;
    localparam logic signed [17:0] AHEAD2 = 18'sd16 - 18'sd8 * SPECULATE;

    logic                fetch_active;
    logic                fetch_complete;
    logic signed [17:0]  fetch_left;
    logic [10:0]         fetch_addr;
    logic [TAG_BITS-1:0] fetch_tag;

    logic                entry_valid;
    logic                fetch_done;
    logic                absorb;
    logic                switching;
    logic signed [17:0]  left_start;
    logic signed [17:0]  left_more;
    logic signed [17:0]  left_now;
    logic                complete_now;
    logic                needed1;
    logic                needed2;
    logic                want1;
    logic                want2;
    logic [10:0]         issue_addr;
    logic [10:0]         issue_addr1;
    logic [10:0]         issue_addr2;
    logic [10:0]         pick_addr;
    logic [1:0]          issue_bank1;
    logic [1:0]          issue_bank2;
    logic [TAG_BITS-1:0] issue_tag;
    logic                tail_room1;
    logic                tail_room2;
    logic                free1;
    logic                free2;
    logic [1:0]          freed;
    logic                issue1;
    logic                issue2;
    logic [TAIL_BITS:0]  tail_count;
    logic [TAIL_BITS:0]  tail_issued;
    logic [TAIL_BITS:0]  tail_read;
    logic [TAIL_BITS:0]  tail_reserved;

    assign entry_valid = (entry_count != 3'd0) & ~entry_pending[entry_slot];
    assign entry_slot  = entry_read[1:0];
    assign fetch_done  = ~fetch_active | (fetch_complete & (fetch_left < 18'sd8));
    assign absorb      = entry_valid & (~entry_first[entry_slot] | fetch_done);
    assign switching   = absorb & entry_first[entry_slot];

    // The weights counted from the next word to read on are kept 7 above,
    // so that the words still needed are this count divided by 8. It goes
    // below zero while words are read ahead of the count.
    assign left_start   = $signed(18'(entry_low[entry_slot])) + $signed(18'(entry_targets[entry_slot])) - 18'sd8 * HEAD_WORDS;
    assign left_more    = fetch_left + $signed(18'(entry_targets[entry_slot]));
    assign left_now     = switching ? left_start : absorb ? left_more : fetch_left;
    assign complete_now = absorb ? entry_last[entry_slot] : fetch_complete;

    // words still to read
    assign needed1 = left_now >= 18'sd8;
    assign needed2 = left_now >= 18'sd16;
    assign want1   = (fetch_active | switching) & (needed1 | (~complete_now & (left_now >= AHEAD1)));
    assign want2   = needed2 | (~complete_now & (left_now >= AHEAD2));

    always_comb begin
        if (switching) begin
            issue_addr  = pick_addr;
            issue_addr1 = pick_addr + 11'd1;
            issue_addr2 = pick_addr + 11'd2;
            issue_tag   = entry_tag[entry_slot];
        end else begin
            issue_addr  = fetch_addr;
            issue_addr1 = fetch_addr + 11'd1;
            issue_addr2 = fetch_addr + 11'd2;
            issue_tag   = fetch_tag;
        end
    end

    // The addresses after one and two reads are formed beside each source,
    // so that the choice of list comes after the adders. Tail words read and
    // not yet used or dropped are the difference of two registered counts.
    assign pick_addr     = entry_addr[entry_slot];
    assign issue_bank1   = issue_addr[1:0];
    assign issue_bank2   = issue_addr1[1:0];
    assign tail_reserved = tail_issued - tail_read;
    assign tail_room1    = tail_reserved < (TAIL_BITS+1)'(TAIL_DEPTH);
    assign tail_room2    = tail_reserved < (TAIL_BITS+1)'(TAIL_DEPTH - 1);
    assign free1         = want1 & tail_room1;
    assign free2         = free1 & want2 & tail_room2;
    assign freed         = 2'(free1) + 2'(free2);

    // -----------------------------------------------------------------------
    // Read order
    // -----------------------------------------------------------------------

    // A head takes every bank. A head that meets a tail read waits in a hold
    // queue, and its list can still start on time from the capture register
    // after one cycle of waiting. A word that the counted targets need goes
    // ahead of held heads, because the group that uses it comes before the
    // first group of any later list, but never ahead of the head of its own
    // list. A word read ahead of the count goes first only while no head is
    // held. Heads are numbered in the order of the list sequencer's tags.
    logic                tail_first;
    logic                own_head;
    logic                head_go;
    logic [13:0]         go_base;
    logic [TAG_BITS-1:0] head_tag;
    logic [1:0]          hold_valid;
    logic [1:0]          hold_valid_next;
    logic [1:0]          hold_count;
    logic                hold_shift;
    logic [13:0]         hold_base [2];

    assign own_head   = head_tag == issue_tag;
    assign tail_first = free1 & (~hold_valid[0] | (needed1 & ~own_head));
    assign issue1     = tail_first;
    assign issue2     = free2 & tail_first;
    assign head_go    = ~tail_first & (hold_valid[0] | head_valid);
    assign go_base    = hold_valid[0] ? hold_base[0] : head_base;

    // held heads, oldest first, with a new one behind them
    assign hold_shift      = head_go & hold_valid[0];
    assign hold_count      = 2'(hold_valid[0]) + 2'(hold_valid[1]);
    assign hold_valid_next = hold_shift    ? {hold_valid[1] & head_valid, hold_valid[1] | head_valid}
                           : hold_valid[0] ? {hold_valid[1] | head_valid, 1'b1}
                           :                 {1'b0, head_valid & ~head_go};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= '0;
            head_tag   <= '0;
        end else begin
            hold_valid <= hold_valid_next;
            if (head_go) begin
                head_tag <= head_tag + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (hold_shift) begin
            hold_base[0] <= hold_valid[1] ? hold_base[1] : head_base;
            hold_base[1] <= head_base;
        end else begin
            if (~hold_valid[0]) begin
                hold_base[0] <= head_base;
            end
            if (~hold_valid[1]) begin
                hold_base[1] <= head_base;
            end
        end
    end

    // fetch state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_read   <= '0;
            entry_write  <= '0;
            fetch_active <= 1'b0;
        end else begin
            entry_read  <= entry_read + 3'(absorb);
            entry_write <= entry_write + 3'(pair_valid);
            if (switching) begin
                fetch_active <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (absorb) begin
            fetch_complete <= entry_last[entry_slot];
        end
        if (switching) begin
            fetch_tag <= entry_tag[entry_slot];
        end
        fetch_left <= left_now - (~tail_first ? 18'sd0 : free2 ? 18'sd16 : 18'sd8);
        fetch_addr <= ~tail_first ? issue_addr : free2 ? issue_addr2 : issue_addr1;
    end

    // -----------------------------------------------------------------------
    // Weight bank reads
    // -----------------------------------------------------------------------

    logic [1:0]          head_bank0;
    logic [8:0]          head_row;
    logic [8:0]          issue_row1;
    logic [8:0]          issue_row2;
    logic [3:0]          read_next;
    logic [8:0]          addr_next [4];
    logic [8:0]          addr_pin  [4];

    // Weight word w is word w[10:2] of bank w[1:0].
    assign head_bank0 = go_base[4:3];
    assign head_row   = go_base[13:5];
    assign issue_row1 = issue_addr[10:2];
    assign issue_row2 = issue_addr1[10:2];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            read_next[b] = head_go | (issue1 & (issue_bank1 == 2'(b))) | (issue2 & (issue_bank2 == 2'(b)));
            if (head_go) begin
                addr_next[b] = head_row + 9'(2'(b) < head_bank0);
            end else if (issue_bank1 == 2'(b)) begin
                addr_next[b] = issue_row1;
            end else begin
                addr_next[b] = issue_row2;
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
            head_stage_valid[0] <= head_go;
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
        head_stage_low[0]  <= go_base[2:0];
        head_stage_bank[0] <= head_bank0;
        tail_stage_bank[0] <= issue_bank1;
        tail_stage_tag[0]  <= issue_tag;
        for (int s = 1; s < 3; s++) begin
            head_stage_low[s]  <= head_stage_low[s-1];
            head_stage_bank[s] <= head_stage_bank[s-1];
            tail_stage_bank[s] <= tail_stage_bank[s-1];
            tail_stage_tag[s]  <= tail_stage_tag[s-1];
        end
    end

    logic [3:0]          head_in_flight;

    assign head_in_flight = 4'(head_stage_valid[0]) + 4'(head_stage_valid[1]) + 4'(head_stage_valid[2]);

    // -----------------------------------------------------------------------
    // Group skid
    // -----------------------------------------------------------------------

    // Groups leave the expander on registered room only, so the stall stops
    // at this buffer and the lane register. A group that is not taken waits
    // in the skid entry while the expander holds the next one. A copy of the
    // skid state selects the count, start and valid of the group, so that
    // the stall does not wait for the select to reach the whole payload.
    logic                  take;
    logic                  skid_clock;
    logic                  skid_full;
    logic                  skid_lead;
    logic                  skid_push;
    logic                  skid_full_next;

    logic [COUNT_BITS-1:0] skid_count;
    logic [10*LANES-1:0]   skid_target;
    logic                  skid_start;
    logic [TAG_BITS-1:0]   skid_tag;
    logic [3:0]            skid_ts;

    logic                  current_valid;
    logic [COUNT_BITS-1:0] current_count;
    logic [10*LANES-1:0]   current_target;
    logic                  current_start;
    logic [TAG_BITS-1:0]   current_tag;
    logic [3:0]            current_ts;

    assign group_ready    = ~skid_full;
    assign skid_push      = group_valid & ~skid_full & ~take;
    assign skid_full_next = skid_full ? ~take : skid_push;

    scd_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_push),
        .scan_en   (scan_en),
        .gated_clk (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
        skid_count  <= group_count;
        skid_target <= group_target;
        skid_start  <= group_start;
        skid_tag    <= group_tag;
        skid_ts     <= group_ts;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_full <= 1'b0;
            skid_lead <= 1'b0;
        end else begin
            skid_full <= skid_full_next;
            skid_lead <= skid_full_next;
        end
    end

    // group at the aligner
    assign current_valid  = skid_lead | group_valid;
    assign current_count  = skid_lead ? skid_count : group_count;
    assign current_start  = skid_lead ? skid_start : group_start;
    assign current_target = skid_full ? skid_target : group_target;
    assign current_tag    = skid_full ? skid_tag : group_tag;
    assign current_ts     = skid_full ? skid_ts : group_ts;

    // -----------------------------------------------------------------------
    // Head and tail queues
    // -----------------------------------------------------------------------

    // Heads arrive in list order and every list sends at least one group, so
    // the head of the list being aligned is always the oldest entry, and it
    // is dropped when the next list starts. The read pointers and the word
    // position and offset have copies that steer only the weight word
    // multiplexers, so that the stall logic keeps its own short wires.
    logic [31:0]         head_data [HEAD_DEPTH][HEAD_WORDS];
    logic [2:0]          head_entry_low [HEAD_DEPTH];
    logic [2:0]          head_read;
    logic [2:0]          head_read1;
    logic [2:0]          head_next;
    logic [2:0]          window_head_read;
    logic [2:0]          window_head_read1;
    logic [2:0]          window_start_slot;
    logic [2:0]          head_count_up;
    logic [2:0]          head_count_down;
    logic [2:0]          head_count_next;
    logic                head_held_next;
    logic [3:0]          head_claimed;
    logic                head_ready_next;
    logic [2:0]          head_write;
    logic [2:0]          head_count;
    logic                head_held;
    logic                head_pop;
    logic [2:0]          start_slot;
    logic                start_queued;
    logic                window_queued;
    logic                start_ok;

    logic [31:0]         tail_data [TAIL_DEPTH];
    logic [TAG_BITS-1:0] tail_entry_tag [TAIL_DEPTH];
    logic [TAIL_BITS:0]  tail_read_next;
    logic [TAIL_BITS-1:0] window_tail_slot0;
    logic [TAIL_BITS-1:0] window_tail_slot1;
    logic [TAIL_BITS:0]  tail_write;
    logic [TAIL_BITS:0]  tail_held;
    logic [TAIL_BITS:0]  tail_taken;
    logic [TAIL_BITS-1:0] tail_slot0;
    logic [TAIL_BITS-1:0] tail_slot1;
    logic [TAIL_BITS-1:0] tail_write_slot;

    logic [31:0]         bank_data [4];
    logic [1:0]          tail_capture_bank1;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_data[b] = weight_data[32*b +: 32];
        end
    end

    assign tail_capture_bank1 = tail_stage_bank[2] + 2'd1;

    // head queue, with its room registered for the list sequencer
    assign head_read1        = (head_read == 3'(HEAD_DEPTH - 1)) ? 3'd0 : head_read + 3'd1;
    assign head_next         = head_pop ? head_read1 : head_read;
    assign start_slot        = head_held ? head_read1 : head_read;
    assign start_queued      = head_count > 3'(head_held);
    assign start_ok          = start_queued | head_stage_valid[2];
    assign window_head_read1 = (window_head_read == 3'(HEAD_DEPTH - 1)) ? 3'd0 : window_head_read + 3'd1;
    assign window_start_slot = head_held ? window_head_read1 : window_head_read;

    assign head_count_up   = head_count + 3'(head_stage_valid[2]);
    assign head_count_down = head_count_up - 3'd1;
    assign head_count_next = head_pop ? head_count_down : head_count_up;
    assign head_held_next  = head_held | (take & current_start);
    assign head_claimed    = 4'(head_count) + head_in_flight + 4'(hold_count);
    assign head_ready_next = head_pop ? (~head_valid | (head_claimed < 4'(HEAD_DEPTH)))
                                      : (head_claimed + 4'(head_valid) < 4'(HEAD_DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_read        <= '0;
            window_head_read <= '0;
            head_write       <= '0;
            head_count       <= '0;
            head_held        <= 1'b0;
            window_queued    <= 1'b0;
            head_ready       <= 1'b1;
        end else begin
            head_read        <= head_next;
            window_head_read <= head_next;
            head_ready       <= head_ready_next & ~hold_valid_next[1];
            if (head_stage_valid[2]) begin
                head_write <= (head_write == 3'(HEAD_DEPTH - 1)) ? 3'd0 : head_write + 3'd1;
            end
            head_count       <= head_count_next;
            head_held        <= head_held_next;
            window_queued    <= head_count_next > 3'(head_held_next);
        end
    end

    // The modulo leaves the slots unchanged and keeps every access in range.
    always_ff @(posedge clk) begin
        if (head_stage_valid[2]) begin
            for (int i = 0; i < HEAD_WORDS; i++) begin
                head_data[head_write % 3'(HEAD_DEPTH)][i] <= bank_data[head_stage_bank[2] + 2'(i)];
            end
            head_entry_low[head_write % 3'(HEAD_DEPTH)] <= head_stage_low[2];
        end
    end

    // tail queue
    assign tail_count        = tail_write - tail_read;
    assign tail_slot0        = tail_read[TAIL_BITS-1:0];
    assign tail_slot1        = tail_slot0 + 1'b1;
    assign tail_write_slot   = tail_write[TAIL_BITS-1:0];
    assign window_tail_slot1 = window_tail_slot0 + 1'b1;
    assign tail_read_next    = take ? tail_taken : tail_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_read         <= '0;
            window_tail_slot0 <= '0;
            tail_write        <= '0;
        end else begin
            tail_read         <= tail_read_next;
            window_tail_slot0 <= tail_read_next[TAIL_BITS-1:0];
            if (tail_stage_valid[2]) begin
                tail_write <= tail_write + (tail_stage_two[2] ? (TAIL_BITS+1)'(2) : (TAIL_BITS+1)'(1));
            end
        end
    end

    // The tail words read so far are counted apart from the queue pointers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_issued <= '0;
        end else if (tail_first) begin
            tail_issued <= tail_issued + (TAIL_BITS+1)'(freed);
        end
    end

    always_ff @(posedge clk) begin
        if (tail_stage_valid[2]) begin
            tail_data[tail_write_slot]      <= bank_data[tail_stage_bank[2]];
            tail_entry_tag[tail_write_slot] <= tail_stage_tag[2];
        end
        if (tail_stage_valid[2] & tail_stage_two[2]) begin
            tail_data[tail_write_slot + 1'b1]      <= bank_data[tail_capture_bank1];
            tail_entry_tag[tail_write_slot + 1'b1] <= tail_stage_tag[2];
        end
    end

    // -----------------------------------------------------------------------
    // Weight pairing
    // -----------------------------------------------------------------------

    // Offset and word position of the next group of the list being aligned,
    // and the tag of that list.
    logic [2:0]          offset;
    logic [2:0]          position;
    logic [2:0]          window_offset;
    logic [2:0]          window_position;
    logic [TAG_BITS-1:0] active_tag;

    // Tail words of earlier lists are dropped, up to four a cycle. Tags up to
    // half the tag range behind the list being aligned are earlier, and the
    // rest belong to it or to later lists. A list needs no tail word before
    // its fourth group, and the two cycles after its first group drop up to
    // eight words, which is the whole tail queue. Whether each tail word
    // belongs to the list being aligned or to an earlier one is registered:
    // a word is compared as it is written, and every word again when a list
    // starts.
    localparam int DROP_WORDS = 4;

    logic                tail_same [TAIL_DEPTH];
    logic                tail_old  [TAIL_DEPTH];
    logic                switch_list;
    logic [DROP_WORDS-1:0] drop;
    logic                tail_match0;
    logic                tail_match1;

    function automatic logic earlier(input logic [TAG_BITS-1:0] list, input logic [TAG_BITS-1:0] tag);
        logic [TAG_BITS-1:0] behind;
        behind = list - tag;
        return (behind != '0) & (behind <= TAG_BITS'(1 << (TAG_BITS - 1)));
    endfunction

    assign switch_list = take & current_start;

    always_ff @(posedge clk) begin
        logic [TAG_BITS-1:0] tag;
        for (int i = 0; i < TAIL_DEPTH; i++) begin
            tag = tail_entry_tag[i];
            if (tail_stage_valid[2] & ((tail_write_slot == TAIL_BITS'(i)) | (tail_stage_two[2] & (tail_write_slot + 1'b1 == TAIL_BITS'(i))))) begin
                tag = tail_stage_tag[2];
            end
            tail_same[i] <= switch_list ? (tag == current_tag) : (tag == active_tag);
            tail_old[i]  <= switch_list ? earlier(current_tag, tag) : earlier(active_tag, tag);
        end
    end

    // old words at the front of the queue
    always_comb begin
        drop[0] = (tail_count != '0) & tail_old[tail_slot0];
        for (int k = 1; k < DROP_WORDS; k++) begin
            drop[k] = drop[k-1] & (tail_count > (TAIL_BITS+1)'(k)) & tail_old[tail_slot0 + TAIL_BITS'(k)];
        end
    end

    // The dropped words are a run from the front, so the read pointer after
    // them is picked from fixed increments rather than added, which keeps an
    // adder off the path.
    always_comb begin
        tail_held = tail_read;
        for (int k = 0; k < DROP_WORDS; k++) begin
            if (drop[k]) begin
                tail_held = tail_read + (TAIL_BITS+1)'(k + 1);
            end
        end
    end

    assign tail_match0 = (tail_count != '0) & tail_same[tail_slot0];
    assign tail_match1 = (tail_count > 1) & tail_same[tail_slot1];

    // Both the start of a new list and the next group of the list being
    // aligned are prepared from registers alone. The group at the aligner
    // then only picks one of the two and compares its count with the room
    // left in the current weight word.
    logic [2:0]          start_offset;
    logic [3:0]          start_room;
    logic [63:0]         start_window;
    logic                in_head;
    logic                at_head_end;
    logic                beyond_head;
    logic [3:0]          same_room;
    logic [63:0]         same_window;
    logic [2:0]          position_up;
    logic                same_ok;
    logic                same_span_ok;

    assign start_offset = start_queued ? head_entry_low[start_slot % 3'(HEAD_DEPTH)] : head_stage_low[2];
    assign start_room   = 4'd8 - 4'(start_offset);
    assign start_window = window_queued ? {head_data[window_start_slot % 3'(HEAD_DEPTH)][1], head_data[window_start_slot % 3'(HEAD_DEPTH)][0]}
                                       : {bank_data[head_stage_bank[2] + 2'd1], bank_data[head_stage_bank[2]]};

    assign in_head      = position < 3'(HEAD_WORDS - 1);
    assign at_head_end  = position == 3'(HEAD_WORDS - 1);
    assign beyond_head  = position > 3'(HEAD_WORDS - 1);
    assign same_room    = 4'd8 - 4'(offset);
    assign position_up  = beyond_head ? position : position + 3'd1;
    assign same_ok      = ~beyond_head | tail_match0;
    assign same_span_ok = in_head | (tail_match0 & (at_head_end | tail_match1));

    always_comb begin
        if (window_position < 3'(HEAD_WORDS - 1)) begin
            same_window = {head_data[window_head_read % 3'(HEAD_DEPTH)][window_position[1:0] + 2'd1],
                           head_data[window_head_read % 3'(HEAD_DEPTH)][window_position[1:0]]};
        end else if (window_position == 3'(HEAD_WORDS - 1)) begin
            same_window = {tail_data[window_tail_slot0], head_data[window_head_read % 3'(HEAD_DEPTH)][HEAD_WORDS - 1]};
        end else begin
            same_window = {tail_data[window_tail_slot1], tail_data[window_tail_slot0]};
        end
    end

    // A group reaches the next word when its count fills the room left, and
    // needs that word when it passes the room.
    logic [3:0]          room;
    logic                reach;
    logic                span;
    logic                ready;

    assign room     = current_start ? start_room : same_room;
    assign reach    = 4'(current_count) >= room;
    assign span     = 4'(current_count) > same_room;
    assign ready    = current_valid & (current_start ? start_ok : (span ? same_span_ok : same_ok));
    assign take     = ready & ~stall;
    assign head_pop = take & current_start & head_held;

    // group weights and the next position
    logic [2:0]          group_offset;
    logic [2:0]          offset_next;
    logic [2:0]          position_next;
    logic                tail_used;

    assign group_offset  = current_start ? start_offset : offset;
    assign offset_next   = group_offset + 3'(current_count);
    assign position_next = current_start ? 3'(reach) : reach ? position_up : position;

    // Both read pointers are prepared so that the stall only picks one.
    assign tail_used  = ~current_start & beyond_head & reach;
    assign tail_taken = tail_held + (TAIL_BITS+1)'(tail_used);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset          <= '0;
            position        <= '0;
            window_offset   <= '0;
            window_position <= '0;
            active_tag      <= '1;
        end else if (take) begin
            offset          <= offset_next;
            position        <= position_next;
            window_offset   <= offset_next;
            window_position <= position_next;
            if (switch_list) begin
                active_tag <= current_tag;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Lane register
    // -----------------------------------------------------------------------

    // Valid bits run on the free clock and keep the lanes that were refused.
    // The payload holds during a stall behind the clock gate. The lane
    // register holds the group's two weight words and its offset, and the
    // weights are shifted out behind it, beside the collision check.
    logic                lane_clock;
    logic [63:0]         lane_window;
    logic [2:0]          lane_offset;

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

    // lane payload, and for each lower lane j whether it shares the bank of
    // lane k
    always_ff @(posedge lane_clock) begin
        lane_target <= current_target;
        for (int k = 1; k < LANES; k++) begin
            for (int j = 0; j < k; j++) begin
                lane_same_bank[k * (k - 1) / 2 + j] <= current_target[10*j +: 4] == current_target[10*k +: 4];
            end
        end
        lane_ts     <= current_ts;
        lane_window <= current_start ? start_window : same_window;
        lane_offset <= ~current_start ? window_offset
                     : window_queued  ? head_entry_low[window_start_slot % 3'(HEAD_DEPTH)]
                     :                  head_stage_low[2];
    end

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            lane_weight[4*k +: 4] = lane_window[4*(int'(lane_offset) + k) +: 4];
        end
    end

    assign busy = (|lane_valid) | skid_full | (entry_count != 3'd0) | ~fetch_done | hold_valid[0]
                | head_stage_valid[0] | head_stage_valid[1] | head_stage_valid[2]
                | tail_stage_valid[0] | tail_stage_valid[1] | tail_stage_valid[2];

endmodule
