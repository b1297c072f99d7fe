// ===========================================================================
// scd_reset_core_tb.sv : core reset alone amid transfers and traffic
// ===========================================================================

`timescale 1ns/1ps

module scd_reset_core_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  // Clocks
  localparam realtime CLK_PERIOD           = 12.5;
  localparam realtime PCLK_PERIOD          = 40.0;
  localparam realtime PCLK_PHASE           = 7.31;
  localparam realtime DRIVE_DELAY          = 1.0;
  localparam realtime EDGE_MARGIN          = 0.1;

  // Sweep
  localparam int      PHASES               = 16;
  localparam int      PASSES               = 2;
  localparam int      KINDS                = 4;
  localparam int      ROUNDS               = PHASES * PASSES * KINDS;
  localparam realtime PHASE_FIRST          = 0.4;
  localparam realtime FALL_FIRST           = 2.3;
  localparam realtime FALL_STEP            = 19.1;
  localparam realtime FINE_FIRST           = 41.3;
  localparam realtime FINE_STEP            = 9.7;
  localparam realtime RISE_FIRST           = 1.7;
  localparam realtime RISE_STEP            = 2.35;
  localparam realtime RISE_SHIFT           = 0.6;
  localparam int      WIDTHS               = 4;
  localparam realtime MIN_WIDTH [WIDTHS]   = '{3.1, 19.7, 131.3, 297.1};
  localparam realtime SHORT_WIDTH [WIDTHS] = '{2.7, 8.9, 15.3, 27.1};
  localparam realtime LONG_WIDTH           = 200.0;

  // APB bounds in pclk cycles
  localparam int      NORMAL_LIMIT         = 16;
  localparam int      RESET_LIMIT          = 24;
  localparam int      EARLY_CYCLES         = 2;
  localparam int      SETTLE_CYCLES        = 5;
  localparam int      APB_LIMIT            = 64;
  localparam int      IDLE_POLLS           = 40;

  // Traffic
  localparam int      BANKS                = 16;
  localparam int      READY_PERCENT        = 70;
  localparam int      TRAFFIC_MIN          = 16;
  localparam int      DRAIN_CYCLES         = 4000;
  localparam int      SLICE                = 6;
  localparam int      MAX_ERRORS           = 20;

  localparam logic [15:0] A_CTRL       = 16'h4000;
  localparam logic [15:0] A_STATUS     = 16'h4004;
  localparam logic [15:0] A_SPIKES     = 16'h4008;
  localparam logic [15:0] A_UPDATES    = 16'h400C;
  localparam logic [15:0] A_COLLISIONS = 16'h4010;
  localparam logic [15:0] A_FULLSTALLS = 16'h4014;

  // INSTALLS is left out, since the offered spike waits in it.
  localparam int          CLEARED = 4;
  localparam logic [15:0] CLEARED_ADDR [CLEARED] = '{A_SPIKES, A_UPDATES, A_COLLISIONS, A_FULLSTALLS};

  // Word numbers: descriptors 0 to 1023, list words 1024 to 2047, weight
  // words 2048 to 4095, at byte address 4 times the number.
  localparam int L_WORD = 1024;
  localparam int W_WORD = 2048;

  // Round kinds
  localparam int KIND_READ    = 0;
  localparam int KIND_WRITE   = 1;
  localparam int KIND_TRAFFIC = 2;
  localparam int KIND_LATE    = 3;

  // Spike sources and their lists
  localparam int SOURCE_COUNT = 8;
  localparam int SOURCES     [SOURCE_COUNT] = '{6, 77, 140, 255, 384, 513, 770, 1021};
  localparam int LIST_LENGTH [SOURCE_COUNT] = '{2, 1, 3, 2, 1, 3, 2, 2};
  localparam int LIST_FIRST   = 96;
  localparam int LIST_STRIDE  = 4;
  localparam int WEIGHT_FIRST = 310;
  localparam int WEIGHT_STEP  = 23;

  // Filler blocks, written at load and targeted by the cut writes
  localparam int FILL_COUNT = 3;
  localparam int FILL_FIRST [FILL_COUNT] = '{960, L_WORD + 960, W_WORD + 1920};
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

  logic [31:0] random_state = 32'h5CD0_2E57;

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
    return 4'((5 * index + 3) % 16);
  endfunction

  function automatic void set_word(input int word, input logic [31:0] value);
    if (!shadow.exists(word)) loaded.push_back(word);
    shadow[word] = value;
  endfunction

  function automatic void build_tables();
    for (int k = 0; k < SOURCE_COUNT; k++) begin
      int list_base   = LIST_FIRST + LIST_STRIDE * k;
      int weight_base = WEIGHT_FIRST + WEIGHT_STEP * k;
      int targets     = 0;

      set_word(SOURCES[k], {1'b0, 1'b0, 6'(LIST_LENGTH[k]), 10'(list_base), 14'(weight_base)});
      for (int w = 0; w < LIST_LENGTH[k]; w++) begin
        int first = (157 * k + 61 * w + 5) % 1024;
        int count = 2 + (3 * k + w) % 5;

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
  longint  updates_dropped  = 0;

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

  // A core reset drops every update in flight.
  function automatic void drop_expected();
    for (int b = 0; b < BANKS; b++) begin
      updates_dropped += expected[b].size();
      expected[b].delete();
    end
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

  // spk_ready and bank_valid must stay low from the fall of rst_n until an
  // enable write starts.
  bit      outputs_off = 1'b0;

  function automatic void check_off(input string when);
    if (spk_ready !== 1'b0)
      fail($sformatf("spk_ready %b %s, before the block was enabled again", spk_ready, when));
    if (bank_valid !== '0)
      fail($sformatf("bank_valid %04h %s, before the block was enabled again", bank_valid, when));
  endfunction

  always @(negedge rst_n) begin
    #(0.01);
    if (outputs_off) check_off("just after rst_n fell");
  end

  always @(spk_ready or bank_valid)
    if (outputs_off) check_off("after rst_n fell");

  // =========================================================================
  // Spike link and bank ports
  // =========================================================================

  int offer_next     = 0;
  int offer_left     = 0;
  int accepted_total = 0;
  bit bank_random    = 1'b0;

  function automatic int offer_source(input int spike);
    return SOURCES[(3 * spike + spike / SOURCE_COUNT) % SOURCE_COUNT];
  endfunction

  function automatic logic [3:0] offer_ts(input int spike);
    return 4'((7 * spike + 1) % 16);
  endfunction

  // Offers run until offer_left spikes have been taken.
  task automatic offer_spikes(input int count);
    offer_left = count;
    spk_src    = 10'(offer_source(offer_next));
    spk_ts     = offer_ts(offer_next);
    spk_valid  = count > 0;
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
      offer_left--;
    end

    for (int b = 0; b < BANKS; b++) begin
      if (rst_n && $isunknown(bank_valid[b]))
        fail($sformatf("bank %0d: bank_valid unknown", b));
      else if (rst_n && bank_valid[b] && bank_ready[b])
        take_update(b);
    end
  end

  // Inputs change just after the edge. The gated clocks inside the block
  // rise a delta later, so a change at the edge itself would race them.
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    spk_src = 10'(offer_source(offer_next));
    spk_ts  = offer_ts(offer_next);
    if (offer_left <= 0) spk_valid = 1'b0;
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
    realtime     since_rise;
    bit          in_reset;
    int          falls;
    bit          done;
    bit          error;
    logic [31:0] rdata;
  } transfer_t;

  bit judging  = 1'b0;
  bit bus_busy = 1'b0;

  // Both phases change just after a pclk edge, except a setup phase that a
  // round starts at the rise of rst_n.
  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output transfer_t t);
    int falls_before = fall_count;
    int cycles       = 0;

    t.write      = write;
    t.addr       = addr;
    t.start      = $realtime;
    t.in_reset   = !rst_n;
    t.since_rise = $realtime - rise_time;
    t.done       = 1'b0;
    t.error      = 1'b0;
    t.rdata      = '0;
    bus_busy     = 1'b1;
    apb_setup(write, addr, wdata, write ? 4'hF : 4'h0);

    @(posedge pclk);
    t.setup_edge = $realtime;
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_LIMIT);
    t.finish = $realtime;
    t.done   = apb_pready === 1'b1;
    t.error  = apb_pslverr === 1'b1;
    t.rdata  = apb_prdata;
    t.falls  = fall_count - falls_before;

    #(DRIVE_DELAY);
    apb_idle();
    bus_busy = 1'b0;
  endtask

  function automatic string describe(input transfer_t t);
    string kind = t.write ? "write" : "read";
    if (t.falls > 0)
      return $sformatf("%s at %04h open when rst_n fell at %0.3f ns", kind, t.addr, fall_time);
    if (t.in_reset)
      return $sformatf("%s at %04h started in reset", kind, t.addr);
    return $sformatf("%s at %04h started %0.2f pclk cycles after rst_n rose", kind, t.addr,
                     t.since_rise / PCLK_PERIOD);
  endfunction

  // Transfers that met a reset: open at the fall, started in reset or within
  // 2 cycles of the rise, and started 2 to 5 cycles after it
  int cut_count    [2];
  int early_count  [2];
  int middle_count [2];

  // Outcome and bound of a transfer against the core reset. A read that
  // ends without error must return expect_a or expect_b.
  function automatic void judge(input transfer_t t, input logic [31:0] expect_a, input logic [31:0] expect_b);
    bit      early   = t.in_reset || t.since_rise < EARLY_CYCLES * PCLK_PERIOD;
    bit      settled = t.falls == 0 && !early && t.since_rise >= SETTLE_CYCLES * PCLK_PERIOD;
    realtime from    = t.setup_edge;
    int      limit   = NORMAL_LIMIT;
    string   text    = describe(t);

    if (t.falls > 0) cut_count[t.error]++;
    else if (early) early_count[t.error]++;
    else if (!settled) middle_count[t.error]++;

    if (!t.done) begin
      fail($sformatf("%s did not complete within %0d pclk cycles", text, APB_LIMIT));
      return;
    end

    // bound
    if (t.falls > 0) begin
      if (fall_time > from) from = fall_time;
      limit = RESET_LIMIT;
    end else if (!settled) begin
      limit = RESET_LIMIT;
    end else if (grace_open) begin
      limit      = RESET_LIMIT;
      grace_open = 1'b0;
    end
    if (t.finish > from + limit * PCLK_PERIOD + 0.5)
      fail($sformatf("%s took %0.2f pclk cycles, beyond %0d", text, (t.finish - from) / PCLK_PERIOD, limit));

    // outcome
    if (t.falls == 0 && early && !t.error)
      fail($sformatf("%s ended without pslverr", text));

    // The core cannot have answered a request whose setup edge came after
    // the fall, since the APB side had not yet sampled it.
    if (t.falls > 0 && fall_time < t.setup_edge && !t.error)
      fail($sformatf("%s before its setup edge ended without pslverr", text));
    if (settled && t.error)
      fail($sformatf("%s ended with pslverr", text));
    if (!t.write && !t.error && t.rdata !== expect_a && t.rdata !== expect_b)
      fail($sformatf("%s returned %08h without error, expected %08h%s", text, t.rdata, expect_a,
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
    logic [31:0] old_value = shadow[word];

    transfer(1'b1, 16'(4 * word), value, t);
    judge(t, '0, '0);
    if (t.done && !t.error) begin
      shadow[word] = value;
      shadow_or.delete(word);
    end else if (t.done && value !== old_value) begin
      shadow_or[word] = value;
    end
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] value);
    transfer_t t;

    transfer(1'b0, addr, '0, t);
    judge(t, t.rdata, t.rdata);
    if (t.done && !t.error && t.rdata !== value)
      fail($sformatf("register %04h reads %08h, expected %08h", addr, t.rdata, value));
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

  logic [31:0] status_lanes;

  task automatic wait_idle();
    transfer_t t;

    for (int poll = 0; poll < IDLE_POLLS; poll++) begin
      next_edge();
      transfer(1'b0, A_STATUS, '0, t);
      judge(t, t.rdata, t.rdata);
      if (t.done && !t.error && t.rdata[0] === 1'b1) return;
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
    $display("reset core: loaded %0d table words", loaded.size());
  endtask

  // =========================================================================
  // Rounds
  // =========================================================================

  int kind_rounds [KINDS];
  int phase_keys  [string];
  int slice_next   = 0;
  int write_errors = 0;
  int write_landed = 0;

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

  function automatic int fill_word(input int round);
    int f = round % FILL_COUNT;
    return FILL_FIRST[f] + (7 * round) % FILL_SIZE[f];
  endfunction

  // Kinds: a table read open at the fall, a table write open at the fall,
  // spikes and updates in flight with a CTRL read open, and an idle bus
  // whose first access starts after the second pclk edge. The first pass
  // places the rise of rst_n at 16 phases of pclk, and the second gives
  // short pulses whose fall steps through the access phase.
  task automatic run_round(input int round);
    int          kind       = round % KINDS;
    int          step       = (round / KINDS) % PHASES;
    bit          fine       = round / KINDS >= PHASES;
    realtime     phase      = PHASE_FIRST + step * CLK_PERIOD / PHASES;
    realtime     fall_delay = fine ? FINE_FIRST + FINE_STEP * step : FALL_FIRST + FALL_STEP * step;
    realtime     rise_after = RISE_FIRST + RISE_STEP * step + RISE_SHIFT * kind;
    realtime     min_width  = MIN_WIDTH[(step + kind) % WIDTHS];
    int          target     = kind == KIND_WRITE ? fill_word(round) : loaded[(5 * round) % loaded.size()];
    int          probe      = loaded[(11 * round + 3) % loaded.size()];
    logic [31:0] new_value  = random32();
    realtime     aligned;
    realtime     fall_at;
    realtime     rise_at;
    transfer_t   open_transfer;
    transfer_t   first_transfer;
    transfer_t   t;
    int          accepted_before;

    kind_rounds[kind]++;

    // traffic
    if (kind == KIND_TRAFFIC) begin
      write_register(A_CTRL, 32'h1);
      bank_random = 1'b1;
      accepted_before = accepted_total;
      offer_spikes(1000000);
      for (int cycle = 0; outstanding() < TRAFFIC_MIN || accepted_total - accepted_before < 3; cycle++) begin
        if (cycle == DRAIN_CYCLES) begin
          fail("traffic did not build up");
          break;
        end
        @(posedge clk);
      end
    end

    align_pclk(phase, aligned);

    fork
      // open transfer
      begin
        #(DRIVE_DELAY);
        case (kind)
          KIND_READ:    read_word(target, open_transfer);
          KIND_WRITE:   write_word(target, new_value, open_transfer);
          KIND_TRAFFIC: begin
            transfer(1'b0, A_CTRL, '0, open_transfer);
            judge(open_transfer, 32'h1, 32'h1);
          end
          default: ;
        endcase
      end

      // reset pulse
      begin
        fall_at = clear_of_clk(aligned + fall_delay);
        #(fall_at - $realtime);
        rst_n       = 1'b0;
        fall_time   = $realtime;
        fall_count++;
        outputs_off = 1'b1;
        drop_expected();

        if (fine) begin
          rise_at = fall_at + SHORT_WIDTH[(step + kind) % WIDTHS];
        end else begin
          rise_at = aligned + rise_after;
          while (rise_at < fall_at + min_width) rise_at += PCLK_PERIOD;
        end
        rise_at = clear_of_clk(rise_at);

        // read in a long reset
        if (kind == KIND_LATE && rise_at - fall_at > LONG_WIDTH) begin
          next_edge();
          read_word(probe, t);
        end

        #(rise_at - $realtime);
        rst_n      = 1'b1;
        rise_time  = $realtime;
        grace_open = 1'b1;
        if (!fine) record_phase();

        fork
          begin
            repeat (2) @(posedge clk);
            #(DRIVE_DELAY);
            if (!spk_valid) offer_spikes(1);
          end
        join_none

        // first access
        if (kind == KIND_LATE) begin
          repeat (2) @(posedge pclk);
          #(DRIVE_DELAY);
        end
        wait (!bus_busy);
        read_word(probe, first_transfer);
      end
    join

    if (kind == KIND_WRITE && open_transfer.error) write_errors++;

    // transfer before the settling time
    next_edge();
    check_word(probe);

    // settled
    while ($realtime < rise_time + SETTLE_CYCLES * PCLK_PERIOD) @(posedge pclk);
    #(DRIVE_DELAY);
    expect_register(A_CTRL, 32'h0);
    next_edge();
    expect_register(A_STATUS, status_lanes | 32'h1);
    for (int r = 0; r < CLEARED; r++) begin
      next_edge();
      expect_register(CLEARED_ADDR[r], 32'h0);
    end

    // table words kept
    if (kind == KIND_WRITE) begin
      int f = round % FILL_COUNT;

      next_edge();
      check_word(target);
      if (open_transfer.error && shadow[target] === new_value) write_landed++;
      for (int i = 0; i < FILL_SIZE[f]; i++) begin
        next_edge();
        check_word(FILL_FIRST[f] + i);
      end
    end else begin
      next_edge();
      check_word(target);
    end
    for (int i = 0; i < SLICE; i++) begin
      next_edge();
      check_word(loaded[slice_next]);
      slice_next = (slice_next + 1) % loaded.size();
    end

    // enabled again
    accepted_before = accepted_total;
    next_edge();
    outputs_off = 1'b0;
    write_register(A_CTRL, 32'h1);
    if (kind == KIND_TRAFFIC) offer_left = 3;
    for (int cycle = 0; offer_left > 0 && cycle < DRAIN_CYCLES; cycle++) @(posedge clk);
    if (accepted_total == accepted_before)
      fail("no spike accepted after the block was enabled again");
    drain();
    next_edge();
    write_register(A_CTRL, 32'h0);
    wait_idle();
  endtask

  // Phase of the rise of rst_n against the last pclk and clk edges
  realtime pclk_rise = 0.0;

  always @(posedge pclk) pclk_rise = $realtime;

  function automatic void record_phase();
    phase_keys[$sformatf("%0.1f/%0.1f", $realtime - pclk_rise, clk_phase($realtime))] = 1;
  endfunction

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    transfer_t t;
    string     phases;

    build_tables();

    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY);
    rst_n     = 1'b1;
    presetn   = 1'b1;
    rise_time = $realtime;
    repeat (8) @(posedge pclk);
    #(DRIVE_DELAY);
    judging = 1'b1;

    transfer(1'b0, A_STATUS, '0, t);
    judge(t, t.rdata, t.rdata);
    status_lanes = t.rdata & 32'h0000_0F00;
    load_tables();

    for (int round = 0; round < ROUNDS && errors < MAX_ERRORS; round++) begin
      round_now = round;
      next_edge();
      run_round(round);
    end

    // full readback
    round_now = -1;
    foreach (loaded[i]) begin
      next_edge();
      check_word(loaded[i]);
    end

    foreach (phase_keys[key]) phases = {phases, " ", key};
    $display("reset core: rounds by kind (read, write, traffic, late) %0d %0d %0d %0d",
             kind_rounds[KIND_READ], kind_rounds[KIND_WRITE], kind_rounds[KIND_TRAFFIC], kind_rounds[KIND_LATE]);
    $display("reset core: rst_n rose at %0d distinct phases (ns after pclk/clk edge):%s", phase_keys.num(), phases);
    $display("reset core: transfers open at the fall %0d (%0d with pslverr), started in reset or within 2 cycles %0d (%0d), 2 to 5 cycles after %0d (%0d)",
             cut_count[0] + cut_count[1], cut_count[1], early_count[0] + early_count[1], early_count[1],
             middle_count[0] + middle_count[1], middle_count[1]);
    $display("reset core: table writes that ended with pslverr %0d of %0d, %0d of them with effect",
             write_errors, kind_rounds[KIND_WRITE], write_landed);
    $display("reset core: %0d spikes accepted, %0d updates seen, %0d dropped by the resets",
             accepted_total, updates_seen, updates_dropped);
    if (errors < MAX_ERRORS && phase_keys.num() < PHASES)
      fail($sformatf("rst_n rose at only %0d distinct phases", phase_keys.num()));
    if (errors != 0) begin
      $display("reset core: %0d errors", errors);
      $display("RESET CORE FAIL");
    end else $display("RESET CORE PASS");
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog: the sweep did not finish within 5 ms");
    $display("RESET CORE FAIL");
    $finish;
  end

endmodule
