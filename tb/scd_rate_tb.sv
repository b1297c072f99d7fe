// ===========================================================================
// scd_rate_tb.sv : sustained rate over lists with offset weight bases
// ===========================================================================

`timescale 1ns/1ps

module scd_rate_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam realtime CLK_PERIOD   = 12.5;
  localparam realtime PCLK_PERIOD  = 40.0;
  localparam realtime PCLK_PHASE   = 7.31;
  localparam realtime DRIVE_DELAY  = 1.0;
  localparam int      RESET_CYCLES = 4;
  localparam int      APB_LIMIT    = 64;
  localparam int      IDLE_POLLS   = 20;
  localparam int      READY_LIMIT  = 64;
  localparam int      STREAM_LIMIT = 2000;
  localparam int      BANKS        = 16;
  localparam int      MAX_ERRORS   = 20;

  // Release width and the figures of the stream at that width
  localparam int      LANES        = 8;
  localparam int      UPDATES      = 744;
  localparam int      CYCLES       = UPDATES / LANES;

  localparam logic [15:0] A_CTRL       = 16'h4000;
  localparam logic [15:0] A_STATUS     = 16'h4004;
  localparam logic [15:0] A_SPIKES     = 16'h4008;
  localparam logic [15:0] A_UPDATES    = 16'h400C;
  localparam logic [15:0] A_COLLISIONS = 16'h4010;
  localparam logic [15:0] A_FULLSTALLS = 16'h4014;
  localparam logic [15:0] P_BASE       = 16'h0000;
  localparam logic [15:0] L_BASE       = 16'h1000;
  localparam logic [15:0] W_BASE       = 16'h2000;

  // Lists: every segment starts in the bank after the last target of the
  // one before, and every list holds a multiple of 8 targets.
  localparam int SOURCE_COUNT = 4;
  localparam int WORD_LIMIT   = 8;
  localparam int SOURCES      [SOURCE_COUNT] = '{195, 306, 232, 84};
  localparam int WEIGHT_BASE  [SOURCE_COUNT] = '{6247, 15044, 1980, 1876};
  localparam int LIST_BASE    [SOURCE_COUNT] = '{39, 56, 42, 20};
  localparam int LIST_LENGTH  [SOURCE_COUNT] = '{2, 1, 8, 6};
  localparam int SEGMENT_FIRST [SOURCE_COUNT][WORD_LIMIT] = '{
    '{253, 159,   0,   0,   0,   0,   0,   0},
    '{937,   0,   0,   0,   0,   0,   0,   0},
    '{508,  77, 484, 645, 588, 157, 468, 293},
    '{798, 402, 310, 730, 158, 258,   0,   0}
  };
  localparam int SEGMENT_COUNT [SOURCE_COUNT][WORD_LIMIT] = '{
    '{50, 6, 0, 0, 0, 0, 0, 0},
    '{40, 0, 0, 0, 0, 0, 0, 0},
    '{ 1, 7, 1, 7, 1, 7, 1, 7},
    '{ 4, 4, 4, 4, 4, 4, 0, 0}
  };

  // Stream: the sequence of sources, three times over
  localparam int SEQUENCE_LENGTH = 6;
  localparam int REPEATS         = 3;
  localparam int SPIKES          = SEQUENCE_LENGTH * REPEATS;
  localparam int SEQUENCE [SEQUENCE_LENGTH] = '{0, 1, 0, 2, 3, 1};

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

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

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // =========================================================================
  // Tables
  // =========================================================================

  logic [31:0] p_table [int];
  logic [31:0] l_table [int];
  logic [31:0] w_table [int];

  function automatic logic [3:0] weight_value(input int index);
    return 4'((7 * index + 5) % 16);
  endfunction

  function automatic void build_tables();
    for (int k = 0; k < SOURCE_COUNT; k++) begin
      int targets = 0;

      p_table[SOURCES[k]] = {1'b0, 1'b0, 6'(LIST_LENGTH[k]), 10'(LIST_BASE[k]), 14'(WEIGHT_BASE[k])};

      for (int w = 0; w < LIST_LENGTH[k]; w++) begin
        l_table[LIST_BASE[k] + w] = {11'd0, 11'(SEGMENT_COUNT[k][w]), 10'(SEGMENT_FIRST[k][w])};
        targets += SEGMENT_COUNT[k][w];
      end

      for (int j = 0; j < targets; j++) begin
        int          word = (WEIGHT_BASE[k] + j) / 8;
        logic [31:0] packed_weights;

        for (int n = 0; n < 8; n++) packed_weights[4 * n +: 4] = weight_value(8 * word + n);
        w_table[word] = packed_weights;
      end
    end
  endfunction

  // =========================================================================
  // Expected updates
  // =========================================================================

  typedef struct {
    int         spike;
    int         source;
    int         order;
    logic [5:0] index;
    logic [3:0] weight;
    logic [3:0] ts;
  } update_t;

  update_t expected [BANKS][$];
  int      updates_expected = 0;

  function automatic void expect_spike(input int spike, input int source, input logic [3:0] ts);
    logic [31:0] descriptor  = p_table[source];
    int          weight_base = int'(descriptor[13:0]);
    int          list_base   = int'(descriptor[23:14]);
    int          length      = int'(descriptor[29:24]);
    int          emitted     = 0;

    for (int k = 0; k < length; k++) begin
      logic [31:0] word  = l_table[(list_base + k) % 1024];
      int          first = int'(word[9:0]);
      int          count = int'(word[20:10]);

      for (int i = 0; i < count; i++) begin
        int      target = (first + i) % 1024;
        int      weight = (weight_base + emitted) % 16384;
        update_t update;

        update.spike  = spike;
        update.source = source;
        update.order  = emitted;
        update.index  = 6'(target / 16);
        update.weight = w_table[weight / 8][4 * (weight % 8) +: 4];
        update.ts     = ts;
        expected[target % 16].push_back(update);
        updates_expected++;
        emitted++;
      end
    end
  endfunction

  // =========================================================================
  // Spike link
  // =========================================================================

  int offer_next = 0;

  function automatic int offer_source(input int spike);
    return SOURCES[SEQUENCE[spike % SEQUENCE_LENGTH]];
  endfunction

  function automatic logic [3:0] offer_ts(input int spike);
    return 4'((5 * spike + 3) % 16);
  endfunction

  // Acceptance is recorded ahead of the bank ports of the same edge.
  always @(posedge clk) begin
    if (rst_n && spk_valid && spk_ready === 1'b1) begin
      expect_spike(offer_next, int'(spk_src), spk_ts);
      offer_next++;
    end
  end

  // Inputs change just after the edge, clear of the gated clocks inside.
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (spk_valid) begin
      spk_src   = 10'(offer_source(offer_next));
      spk_ts    = offer_ts(offer_next);
      spk_valid = offer_next < SPIKES;
    end
  end

  // =========================================================================
  // Bank ports
  // =========================================================================

  // Every edge after the first transfer is logged with its update count and
  // the last update taken, so that a gap can be placed in its list.
  bit      counting      = 1'b0;
  int      updates_seen  = 0;
  int      first_cycle   = -1;
  int      last_cycle    = -1;
  int      cycle_now     = 0;
  int      cycle_updates [$];
  int      cycle_spike   [$];
  int      cycle_order   [$];
  realtime cycle_time    [$];
  int      last_spike    = -1;
  int      last_order    = -1;

  always @(posedge clk) begin
    int taken;

    taken = 0;
    if (counting) begin
      for (int b = 0; b < BANKS; b++) begin
        if ($isunknown(bank_valid[b])) begin
          fail($sformatf("bank %0d: bank_valid unknown", b));
        end else if (bank_valid[b] && bank_ready[b]) begin
          take_update(b);
          taken++;
        end
      end

      if (taken > 0) begin
        if (first_cycle < 0) first_cycle = cycle_now;
        last_cycle = cycle_now;
      end
      if (first_cycle >= 0) begin
        cycle_updates.push_back(taken);
        cycle_spike.push_back(last_spike);
        cycle_order.push_back(last_order);
        cycle_time.push_back($realtime);
      end
      cycle_now++;
    end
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
      fail($sformatf("bank %0d, spike %0d (source %0d) update %0d: expected index %0d weight %0d ts %0d, seen index %0d weight %0d ts %0d",
                     b, head.spike, head.source, head.order, head.index, head.weight, head.ts, index, weight, ts));
    if (head.spike > last_spike || (head.spike == last_spike && head.order > last_order)) begin
      last_spike = head.spike;
      last_order = head.order;
    end
  endfunction

  // =========================================================================
  // APB access
  // =========================================================================

  `include "scd_apb_tasks.svh"

  task automatic apb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic ok);
    int cycles;

    apb_exchange(write, addr, wdata, APB_LIMIT, rdata, cycles);
    ok = (apb_pready === 1'b1) && (apb_pslverr === 1'b0);
    if (!ok)
      fail($sformatf("APB %s at %04h ended with pready %b pslverr %b after %0d cycles",
                     write ? "write" : "read", addr, apb_pready, apb_pslverr, cycles));
    #1;
    apb_idle();
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        ok;

    apb_access(1'b1, addr, wdata, rdata, ok);
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] rdata, output logic ok);
    apb_access(1'b0, addr, '0, rdata, ok);
  endtask

  task automatic expect_register(input string name, input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic        ok;

    apb_read(addr, rdata, ok);
    if (ok && rdata !== value)
      fail($sformatf("%s reads %0d, expected %0d", name, rdata, value));
  endtask

  task automatic load_tables();
    logic [31:0] rdata;
    logic        ok;

    foreach (p_table[s]) apb_write(P_BASE + 16'(4 * s), p_table[s]);
    foreach (l_table[a]) apb_write(L_BASE + 16'(4 * a), l_table[a]);
    foreach (w_table[w]) apb_write(W_BASE + 16'(4 * w), w_table[w]);

    foreach (p_table[s]) begin
      apb_read(P_BASE + 16'(4 * s), rdata, ok);
      if (ok && rdata !== p_table[s])
        fail($sformatf("descriptor %0d reads %08h, written %08h", s, rdata, p_table[s]));
    end
    foreach (l_table[a]) begin
      apb_read(L_BASE + 16'(4 * a), rdata, ok);
      if (ok && rdata !== l_table[a])
        fail($sformatf("list word %0d reads %08h, written %08h", a, rdata, l_table[a]));
    end
    foreach (w_table[w]) begin
      apb_read(W_BASE + 16'(4 * w), rdata, ok);
      if (ok && rdata !== w_table[w])
        fail($sformatf("weight word %0d reads %08h, written %08h", w, rdata, w_table[w]));
    end

    $display("rate: loaded %0d descriptors, %0d list words, %0d weight words",
             p_table.num(), l_table.num(), w_table.num());
  endtask

  // =========================================================================
  // Stream figures
  // =========================================================================

  function automatic void judge_stream();
    int    span = last_cycle - first_cycle + 1;
    int    short_cycles = 0;
    string where;

    $display("rate: %0d spikes accepted, %0d updates in %0d cycles from the first transfer to the last (%0.4f a cycle)",
             offer_next, updates_seen, span, span > 0 ? real'(updates_seen) / span : 0.0);

    // every cycle between the first transfer and the last
    for (int c = 0; c < span; c++) begin
      if (cycle_updates[c] == LANES) continue;
      short_cycles++;
      if (cycle_spike[c] < 0)
        where = "before any update";
      else
        where = $sformatf("after %0d updates of spike %0d (source %0d)", cycle_order[c] + 1,
                          cycle_spike[c], offer_source(cycle_spike[c]));
      fail($sformatf("stream cycle %0d at %0.3f ns carries %0d updates, expected %0d, %s",
                     c, cycle_time[c], cycle_updates[c], LANES, where));
    end
    $display("rate: %0d cycles of the stream carry fewer than %0d updates", short_cycles, LANES);

    if (updates_seen != UPDATES)
      fail($sformatf("%0d updates arrived, expected %0d", updates_seen, UPDATES));
    else if (span != CYCLES)
      fail($sformatf("%0d updates took %0d cycles from the first transfer to the last, expected %0d",
                     updates_seen, span, CYCLES));
  endfunction

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    logic [31:0] status;
    logic        ok;
    int          cycles;

    build_tables();
    for (int s = 0; s < SPIKES; s++) begin
      int k;
      int targets;

      k       = SEQUENCE[s % SEQUENCE_LENGTH];
      targets = 0;
      for (int w = 0; w < LIST_LENGTH[k]; w++) targets += SEGMENT_COUNT[k][w];
      updates_expected += targets;
    end
    if (updates_expected != UPDATES)
      fail($sformatf("the tables give %0d updates for the stream, expected %0d", updates_expected, UPDATES));
    updates_expected = 0;

    repeat (RESET_CYCLES) @(posedge pclk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    apb_read(A_STATUS, status, ok);
    if (!ok || status[11:8] !== 4'(LANES)) begin
      fail($sformatf("STATUS reads %08h, the stream figures hold at %0d lanes", status, LANES));
      $error("RATE FAIL");
      $finish;
    end
    load_tables();

    // enabled and idle
    apb_write(A_CTRL, 32'h0000_0001);
    cycles = 0;
    while (spk_ready !== 1'b1 && cycles < READY_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (spk_ready !== 1'b1) fail($sformatf("spk_ready still %b %0d cycles after the enable", spk_ready, cycles));

    // stream
    @(posedge clk);
    #(DRIVE_DELAY);
    counting  = 1'b1;
    spk_src   = 10'(offer_source(0));
    spk_ts    = offer_ts(0);
    spk_valid = 1'b1;
    cycles    = 0;
    while ((offer_next < SPIKES || updates_seen < updates_expected) && cycles < STREAM_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    counting = 1'b0;
    if (cycles == STREAM_LIMIT)
      fail($sformatf("stream not finished after %0d cycles: %0d of %0d spikes accepted, %0d of %0d updates",
                     STREAM_LIMIT, offer_next, SPIKES, updates_seen, updates_expected));
    for (int b = 0; b < BANKS; b++)
      while (expected[b].size() > 0) begin
        automatic update_t head = expected[b].pop_front();

        fail($sformatf("bank %0d, spike %0d (source %0d) update %0d: index %0d weight %0d missing",
                       b, head.spike, head.source, head.order, head.index, head.weight));
      end
    judge_stream();

    // counters: no collision and no full queue on this stream
    expect_register("SPIKES", A_SPIKES, SPIKES);
    expect_register("UPDATES", A_UPDATES, UPDATES);
    expect_register("COLLISIONS", A_COLLISIONS, 0);
    expect_register("FULLSTALLS", A_FULLSTALLS, 0);

    if (errors != 0) begin
      $display("rate: %0d errors", errors);
      $error("RATE FAIL");
    end else $display("RATE PASS");
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog: the run did not finish within 2 ms");
    $error("RATE FAIL");
    $finish;
  end

endmodule
