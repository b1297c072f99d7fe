// ===========================================================================
// scd_disable_tb.sv : spikes accepted as a disable arrives
// ===========================================================================

`timescale 1ns/1ps

module scd_disable_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam realtime CLK_PERIOD   = 12.5;
  localparam realtime PCLK_PERIOD  = 40.0;
  localparam realtime PCLK_PHASE   = 7.31;
  localparam realtime PHASE_FIRST  = 0.4;
  localparam realtime OFFER_DELAY  = 1.0;
  localparam int      PHASES       = 16;
  localparam int      OFFSET_FIRST = 0;
  localparam int      OFFSETS      = 10;
  localparam int      ROUNDS       = PHASES * OFFSETS;
  localparam int      RESET_CYCLES = 4;
  localparam int      APB_LIMIT    = 64;
  localparam int      IDLE_POLLS   = 20;
  localparam int      BANKS        = 16;
  localparam int      MAX_ERRORS   = 20;
  localparam int      MAX_COUNT    = 32;

  localparam logic [15:0] A_CTRL    = 16'h4000;
  localparam logic [15:0] A_STATUS  = 16'h4004;
  localparam logic [15:0] A_SPIKES  = 16'h4008;
  localparam logic [15:0] A_UPDATES = 16'h400C;
  localparam logic [15:0] P_BASE    = 16'h0000;
  localparam logic [15:0] L_BASE    = 16'h1000;
  localparam logic [15:0] W_BASE    = 16'h2000;

  // Sources lie in both halves and both parities of the descriptor table.
  localparam int SOURCE_COUNT = 8;
  localparam int SOURCES     [SOURCE_COUNT] = '{3, 4, 130, 257, 511, 512, 700, 1023};
  localparam int LIST_LENGTH [SOURCE_COUNT] = '{1, 2, 3, 1, 2, 3, 3, 1};
  localparam int LIST_FIRST   = 64;
  localparam int LIST_STRIDE  = 4;
  localparam int WEIGHT_FIRST = 200;
  localparam int WEIGHT_STEP  = 29;

  // =========================================================================
  // Clocks
  // =========================================================================

  logic    clk          = 1'b0;
  logic    pclk         = 1'b0;
  realtime pclk_stretch = 0.0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // The low phase of pclk can be stretched once, so that the next rising
  // edge lands at a chosen phase of clk.
  initial begin
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = 1'b1;
      #(PCLK_PERIOD / 2.0) pclk = 1'b0;
      if (pclk_stretch > 0.0) #(pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  // Time from the last rising edge of clk, which rises at 6.25 ns and every
  // period after.
  function automatic realtime clk_phase(input realtime at);
    realtime shifted = at - CLK_PERIOD / 2.0;
    return shifted - CLK_PERIOD * $floor(shifted / CLK_PERIOD);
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
    return 4'((3 * index + 7) % 16);
  endfunction

  // Source 6 has an empty middle segment, and source 7 wraps from target
  // 1023 to target 0.
  function automatic void build_tables();
    for (int k = 0; k < SOURCE_COUNT; k++) begin
      int list_base   = LIST_FIRST + LIST_STRIDE * k;
      int weight_base = WEIGHT_FIRST + WEIGHT_STEP * k;
      int targets     = 0;

      p_table[SOURCES[k]] = {1'b0, 1'b0, 6'(LIST_LENGTH[k]), 10'(list_base), 14'(weight_base)};

      for (int w = 0; w < LIST_LENGTH[k]; w++) begin
        int first = (131 * k + 57 * w + 9) % 1024;
        int count = 1 + (k + w) % 4;

        if (k == 6 && w == 1) count = 0;
        if (k == 7) begin
          first = 1022;
          count = 3;
        end
        l_table[list_base + w] = {11'd0, 11'(count), 10'(first)};
        targets += count;
      end

      for (int j = 0; j < targets; j++) begin
        int          word   = (weight_base + j) / 8;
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
    logic [5:0] index;
    logic [3:0] weight;
    logic [3:0] ts;
  } update_t;

  update_t expected [BANKS][$];
  longint  updates_expected = 0;
  longint  updates_seen     = 0;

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
  // Spike link and bank ports
  // =========================================================================

  int      offer_next     = 0;
  int      accepted_total = 0;
  bit      disabled       = 1'b0;
  realtime off_time       = 0.0;
  bit      ready_reported = 1'b0;

  function automatic int offer_source(input int spike);
    return SOURCES[spike % SOURCE_COUNT];
  endfunction

  function automatic logic [3:0] offer_ts(input int spike);
    return 4'((5 * spike + 2) % 16);
  endfunction

  // Acceptances are taken before the bank ports, so that an update can
  // never be judged against a spike that is not yet recorded.
  always @(posedge clk) begin
    if (rst_n && spk_valid && spk_ready === 1'b1) begin
      if (disabled && $realtime > off_time)
        fail($sformatf("spike %0d (source %0d) accepted after the disabling write completed",
                       offer_next, spk_src));
      if (int'(spk_src) != offer_source(offer_next) || spk_ts !== offer_ts(offer_next))
        fail($sformatf("spike %0d offered as source %0d ts %0d, expected source %0d ts %0d",
                       offer_next, spk_src, spk_ts, offer_source(offer_next), offer_ts(offer_next)));
      expect_spike(offer_next, int'(spk_src), spk_ts);
      offer_next++;
      accepted_total++;
      spk_src <= 10'(offer_source(offer_next));
      spk_ts  <= offer_ts(offer_next);
    end

    if (disabled && $realtime > off_time && spk_ready !== 1'b0 && !ready_reported) begin
      fail($sformatf("spk_ready %b %0.1f ns after the disabling write completed",
                     spk_ready, $realtime - off_time + 2.0 * CLK_PERIOD));
      ready_reported = 1'b1;
    end

    for (int b = 0; b < BANKS; b++) begin
      if (rst_n && $isunknown(bank_valid[b]))
        fail($sformatf("bank %0d: bank_valid unknown", b));
      else if (rst_n && bank_valid[b] && bank_ready[b])
        take_update(b);
    end
  end

  function automatic void take_update(input int b);
    logic [5:0] index  = bank_index[6 * b +: 6];
    logic [3:0] weight = bank_weight[4 * b +: 4];
    logic [3:0] ts     = bank_ts[4 * b +: 4];
    update_t    head;

    updates_seen++;
    if (expected[b].size() == 0) begin
      fail($sformatf("bank %0d: update index %0d weight %0d ts %0d with none expected",
                     b, index, weight, ts));
      return;
    end
    head = expected[b].pop_front();
    if (index !== head.index || weight !== head.weight || ts !== head.ts)
      fail($sformatf("bank %0d, spike %0d (source %0d): expected index %0d weight %0d ts %0d, seen index %0d weight %0d ts %0d",
                     b, head.spike, head.source, head.index, head.weight, head.ts, index, weight, ts));
  endfunction

  function automatic void check_drained(input int round);
    for (int b = 0; b < BANKS; b++)
      while (expected[b].size() > 0) begin
        update_t head = expected[b].pop_front();
        fail($sformatf("round %0d, bank %0d, spike %0d (source %0d ts %0d): update index %0d weight %0d missing at idle",
                       round, b, head.spike, head.source, head.ts, head.index, head.weight));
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

  task automatic wait_idle(input int round);
    logic [31:0] status;
    logic        ok;

    for (int poll = 0; poll < IDLE_POLLS; poll++) begin
      apb_read(A_STATUS, status, ok);
      if (ok && status[0] === 1'b1) return;
    end
    fail($sformatf("round %0d: STATUS.idle still 0 after %0d reads", round, IDLE_POLLS));
  endtask

  // =========================================================================
  // Table load
  // =========================================================================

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

    $display("disable: loaded %0d descriptors, %0d list words, %0d weight words",
             p_table.num(), l_table.num(), w_table.num());
  endtask

  // =========================================================================
  // Rounds
  // =========================================================================

  int round_counts [MAX_COUNT + 1];
  int phases_seen  [PHASES];
  int rounds_run = 0;

  // The disabling write starts at a pclk edge placed at one of PHASES
  // phases of clk, and the offer rises OFFSET_FIRST to OFFSET_FIRST +
  // OFFSETS - 1 clk cycles after that edge, so the write reaches the core
  // in every cycle around the first offers.
  task automatic run_round(input int round);
    int      phase_step   = round % PHASES;
    int      offset       = OFFSET_FIRST + round / PHASES;
    realtime target_phase = PHASE_FIRST + phase_step * CLK_PERIOD / PHASES;
    realtime start_edge;
    realtime offer_edge;
    int      accepted_before;
    int      accepted;

    @(posedge pclk);
    #1;
    if (spk_ready !== 1'b1)
      fail($sformatf("round %0d: spk_ready %b at the start, with the block enabled and idle", round, spk_ready));

    start_edge   = $realtime - 1.0 + PCLK_PERIOD;
    pclk_stretch = target_phase - clk_phase(start_edge);
    if (pclk_stretch < 0.0) pclk_stretch += CLK_PERIOD;
    start_edge  += pclk_stretch;
    offer_edge   = start_edge - clk_phase(start_edge) + offset * CLK_PERIOD;
    accepted_before = accepted_total;
    phases_seen[phase_step]++;

    fork
      begin
        #(offer_edge + OFFER_DELAY - $realtime);
        spk_src   = 10'(offer_source(offer_next));
        spk_ts    = offer_ts(offer_next);
        spk_valid = 1'b1;
      end
      begin
        @(posedge pclk);
        if (abs_time(clk_phase($realtime) - target_phase) > 0.01)
          fail($sformatf("round %0d: pclk edge at clk phase %0.3f ns, expected %0.3f ns",
                         round, clk_phase($realtime), target_phase));
      end
      begin
        // The write reached the core before its response was returned, so
        // spk_ready must be low from 2 clk cycles after completion.
        apb_write(A_CTRL, 32'h0000_0000);
        off_time       = $realtime - 1.0 + 2.0 * CLK_PERIOD;
        ready_reported = 1'b0;
        disabled       = 1'b1;
      end
    join

    wait_idle(round);
    check_drained(round);

    accepted = accepted_total - accepted_before;
    round_counts[accepted > MAX_COUNT ? MAX_COUNT : accepted]++;

    // The offer was never taken while disabled, so it can be withdrawn.
    @(posedge clk);
    #(OFFER_DELAY);
    spk_valid = 1'b0;

    disabled = 1'b0;
    apb_write(A_CTRL, 32'h0000_0001);
  endtask

  function automatic realtime abs_time(input realtime value);
    return value < 0.0 ? -value : value;
  endfunction

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    logic [31:0] count;
    logic        ok;
    int          long_rounds;
    string       histogram = "";

    build_tables();

    repeat (RESET_CYCLES) @(posedge pclk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    load_tables();
    apb_write(A_CTRL, 32'h0000_0001);

    for (int round = 0; round < ROUNDS && errors < MAX_ERRORS; round++) begin
      run_round(round);
      rounds_run++;
    end

    apb_read(A_SPIKES, count, ok);
    if (ok && count !== 32'(accepted_total))
      fail($sformatf("SPIKES reads %0d, %0d spikes accepted", count, accepted_total));
    apb_read(A_UPDATES, count, ok);
    if (ok && count !== 32'(updates_expected))
      fail($sformatf("UPDATES reads %0d, %0d updates expected", count, updates_expected));

    // Coverage of the sweep
    for (int n = 0; n <= MAX_COUNT; n++)
      if (round_counts[n] > 0) histogram = {histogram, $sformatf(" %0d:%0d", n, round_counts[n])};
    foreach (phases_seen[p])
      if (errors < MAX_ERRORS && phases_seen[p] == 0) fail($sformatf("no round at phase step %0d", p));
    if (errors < MAX_ERRORS) begin
      if (round_counts[0] == 0) fail("no round offered its spike too late to be accepted");
      if (round_counts[1] == 0) fail("no round accepted exactly 1 spike before spk_ready fell");
      if (round_counts[2] == 0) fail("no round accepted exactly 2 spikes before spk_ready fell");
      long_rounds = 0;
      for (int n = 3; n <= MAX_COUNT; n++) long_rounds += round_counts[n];
      if (long_rounds == 0) fail("no round accepted 3 or more spikes before spk_ready fell");
    end

    $display("disable: %0d of %0d rounds, %0d spikes accepted, %0d updates seen, %0d expected",
             rounds_run, ROUNDS, accepted_total, updates_seen, updates_expected);
    $display("disable: spikes accepted in a round (spikes:rounds)%s", histogram);
    if (errors != 0) begin
      $display("disable: %0d errors", errors);
      $error("DISABLE FAIL");
    end else $display("DISABLE PASS");
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog: the sweep did not finish within 2 ms");
    $error("DISABLE FAIL");
    $finish;
  end

endmodule
