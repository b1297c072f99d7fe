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

  localparam int      LANES        = 8;

  localparam logic [15:0] A_CTRL       = 16'h4000;
  localparam logic [15:0] A_STATUS     = 16'h4004;
  localparam logic [15:0] A_SPIKES     = 16'h4008;
  localparam logic [15:0] A_UPDATES    = 16'h400C;
  localparam logic [15:0] A_COLLISIONS = 16'h4010;
  localparam logic [15:0] A_FULLSTALLS = 16'h4014;
  localparam logic [15:0] P_BASE       = 16'h0000;
  localparam logic [15:0] L_BASE       = 16'h1000;
  localparam logic [15:0] W_BASE       = 16'h2000;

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
  // Streams
  // =========================================================================

  // Each list word is given as its first target and count. In every list a
  // segment starts in the bank after the last target of the one before, and
  // the list holds a multiple of 8 targets.
  string stream_name   = "given";
  bit    capture_trace = 1'b0;
  int    list_source      [$];
  int    list_weight_base [$];
  int    list_base        [$];
  int    list_length      [$];
  int    list_word_start  [$];
  int    word_first       [$];
  int    word_count       [$];
  int    spike_list       [$];
  int    stream_updates   = 0;
  bit    capture_required = 1'b0;
  int    gap_after        = -1;
  int    gap_cycles       = 0;
  bit    table_check      = 1'b0;

  function automatic void add_list(input int source, input int weight_base, input int base);
    list_source.push_back(source);
    list_weight_base.push_back(weight_base);
    list_base.push_back(base);
    list_length.push_back(0);
    list_word_start.push_back(word_first.size());
  endfunction

  function automatic void add_word(input int first, input int count);
    word_first.push_back(first);
    word_count.push_back(count);
    list_length[list_length.size() - 1]++;
  endfunction

  // Each segment starts 64 targets after the end of the one before, so in
  // the bank after its last target.
  function automatic void add_chain(input int first, input int counts []);
    int next = first;

    foreach (counts[i]) begin
      add_word(next % 1024, counts[i]);
      next += counts[i] + 64;
    end
  endfunction

  function automatic bit select_stream(input string name);
    case (name)
      "given": begin
        add_list(195, 6247, 39);
        add_word(253, 50);
        add_word(159, 6);
        add_list(306, 15044, 56);
        add_word(937, 40);
        add_list(232, 1980, 42);
        add_word(508, 1);
        add_word(77, 7);
        add_word(484, 1);
        add_word(645, 7);
        add_word(588, 1);
        add_word(157, 7);
        add_word(468, 1);
        add_word(293, 7);
        add_list(84, 1876, 20);
        add_word(798, 4);
        add_word(402, 4);
        add_word(310, 4);
        add_word(730, 4);
        add_word(158, 4);
        add_word(258, 4);
        for (int r = 0; r < 3; r++) spike_list = {spike_list, 0, 1, 0, 2, 3, 1};
        stream_updates = 744;
      end

      "capture": begin
        add_list(17, 0, 100);
        add_word(100, 4);
        add_word(200, 4);
        add_word(300, 8);
        add_list(418, 40, 110);
        add_word(517, 8);
        add_list(645, 72, 120);
        add_word(734, 8);
        spike_list = '{0, 1, 2, 1, 2, 1, 2, 1, 2};
        stream_updates = 80;
        capture_required = 1'b1;
      end

      "capture-offset": begin
        add_list(17, 1, 100);
        add_word(100, 4);
        add_word(200, 4);
        add_word(300, 4);
        add_word(400, 4);
        add_word(500, 4);
        add_word(600, 4);
        add_list(418, 40, 110);
        add_word(517, 8);
        add_list(645, 72, 120);
        add_word(734, 8);
        spike_list = '{0, 1, 2, 1, 2, 1, 2, 1, 2};
        stream_updates = 88;
        capture_required = 1'b1;
      end

      // Source 263 keeps only the words up to its fourth group, and its last
      // count is 3 so that the list holds 32 targets.
      "drop": begin
        add_list(831, 3354, 582);
        add_word(158, 12);
        add_word(362, 4);
        add_word(814, 16);
        add_list(314, 8519, 570);
        add_word(383, 5);
        add_word(36, 3);
        add_word(327, 5);
        add_word(268, 3);
        add_word(591, 5);
        add_word(996, 5);
        add_word(537, 6);
        add_list(263, 7380, 591);
        add_word(317, 5);
        add_word(658, 5);
        add_word(759, 8);
        add_word(351, 3);
        add_word(882, 5);
        add_word(279, 3);
        add_word(186, 3);
        spike_list = '{0, 0, 1, 2};
        stream_updates = 128;
      end

      "overrun": begin
        add_list(37, 2049, 300);
        add_chain(5, '{4, 4, 4, 4, 4, 12, 0});
        add_list(158, 2089, 307);
        add_chain(102, '{4, 4, 4, 4, 4, 12, 0});
        add_list(279, 2129, 314);
        add_chain(199, '{4, 4, 4, 4, 4, 12, 0});
        add_list(400, 2169, 321);
        add_chain(296, '{4, 4, 4, 4, 4, 12, 0});
        add_list(521, 2209, 328);
        add_chain(393, '{4, 4, 4, 4, 4, 12, 0});
        add_list(642, 2249, 335);
        add_chain(490, '{4, 4, 4, 4, 4, 12, 0});
        add_list(763, 2289, 342);
        add_chain(587, '{4, 4, 4, 4, 4, 12, 0});
        add_list(884, 2329, 349);
        add_chain(684, '{4, 4, 4, 4, 4, 12, 0});
        add_list(1005, 2369, 356);
        add_chain(781, '{4, 4, 4, 4, 4, 12, 0});
        add_list(102, 2409, 363);
        add_chain(878, '{4, 4, 4, 4, 4, 12, 0});
        spike_list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
        stream_updates = 320;
      end

      // The second list follows 100 idle cycles after the last update of
      // the first, and the tables are read back disabled at the end.
      "idle-overrun": begin
        add_list(700, 5001, 500);
        add_chain(33, '{4, 4, 4, 4, 4, 12, 0});
        add_list(701, 5113, 510);
        add_word(600, 32);
        spike_list = '{0, 1};
        stream_updates = 64;
        gap_after = 0;
        gap_cycles = 100;
        table_check = 1'b1;
      end

      "odd-words": begin
        add_list(811, 9001, 600);
        add_chain(40, '{0, 8, 0});
        add_list(822, 9043, 603);
        add_chain(250, '{0, 8, 0});
        add_list(833, 9085, 606);
        add_chain(460, '{0, 8, 0});
        add_list(844, 9128, 609);
        add_chain(670, '{0, 8, 0});
        for (int r = 0; r < 4; r++) spike_list = {spike_list, 0, 1, 2, 3};
        stream_updates = 128;
      end

      "odd-words-5": begin
        add_list(855, 9201, 620);
        add_chain(20, '{0, 8, 0, 8, 0});
        add_list(866, 9251, 625);
        add_chain(330, '{0, 8, 0, 8, 0});
        add_list(877, 9301, 630);
        add_chain(640, '{0, 8, 0, 8, 0});
        add_list(888, 9344, 635);
        add_chain(950, '{0, 8, 0, 8, 0});
        for (int r = 0; r < 2; r++) spike_list = {spike_list, 0, 1, 2, 3};
        stream_updates = 128;
      end

      default: return 1'b0;
    endcase
    return 1'b1;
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
    for (int k = 0; k < list_source.size(); k++) begin
      int targets = 0;

      p_table[list_source[k]] = {1'b0, 1'b0, 6'(list_length[k]), 10'(list_base[k]), 14'(list_weight_base[k])};

      for (int w = 0; w < list_length[k]; w++) begin
        int word = list_word_start[k] + w;

        l_table[(list_base[k] + w) % 1024] = {11'd0, 11'(word_count[word]), 10'(word_first[word])};
        targets += word_count[word];
      end

      for (int j = 0; j < targets; j++) begin
        int          word = ((list_weight_base[k] + j) % 16384) / 8;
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
  bit gap_over   = 1'b0;

  function automatic bit offer_open(input int spike);
    return spike < spike_list.size() && (gap_after < 0 || spike != gap_after + 1 || gap_over);
  endfunction

  function automatic int offer_source(input int spike);
    return spike < spike_list.size() ? list_source[spike_list[spike]] : 0;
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
      spk_valid = offer_open(offer_next);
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
  int      burst_first   [2] = '{-1, -1};
  int      burst_last    [2] = '{-1, -1};
  int      burst_seen    [2] = '{0, 0};

  function automatic int burst_of(input int spike);
    return (gap_after >= 0 && spike > gap_after) ? 1 : 0;
  endfunction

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

  // A list starts from the capture register when its first group is taken
  // before its head words have reached the head queue. The probe names
  // aligner signals, so it is compiled only where CAPTURE_PROBE is defined.
  int capture_starts = 0;

`ifdef CAPTURE_PROBE
  always @(posedge clk) begin
    if (counting && dut.u_weight_align.take === 1'b1 && dut.u_weight_align.current_start === 1'b1
        && dut.u_weight_align.window_queued === 1'b0) begin
      capture_starts++;
      if (capture_trace) $display("rate: capture start in stream cycle %0d, group offset %0d",
                                  cycle_now - first_cycle, dut.u_weight_align.start_offset);
    end
  end
`endif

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
    burst_seen[burst_of(head.spike)]++;
    if (burst_first[burst_of(head.spike)] < 0) burst_first[burst_of(head.spike)] = cycle_now;
    burst_last[burst_of(head.spike)] = cycle_now;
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
    read_tables();

    $display("rate: loaded %0d descriptors, %0d list words, %0d weight words",
             p_table.num(), l_table.num(), w_table.num());
  endtask

  task automatic read_tables();
    logic [31:0] rdata;
    logic        ok;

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
  endtask

  // =========================================================================
  // Stream figures
  // =========================================================================

  function automatic void judge_stream();
    int    span = last_cycle - first_cycle + 1;
    int    bursts = gap_after >= 0 ? 2 : 1;
    int    short_cycles = 0;
    string where;

    if (bursts == 1)
      $display("rate: %0d spikes accepted, %0d updates in %0d cycles from the first transfer to the last (%0.4f a cycle)",
               offer_next, updates_seen, span, span > 0 ? real'(updates_seen) / span : 0.0);
    else
      $display("rate: %0d spikes accepted, %0d updates in %0d bursts", offer_next, updates_seen, bursts);

    for (int k = 0; k < bursts; k++) begin
      int burst_span = burst_first[k] < 0 ? 0 : burst_last[k] - burst_first[k] + 1;
      int burst_wanted = 0;

      foreach (spike_list[s])
        if (burst_of(s) == k)
          for (int w = 0; w < list_length[spike_list[s]]; w++)
            burst_wanted += word_count[list_word_start[spike_list[s]] + w];

      if (bursts > 1)
        $display("rate: burst %0d: %0d updates in %0d cycles from its first transfer to its last (%0.4f a cycle)",
                 k + 1, burst_seen[k], burst_span, burst_span > 0 ? real'(burst_seen[k]) / burst_span : 0.0);

      // every cycle between the first transfer of the burst and the last
      for (int c = burst_first[k] - first_cycle; c < burst_first[k] - first_cycle + burst_span; c++) begin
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

      if (bursts > 1 && burst_seen[k] == burst_wanted && burst_span != burst_wanted / LANES)
        fail($sformatf("burst %0d: %0d updates took %0d cycles from its first transfer to its last, expected %0d",
                       k + 1, burst_seen[k], burst_span, burst_wanted / LANES));
    end
    $display("rate: %0d cycles of the stream carry fewer than %0d updates", short_cycles, LANES);

    if (updates_seen != stream_updates)
      fail($sformatf("%0d updates arrived, expected %0d", updates_seen, stream_updates));
    else if (bursts == 1 && span != stream_updates / LANES)
      fail($sformatf("%0d updates took %0d cycles from the first transfer to the last, expected %0d",
                     updates_seen, span, stream_updates / LANES));

`ifdef CAPTURE_PROBE
    $display("rate: %0d lists started from the capture register", capture_starts);
    if (capture_required && capture_starts == 0)
      fail("no list started from the capture register");
`else
    if (capture_required)
      fail("the stream must be run with the capture probe (CAPTURE_PROBE)");
`endif
  endfunction

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    logic [31:0] status;
    logic        ok;
    int          cycles;

    void'($value$plusargs("stream=%s", stream_name));
    capture_trace = $test$plusargs("capture_trace");
    if (!select_stream(stream_name)) begin
      $display("ERROR: no stream named %s", stream_name);
      $error("RATE FAIL");
      $finish;
    end
    $display("rate: stream %s, %0d lists, %0d spikes", stream_name, list_source.size(), spike_list.size());

    build_tables();
    foreach (spike_list[s]) begin
      int k = spike_list[s];

      for (int w = 0; w < list_length[k]; w++) updates_expected += word_count[list_word_start[k] + w];
    end
    if (updates_expected != stream_updates)
      fail($sformatf("the tables give %0d updates for the stream, expected %0d", updates_expected, stream_updates));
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
    if (gap_after >= 0) begin
      while ((offer_next <= gap_after || updates_seen < updates_expected) && cycles < STREAM_LIMIT) begin
        @(posedge clk);
        #(DRIVE_DELAY);
        cycles++;
      end

      // idle gap
      apb_read(A_STATUS, status, ok);
      if (ok && status[0] !== 1'b1)
        fail($sformatf("STATUS reads %08h in the idle gap, %0d cycles after the last update", status,
                       cycle_now - 1 - last_cycle));
      if (cycle_now - 1 - last_cycle >= gap_cycles)
        fail($sformatf("the STATUS read in the idle gap ended %0d cycles after the last update, in a gap of %0d",
                       cycle_now - 1 - last_cycle, gap_cycles));
      while (cycle_now - 1 - last_cycle < gap_cycles) begin
        @(posedge clk);
        #(DRIVE_DELAY);
      end
      $display("rate: next spike offered %0d cycles after the last update, STATUS read %08h in the gap",
               cycle_now - 1 - last_cycle, status);
      gap_over  = 1'b1;
      spk_src   = 10'(offer_source(offer_next));
      spk_ts    = offer_ts(offer_next);
      spk_valid = offer_open(offer_next);
    end
    while ((offer_next < spike_list.size() || updates_seen < updates_expected) && cycles < STREAM_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    counting = 1'b0;
    if (cycles == STREAM_LIMIT)
      fail($sformatf("stream not finished after %0d cycles: %0d of %0d spikes accepted, %0d of %0d updates",
                     STREAM_LIMIT, offer_next, spike_list.size(), updates_seen, updates_expected));
    for (int b = 0; b < BANKS; b++)
      while (expected[b].size() > 0) begin
        automatic update_t head = expected[b].pop_front();

        fail($sformatf("bank %0d, spike %0d (source %0d) update %0d: index %0d weight %0d missing",
                       b, head.spike, head.source, head.order, head.index, head.weight));
      end
    judge_stream();

    // counters: no collision and no full queue on this stream
    expect_register("SPIKES", A_SPIKES, spike_list.size());
    expect_register("UPDATES", A_UPDATES, stream_updates);
    expect_register("COLLISIONS", A_COLLISIONS, 0);
    expect_register("FULLSTALLS", A_FULLSTALLS, 0);

    // tables read back disabled and idle
    if (table_check) begin
      apb_write(A_CTRL, 32'h0000_0000);
      apb_read(A_STATUS, status, ok);
      if (ok && status[0] !== 1'b1)
        fail($sformatf("STATUS reads %08h disabled after the stream, idle expected", status));
      read_tables();
      $display("rate: read back %0d descriptors, %0d list words, %0d weight words disabled after the stream",
               p_table.num(), l_table.num(), w_table.num());
    end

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
