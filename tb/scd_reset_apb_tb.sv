// ===========================================================================
// scd_reset_apb_tb.sv : APB reset alone amid transfers and traffic
// ===========================================================================

`timescale 1ns/1ps

module scd_reset_apb_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  // Clocks
  localparam realtime CLK_PERIOD         = 12.5;
  localparam realtime PCLK_PERIOD        = 40.0;
  localparam realtime PCLK_PHASE         = 7.31;
  localparam realtime DRIVE_DELAY        = 1.0;
  localparam realtime EDGE_MARGIN        = 0.1;

  // Sweep
  localparam int      PHASES             = 16;
  localparam int      PASSES             = 2;
  localparam int      KINDS              = 2;
  localparam int      ROUNDS             = PHASES * PASSES * KINDS;
  localparam realtime PHASE_FIRST        = 0.4;
  localparam realtime FALL_FIRST         = 2.3;
  localparam realtime FALL_STEP          = 19.1;
  localparam realtime ENDING_FIRST       = 1.3;
  localparam realtime ENDING_STEP        = 2.35;
  localparam realtime RISE_FIRST         = 1.7;
  localparam realtime RISE_STEP          = 2.35;
  localparam realtime RISE_SHIFT         = 0.6;
  localparam int      WIDTHS             = 4;
  localparam realtime MIN_WIDTH [WIDTHS] = '{3.1, 19.7, 57.3, 131.3};

  // APB bounds in pclk cycles
  localparam int      NORMAL_LIMIT       = 16;
  localparam int      RESET_LIMIT        = 24;
  localparam int      APB_LIMIT          = 64;
  localparam int      IDLE_POLLS         = 40;

  // Traffic
  localparam int      BANKS              = 16;
  localparam int      READY_PERCENT      = 60;
  localparam int      BACKLOG_MIN        = 64;
  localparam int      STALL_CYCLES       = 16;
  localparam int      BUILD_CYCLES       = 4000;
  localparam int      RUN_CYCLES         = 40;
  localparam int      DRAIN_CYCLES       = 8000;
  localparam int      MAX_ERRORS         = 20;

  localparam logic [15:0] A_CTRL       = 16'h4000;
  localparam logic [15:0] A_STATUS     = 16'h4004;
  localparam logic [15:0] A_SPIKES     = 16'h4008;
  localparam logic [15:0] A_UPDATES    = 16'h400C;
  localparam logic [15:0] A_COLLISIONS = 16'h4010;
  localparam logic [15:0] A_FULLSTALLS = 16'h4014;
  localparam logic [15:0] A_INSTALLS   = 16'h4018;

  localparam int          COUNTERS = 5;
  localparam logic [15:0] COUNTER_ADDR [COUNTERS] = '{A_SPIKES, A_UPDATES, A_COLLISIONS, A_FULLSTALLS, A_INSTALLS};

  // Word numbers: descriptors 0 to 1023, list words 1024 to 2047, weight
  // words 2048 to 4095, at byte address 4 times the number.
  localparam int L_WORD = 1024;
  localparam int W_WORD = 2048;

  // Round kinds
  localparam int KIND_TRAFFIC = 0;
  localparam int KIND_WRITE   = 1;

  // Spike sources and their lists
  localparam int SOURCE_COUNT = 8;
  localparam int SOURCES     [SOURCE_COUNT] = '{9, 100, 203, 300, 417, 600, 811, 1000};
  localparam int LIST_LENGTH [SOURCE_COUNT] = '{3, 2, 3, 2, 3, 3, 2, 3};
  localparam int LIST_FIRST   = 200;
  localparam int LIST_STRIDE  = 4;
  localparam int WEIGHT_FIRST = 4100;
  localparam int WEIGHT_STEP  = 37;

  // Filler blocks, written at load and targeted by the abandoned writes
  localparam int FILL_COUNT = 3;
  localparam int FILL_FIRST [FILL_COUNT] = '{940, L_WORD + 940, W_WORD + 1900};
  localparam int FILL_SIZE  [FILL_COUNT] = '{16, 16, 32};

  // =========================================================================
  // Clocks
  // =========================================================================

  logic    clk          = 1'b0;
  logic    pclk         = 1'b0;
  realtime pclk_stretch = 0.0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // One stretched low phase moves the next rising edge of pclk to a chosen
  // phase of clk.
  initial begin
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = 1'b1;
      #(PCLK_PERIOD / 2.0) pclk = 1'b0;
      if (pclk_stretch > 0.0) #(pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  // Time since the last rising edge of clk, the first being at 6.25 ns
  function automatic realtime clk_phase(input realtime at);
    realtime shifted = at - CLK_PERIOD / 2.0;
    return shifted - CLK_PERIOD * $floor(shifted / CLK_PERIOD);
  endfunction

  function automatic realtime clear_of_clk(input realtime at);
    realtime moved = at;
    while (clk_phase(moved) < EDGE_MARGIN || clk_phase(moved) > CLK_PERIOD - EDGE_MARGIN)
      moved += 2.0 * EDGE_MARGIN;
    return moved;
  endfunction

  function automatic realtime abs_time(input realtime value);
    return value < 0.0 ? -value : value;
  endfunction

  // =========================================================================
  // Device under test
  // =========================================================================

  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;
  logic        spk_valid   = 1'b0;
  logic [9:0]  spk_src     = '0;
  logic [3:0]  spk_ts      = '0;
  logic        spk_ready;
  logic [15:0] bank_valid;
  logic [95:0] bank_index;
  logic [63:0] bank_weight;
  logic [63:0] bank_ts;
  logic [15:0] bank_ready  = '1;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [15:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  scd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .spk_valid   (spk_valid),
    .spk_src     (spk_src),
    .spk_ts      (spk_ts),
    .spk_ready   (spk_ready),
    .bank_valid  (bank_valid),
    .bank_index  (bank_index),
    .bank_weight (bank_weight),
    .bank_ts     (bank_ts),
    .bank_ready  (bank_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Errors
  // =========================================================================

  int errors    = 0;
  int round_now = -1;

  function automatic void fail(input string text);
    string where = round_now < 0 ? "" : $sformatf("round %0d, ", round_now);
    errors++;
    if (errors <= MAX_ERRORS) $error("ERROR at %0.3f ns: %s%s", $realtime, where, text);
  endfunction

  // =========================================================================
  // Random numbers
  // =========================================================================

  logic [31:0] random_state = 32'h5CD0_A9B1;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // =========================================================================
  // Tables
  // =========================================================================

  logic [31:0] shadow    [int];
  logic [31:0] shadow_or [int];
  int          loaded    [$];

  function automatic logic [3:0] weight_value(input int index);
    return 4'((7 * index + 2) % 16);
  endfunction

  function automatic void set_word(input int word, input logic [31:0] value);
    if (!shadow.exists(word)) loaded.push_back(word);
    shadow[word] = value;
  endfunction

  // Segments hold 6 to 17 targets, so that a few spikes fill the queues.
  function automatic void build_tables();
    for (int k = 0; k < SOURCE_COUNT; k++) begin
      int list_base   = LIST_FIRST + LIST_STRIDE * k;
      int weight_base = WEIGHT_FIRST + WEIGHT_STEP * k;
      int targets     = 0;

      set_word(SOURCES[k], {1'b0, 1'b0, 6'(LIST_LENGTH[k]), 10'(list_base), 14'(weight_base)});
      for (int w = 0; w < LIST_LENGTH[k]; w++) begin
        int first = (211 * k + 83 * w + 17) % 1024;
        int count = 6 + (5 * k + 3 * w) % 12;

        set_word(L_WORD + list_base + w, {11'd0, 11'(count), 10'(first)});
        targets += count;
      end
      for (int j = 0; j < targets; j++) begin
        int          word = (weight_base + j) / 8;
        logic [31:0] packed_weights;

        for (int n = 0; n < 8; n++) packed_weights[4 * n +: 4] = weight_value(8 * word + n);
        if (!shadow.exists(W_WORD + word)) set_word(W_WORD + word, packed_weights);
      end
    end

    for (int f = 0; f < FILL_COUNT; f++)
      for (int i = 0; i < FILL_SIZE[f]; i++) set_word(FILL_FIRST[f] + i, random32());
  endfunction

  // =========================================================================
  // Expected updates
  // =========================================================================

  typedef struct {
    int         spike;
    int         source;
    logic [5:0] index;
    logic [3:0] weight;
    logic [3:0] ts;
  } update_t;

  update_t expected [BANKS][$];
  longint  updates_expected = 0;
  longint  updates_seen     = 0;

  function automatic void expect_spike(input int spike, input int source, input logic [3:0] ts);
    logic [31:0] descriptor  = shadow[source];
    int          weight_base = int'(descriptor[13:0]);
    int          list_base   = int'(descriptor[23:14]);
    int          length      = int'(descriptor[29:24]);
    int          emitted     = 0;

    for (int k = 0; k < length; k++) begin
      logic [31:0] word  = shadow[L_WORD + (list_base + k) % 1024];
      int          first = int'(word[9:0]);
      int          count = int'(word[20:10]);

      for (int i = 0; i < count; i++) begin
        int      target = (first + i) % 1024;
        int      weight = (weight_base + emitted) % 16384;
        update_t update;

        update.spike  = spike;
        update.source = source;
        update.index  = 6'(target / 16);
        update.weight = shadow[W_WORD + weight / 8][4 * (weight % 8) +: 4];
        update.ts     = ts;
        expected[target % 16].push_back(update);
        updates_expected++;
        emitted++;
      end
    end
  endfunction

  function automatic longint outstanding();
    longint total = 0;
    for (int b = 0; b < BANKS; b++) total += expected[b].size();
    return total;
  endfunction

  function automatic void check_drained();
    for (int b = 0; b < BANKS; b++)
      while (expected[b].size() > 0) begin
        update_t head = expected[b].pop_front();
        fail($sformatf("bank %0d, spike %0d (source %0d ts %0d): update index %0d weight %0d missing at idle",
                       b, head.spike, head.source, head.ts, head.index, head.weight));
      end
  endfunction

  // =========================================================================
  // Reset state
  // =========================================================================

  realtime fall_time  = -1.0e9;
  realtime rise_time  = -1.0e9;
  int      fall_count = 0;
  bit      grace_open = 1'b0;
  bit      judging    = 1'b0;

  function automatic void check_quiet(input string when);
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)
      fail($sformatf("apb_pready %b, apb_pslverr %b, apb_prdata %08h while presetn is low, %s",
                     apb_pready, apb_pslverr, apb_prdata, when));
  endfunction

  always @(negedge presetn) begin
    #(0.01);
    if (judging) check_quiet("just after its fall");
  end

  always @(apb_pready or apb_pslverr or apb_prdata)
    if (judging && presetn === 1'b0) check_quiet("as an output changed");

  // =========================================================================
  // Spike link and bank ports
  // =========================================================================

  int     offer_next     = 0;
  int     accepted_total = 0;
  int     stalled_cycles = 0;
  bit     bank_random    = 1'b0;
  longint pulse_updates  = 0;

  function automatic int offer_source(input int spike);
    return SOURCES[(5 * spike + spike / SOURCE_COUNT) % SOURCE_COUNT];
  endfunction

  function automatic logic [3:0] offer_ts(input int spike);
    return 4'((3 * spike + 5) % 16);
  endfunction

  task automatic offer_spikes(input bit on);
    spk_src   = 10'(offer_source(offer_next));
    spk_ts    = offer_ts(offer_next);
    spk_valid = on;
  endtask

  // Acceptance is recorded ahead of the bank ports, so an update is never
  // judged against a spike the bench has not seen yet.
  always @(posedge clk) begin
    if (rst_n && spk_valid && spk_ready === 1'b1) begin
      if (int'(spk_src) != offer_source(offer_next) || spk_ts !== offer_ts(offer_next))
        fail($sformatf("spike %0d offered as source %0d ts %0d, expected source %0d ts %0d",
                       offer_next, spk_src, spk_ts, offer_source(offer_next), offer_ts(offer_next)));
      expect_spike(offer_next, int'(spk_src), spk_ts);
      offer_next++;
      accepted_total++;
    end
    stalled_cycles = spk_ready === 1'b0 ? stalled_cycles + 1 : 0;

    for (int b = 0; b < BANKS; b++) begin
      if (rst_n && $isunknown(bank_valid[b]))
        fail($sformatf("bank %0d: bank_valid unknown", b));
      else if (rst_n && bank_valid[b] && bank_ready[b]) begin
        take_update(b);
        if (!presetn) pulse_updates++;
      end
    end
  end

  // Inputs change just after the edge. The gated clocks inside the block
  // rise a delta later, so a change at the edge itself would race them.
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    spk_src = 10'(offer_source(offer_next));
    spk_ts  = offer_ts(offer_next);
    if (bank_random)
      for (int b = 0; b < BANKS; b++) bank_ready[b] = random32() % 100 < READY_PERCENT;
  end

  function automatic void take_update(input int b);
    logic [5:0] index  = bank_index[6 * b +: 6];
    logic [3:0] weight = bank_weight[4 * b +: 4];
    logic [3:0] ts     = bank_ts[4 * b +: 4];
    update_t    head;

    updates_seen++;
    if (expected[b].size() == 0) begin
      fail($sformatf("bank %0d: update index %0d weight %0d ts %0d with none expected", b, index, weight, ts));
      return;
    end
    head = expected[b].pop_front();
    if (index !== head.index || weight !== head.weight || ts !== head.ts)
      fail($sformatf("bank %0d, spike %0d (source %0d): expected index %0d weight %0d ts %0d, seen index %0d weight %0d ts %0d",
                     b, head.spike, head.source, head.index, head.weight, head.ts, index, weight, ts));
  endfunction

  // =========================================================================
  // APB access
  // =========================================================================

  `include "scd_apb_tasks.svh"

  typedef struct {
    logic        write;
    logic [15:0] addr;
    realtime     start;
    realtime     setup_edge;
    realtime     finish;
    int          falls;
    bit          done;
    bit          error;
    logic [31:0] rdata;
  } transfer_t;

  // A fall of presetn abandons the transfer. The master is reset with the
  // slave, so the bus goes idle at the fall and the task leaves it alone.
  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output transfer_t t);
    int falls_before = fall_count;
    int cycles       = 0;

    t.write = write;
    t.addr  = addr;
    t.start = $realtime;
    t.done  = 1'b0;
    t.error = 1'b0;
    t.rdata = '0;
    apb_setup(write, addr, wdata, write ? 4'hF : 4'h0);

    @(posedge pclk or negedge presetn);
    t.setup_edge = $realtime;
    if (fall_count == falls_before) #(DRIVE_DELAY);
    if (fall_count == falls_before) begin
      apb_penable = 1'b1;
      do begin
        @(posedge pclk or negedge presetn);
        cycles++;
      end while (fall_count == falls_before && apb_pready !== 1'b1 && cycles < APB_LIMIT);
    end
    t.falls = fall_count - falls_before;
    if (t.falls > 0) return;

    t.finish = $realtime;
    t.done   = apb_pready === 1'b1;
    t.error  = apb_pslverr === 1'b1;
    t.rdata  = apb_prdata;
    #(DRIVE_DELAY);
    if (fall_count == falls_before) apb_idle();
  endtask

  // Every transfer that presetn does not abandon is carried out normally,
  // the first after a rise of presetn within 8 cycles more.
  function automatic void judge(input transfer_t t, input logic [31:0] expect_a, input logic [31:0] expect_b);
    int    limit = NORMAL_LIMIT;
    string text  = $sformatf("%s at %04h started %0.2f pclk cycles after presetn rose",
                             t.write ? "write" : "read", t.addr, (t.start - rise_time) / PCLK_PERIOD);

    if (t.falls > 0) return;
    if (grace_open) begin
      limit      = RESET_LIMIT;
      grace_open = 1'b0;
    end
    if (!t.done) begin
      fail($sformatf("%s did not complete within %0d pclk cycles", text, APB_LIMIT));
      return;
    end
    if (t.finish > t.setup_edge + limit * PCLK_PERIOD + 0.5)
      fail($sformatf("%s took %0.2f pclk cycles, beyond %0d", text, (t.finish - t.setup_edge) / PCLK_PERIOD, limit));
    if (t.error)
      fail($sformatf("%s ended with pslverr", text));
    else if (!t.write && t.rdata !== expect_a && t.rdata !== expect_b)
      fail($sformatf("%s returned %08h, expected %08h%s", text, t.rdata, expect_a,
                     expect_a === expect_b ? "" : $sformatf(" or %08h", expect_b)));
  endfunction

  // Table words and registers
  task automatic read_word(input int word, output transfer_t t);
    logic [31:0] old_value = shadow[word];
    logic [31:0] other     = shadow_or.exists(word) ? shadow_or[word] : old_value;

    transfer(1'b0, 16'(4 * word), '0, t);
    judge(t, old_value, other);
    if (t.done && !t.error && shadow_or.exists(word)) begin
      shadow[word] = t.rdata;
      shadow_or.delete(word);
    end
  endtask

  task automatic check_word(input int word);
    transfer_t t;
    read_word(word, t);
  endtask

  task automatic write_word(input int word, input logic [31:0] value, output transfer_t t);
    transfer(1'b1, 16'(4 * word), value, t);
    judge(t, '0, '0);
    if (t.falls > 0 && value !== shadow[word]) shadow_or[word] = value;
    else if (t.done && !t.error) shadow[word] = value;
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] value);
    transfer_t t;

    transfer(1'b0, addr, '0, t);
    judge(t, t.rdata, t.rdata);
    value = t.rdata;
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] seen;

    read_register(addr, seen);
    if (seen !== value) fail($sformatf("register %04h reads %08h, expected %08h", addr, seen, value));
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] value);
    transfer_t t;

    transfer(1'b1, addr, value, t);
    judge(t, '0, '0);
  endtask

  task automatic next_edge();
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  // =========================================================================
  // Bus checks
  // =========================================================================

  always @(posedge pclk) begin
    if (judging && presetn) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("apb_pready %b apb_pslverr %b unknown", apb_pready, apb_pslverr));
      if (apb_pslverr === 1'b1 && apb_pready !== 1'b1)
        fail("apb_pslverr high without apb_pready");
      if (apb_prdata !== '0 &&
          !(apb_pready === 1'b1 && apb_pslverr === 1'b0 && apb_psel && apb_penable && !apb_pwrite))
        fail($sformatf("apb_prdata %08h outside the end of a read without error", apb_prdata));
    end
  end

  // =========================================================================
  // Idle and drain
  // =========================================================================

  task automatic wait_idle();
    logic [31:0] status;

    for (int poll = 0; poll < IDLE_POLLS; poll++) begin
      next_edge();
      read_register(A_STATUS, status);
      if (status[0] === 1'b1) return;
    end
    fail($sformatf("STATUS.idle still 0 after %0d reads", IDLE_POLLS));
  endtask

  task automatic drain();
    int cycles = 0;

    bank_random = 1'b0;
    @(posedge clk);
    #(DRIVE_DELAY);
    bank_ready = '1;
    while (outstanding() > 0 && cycles < DRAIN_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    wait_idle();
    check_drained();
  endtask

  // =========================================================================
  // Table load
  // =========================================================================

  task automatic load_tables();
    transfer_t t;

    foreach (loaded[i]) begin
      next_edge();
      write_word(loaded[i], shadow[loaded[i]], t);
    end
    foreach (loaded[i]) begin
      next_edge();
      check_word(loaded[i]);
    end
    $display("reset apb: loaded %0d table words", loaded.size());
  endtask

  // =========================================================================
  // Rounds
  // =========================================================================

  logic [31:0] counters_last [COUNTERS] = '{default: '0};
  int          phase_keys    [string];
  int          kind_rounds   [KINDS];
  int          long_pulses     = 0;
  int          ending_falls    = 0;
  int          write_abandoned = 0;
  int          write_landed    = 0;
  longint      pulse_least     = -1;

  // Round start at a chosen clk phase
  task automatic align_pclk(input realtime phase, output realtime aligned);
    realtime next;

    @(posedge pclk);
    #(DRIVE_DELAY);
    next         = $realtime - DRIVE_DELAY + PCLK_PERIOD;
    pclk_stretch = phase - clk_phase(next);
    if (pclk_stretch < 0.0) pclk_stretch += CLK_PERIOD;
    aligned = next + pclk_stretch;
    @(posedge pclk);
    if (abs_time(clk_phase($realtime) - phase) > 0.01)
      fail($sformatf("pclk edge at clk phase %0.3f ns, expected %0.3f ns", clk_phase($realtime), phase));
  endtask

  realtime pclk_rise = 0.0;

  always @(posedge pclk) pclk_rise = $realtime;

  function automatic void record_phase();
    phase_keys[$sformatf("%0.1f/%0.1f", $realtime - pclk_rise, clk_phase($realtime))] = 1;
  endfunction

  function automatic int fill_word(input int round);
    int f = round % FILL_COUNT;
    return FILL_FIRST[f] + (7 * round) % FILL_SIZE[f];
  endfunction

  // The decoder is stalled on a backlog with every bank_ready low, so that
  // updates wait at the bank ports whatever the phase of the traffic.
  task automatic build_backlog();
    bank_random = 1'b0;
    @(posedge clk);
    #(DRIVE_DELAY);
    bank_ready = '0;
    offer_spikes(1'b1);
    for (int cycle = 0; outstanding() < BACKLOG_MIN || stalled_cycles < STALL_CYCLES || bank_valid == '0; cycle++) begin
      if (cycle == BUILD_CYCLES) begin
        fail($sformatf("no backlog of %0d updates after %0d cycles", BACKLOG_MIN, BUILD_CYCLES));
        break;
      end
      @(posedge clk);
    end
  endtask

  // Kinds: traffic with a register read open at the fall, and a table
  // write open at the fall with the block disabled. The first pass steps
  // the fall through the transfer, and the second places it in the cycle
  // in which apb_pready is high.
  task automatic run_round(input int round);
    int          kind       = round % KINDS;
    int          step       = (round / KINDS) % PHASES;
    bit          ending     = round / KINDS >= PHASES;
    realtime     phase      = PHASE_FIRST + step * CLK_PERIOD / PHASES;
    realtime     fall_delay = FALL_FIRST + FALL_STEP * step;
    realtime     rise_after = RISE_FIRST + RISE_STEP * step + RISE_SHIFT * kind + (ending ? RISE_SHIFT / 2.0 : 0.0);
    realtime     min_width  = MIN_WIDTH[(step + kind + int'(ending)) % WIDTHS];
    int          target     = fill_word(round);
    logic [15:0] open_addr  = step % 2 ? A_STATUS : A_CTRL;
    logic [31:0] new_value  = random32();
    logic [31:0] value;
    realtime     aligned;
    realtime     fall_at;
    realtime     rise_at;
    longint      updates_before;
    transfer_t   open_transfer;
    transfer_t   first_transfer;

    kind_rounds[kind]++;
    if (kind == KIND_TRAFFIC) build_backlog();

    align_pclk(phase, aligned);

    fork
      // open transfer
      begin
        #(DRIVE_DELAY);
        if (kind == KIND_TRAFFIC) begin
          transfer(1'b0, open_addr, '0, open_transfer);
          if (open_addr == A_CTRL) judge(open_transfer, 32'h1, 32'h1);
          else judge(open_transfer, open_transfer.rdata, open_transfer.rdata);
        end else
          write_word(target, new_value, open_transfer);
      end

      // reset pulse
      begin
        if (ending) begin
          @(posedge apb_pready);
          #(ENDING_FIRST + ENDING_STEP * step);
          fall_at = clear_of_clk($realtime);
          ending_falls++;
        end else
          fall_at = clear_of_clk(aligned + fall_delay);
        #(fall_at - $realtime);
        fall_count++;
        presetn   = 1'b0;
        fall_time = $realtime;
        apb_idle();
        bank_ready     = '1;
        updates_before = pulse_updates;

        rise_at = pclk_rise + rise_after;
        while (rise_at < fall_at + min_width) rise_at += PCLK_PERIOD;
        rise_at = clear_of_clk(rise_at);
        #(rise_at - $realtime);
        presetn    = 1'b1;
        rise_time  = $realtime;
        grace_open = 1'b1;
        record_phase();

        // datapath during the pulse
        if (kind == KIND_TRAFFIC && clk_phase(fall_at) + (rise_at - fall_at) > CLK_PERIOD) begin
          long_pulses++;
          if (pulse_least < 0 || pulse_updates - updates_before < pulse_least)
            pulse_least = pulse_updates - updates_before;
          if (pulse_updates == updates_before)
            fail($sformatf("no update left during the %0.1f ns APB reset, with %0d outstanding",
                           rise_at - fall_at, outstanding()));
        end

        // first transfer, setup in the first cycle
        if (kind == KIND_TRAFFIC) begin
          transfer(1'b0, A_CTRL, '0, first_transfer);
          judge(first_transfer, 32'h1, 32'h1);
        end else begin
          read_word(target, first_transfer);
          if (open_transfer.falls > 0) begin
            write_abandoned++;
            if (shadow[target] === new_value) write_landed++;
          end
        end
      end
    join

    // nothing else changed
    if (kind == KIND_TRAFFIC) begin
      next_edge();
      read_register(A_SPIKES, value);
      if (value < counters_last[0])
        fail($sformatf("SPIKES went down from %0d to %0d across an APB reset", counters_last[0], value));
      bank_random = 1'b1;
      repeat (RUN_CYCLES) @(posedge clk);
      #(DRIVE_DELAY);
      offer_spikes(1'b0);
      drain();
      check_counters();
      next_edge();
      expect_register(A_CTRL, 32'h1);
    end else begin
      int f = round % FILL_COUNT;

      for (int i = 0; i < FILL_SIZE[f]; i++) begin
        next_edge();
        check_word(FILL_FIRST[f] + i);
      end
      next_edge();
      check_word(target);
      next_edge();
      expect_register(A_CTRL, 32'h0);
    end
  endtask

  // SPIKES and UPDATES are exact at idle. The stall counters only grow.
  task automatic check_counters();
    logic [31:0] value;

    for (int r = 0; r < COUNTERS; r++) begin
      next_edge();
      read_register(COUNTER_ADDR[r], value);
      if (r == 0 && value !== 32'(accepted_total))
        fail($sformatf("SPIKES reads %0d, %0d spikes accepted", value, accepted_total));
      if (r == 1 && value !== 32'(updates_expected))
        fail($sformatf("UPDATES reads %0d, %0d updates expected", value, updates_expected));
      if (r > 1 && value < counters_last[r])
        fail($sformatf("counter %04h went down from %0d to %0d", COUNTER_ADDR[r],
                       counters_last[r], value));
      counters_last[r] = value;
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    string phases;

    build_tables();

    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY);
    rst_n     = 1'b1;
    presetn   = 1'b1;
    rise_time = $realtime;
    repeat (8) @(posedge pclk);
    #(DRIVE_DELAY);
    judging = 1'b1;

    load_tables();

    for (int round = 0; round < ROUNDS && errors < MAX_ERRORS; round++) begin
      round_now = round;
      next_edge();
      if (round % KINDS == KIND_WRITE) begin
        write_register(A_CTRL, 32'h0);
        wait_idle();
      end else
        write_register(A_CTRL, 32'h1);
      next_edge();
      run_round(round);
    end

    // full readback
    round_now = -1;
    next_edge();
    write_register(A_CTRL, 32'h0);
    wait_idle();
    foreach (loaded[i]) begin
      next_edge();
      check_word(loaded[i]);
    end

    foreach (phase_keys[key]) phases = {phases, " ", key};
    $display("reset apb: rounds by kind (traffic, write) %0d %0d, %0d with presetn falling while apb_pready was high",
             kind_rounds[KIND_TRAFFIC], kind_rounds[KIND_WRITE], ending_falls);
    $display("reset apb: presetn rose at %0d distinct phases (ns after pclk/clk edge):%s", phase_keys.num(), phases);
    $display("reset apb: %0d pulses spanning a clk edge in traffic, the fewest updates during one %0d",
             long_pulses, pulse_least);
    $display("reset apb: %0d table writes open at the fall, %0d of them took effect", write_abandoned, write_landed);
    $display("reset apb: %0d spikes accepted, %0d updates seen", accepted_total, updates_seen);
    if (errors < MAX_ERRORS && phase_keys.num() < PHASES)
      fail($sformatf("presetn rose at only %0d distinct phases", phase_keys.num()));
    if (errors < MAX_ERRORS && long_pulses == 0)
      fail("no APB reset in traffic spanned a clk edge");
    if (errors != 0) begin
      $display("reset apb: %0d errors", errors);
      $display("RESET APB FAIL");
    end else $display("RESET APB PASS");
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog: the sweep did not finish within 5 ms");
    $display("RESET APB FAIL");
    $finish;
  end

endmodule
