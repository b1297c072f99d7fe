// ===========================================================================
// scd_tb.sv : self-checking testbench of the connectivity decoder
// ===========================================================================

`timescale 1ns/1ps

module scd_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int      BANKS        = 16;
  localparam int      CASE_WORDS   = 1 << 17;
  localparam int      TABLE_WORDS  = 4096;
  localparam int      MAX_ERRORS   = 20;
  localparam realtime PCLK_PERIOD  = 40.0;
  localparam realtime PCLK_PHASE   = 7.31;

  localparam logic [31:0] CASE_MAGIC  = 32'h5CD0_0001;
  localparam logic [7:0]  TAG_TABLE   = 8'h01;
  localparam logic [7:0]  TAG_SPIKES  = 8'h02;
  localparam logic [7:0]  TAG_EXPECT  = 8'h03;
  localparam logic [7:0]  TAG_COLLIDE = 8'h04;
  localparam logic [7:0]  TAG_END     = 8'hFF;

  localparam logic [15:0] A_CTRL       = 16'h4000;
  localparam logic [15:0] A_STATUS     = 16'h4004;
  localparam logic [15:0] A_SPIKES     = 16'h4008;
  localparam logic [15:0] A_UPDATES    = 16'h400C;
  localparam logic [15:0] A_COLLISIONS = 16'h4010;
  localparam logic [15:0] A_FULLSTALLS = 16'h4014;
  localparam logic [15:0] A_INSTALLS   = 16'h4018;

  typedef enum int {RESET_NONE, RESET_OPEN, RESET_ERROR, RESET_EITHER} reset_class_t;

  // =========================================================================
  // Clocks
  // =========================================================================

  real  period_ns = 12.5;
  logic clk       = 1'b0;
  logic pclk      = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // =========================================================================
  // Device under test
  // =========================================================================

  logic        rst_n       = 1'b1;
  logic        presetn     = 1'b1;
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
  // Verdict
  // =========================================================================

  int          errors       = 0;
  bit          checks_on    = 1'b0;
  bit          stop_now     = 1'b0;
  string       test_name    = "workload";
  int          seed         = 1;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void fatal(input string text);
    fail(text);
    stop_now = 1'b1;
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  always @(errors) if (errors >= MAX_ERRORS) stop_now = 1'b1;
  always @(posedge stop_now) finish_bench();

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // =========================================================================
  // Case data
  // =========================================================================

  logic [31:0] case_mem [CASE_WORDS];
  logic [15:0] load_addr [$];
  logic [31:0] load_data [$];
  logic [31:0] spike_word [$];
  int unsigned spike_updates [$];
  int unsigned collide_low [$];
  int unsigned collide_high [$];
  logic [31:0] expected [BANKS][$];
  longint      first_transfer [];
  longint      last_transfer [];
  bit          collisions_known = 1'b0;
  int          lanes            = 0;

  task automatic load_case(input string name);
    string       path;
    int          at;
    int          count;
    logic [7:0]  tag;
    logic [31:0] param;

    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++) case_mem[i] = '1;
    $readmemh(path, case_mem);
    if (case_mem[0] !== CASE_MAGIC) begin
      fatal($sformatf("%s is missing or is not a case file", path));
      return;
    end

    at = 1;
    forever begin
      tag   = case_mem[at][31:24];
      count = int'(case_mem[at][23:0]);
      param = case_mem[at + 1];
      at += 2;
      if (tag == TAG_END) break;
      if (at + 2 * count > CASE_WORDS) begin
        fatal($sformatf("%s: section at word %0d runs past the end", path, at));
        return;
      end
      case (tag)
        TAG_TABLE: begin
          for (int i = 0; i < count; i++) begin
            load_addr.push_back(param[15:0] + 16'(4 * i));
            load_data.push_back(case_mem[at + i]);
          end
          at += count;
        end
        TAG_SPIKES: begin
          for (int i = 0; i < count; i++) begin
            spike_word.push_back(case_mem[at + 2 * i]);
            spike_updates.push_back(case_mem[at + 2 * i + 1]);
          end
          at += 2 * count;
        end
        TAG_EXPECT: begin
          for (int i = 0; i < count; i++) expected[param[3:0]].push_back(case_mem[at + i]);
          at += count;
        end
        TAG_COLLIDE: begin
          if (param == 32'(lanes)) begin
            collisions_known = 1'b1;
            for (int i = 0; i < count; i++) begin
              collide_low.push_back(case_mem[at + 2 * i]);
              collide_high.push_back(case_mem[at + 2 * i + 1]);
            end
          end
          at += 2 * count;
        end
        default: begin
          fatal($sformatf("%s: unknown section tag %02h at word %0d", path, tag, at - 2));
          return;
        end
      endcase
    end

    first_transfer = new[spike_word.size()];
    foreach (first_transfer[i]) first_transfer[i] = -1;
    last_transfer = new[spike_word.size()];
    $display("case %s: %0d table words, %0d spikes", name, load_addr.size(), spike_word.size());
  endtask

  // =========================================================================
  // Table shadow
  // =========================================================================

  logic [31:0] shadow       [TABLE_WORDS];
  bit          shadow_known [TABLE_WORDS];
  int          pending_word [$];
  logic [31:0] pending_old  [$];
  logic [31:0] pending_new  [$];

  initial foreach (shadow_known[i]) shadow_known[i] = 1'b0;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] strb);
    logic [31:0] result = old;
    for (int b = 0; b < 4; b++) if (strb[b]) result[8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  function automatic void add_pending(input int word, input logic [31:0] old, input logic [31:0] data);
    if (old == data) return;
    pending_word.push_back(word);
    pending_old.push_back(old);
    pending_new.push_back(data);
  endfunction

  function automatic int pending_index(input int word);
    foreach (pending_word[i]) if (pending_word[i] == word) return i;
    return -1;
  endfunction

  // =========================================================================
  // Reset history
  // =========================================================================

  realtime rst_fall_time     = 0.0;
  realtime rst_rise_time     = -1.0e9;
  realtime presetn_fall_time = 0.0;
  realtime presetn_rise_time = -1.0e9;
  bit      reset_seen        = 1'b0;
  bit      grace_open        = 1'b0;

  always @(posedge rst_n or posedge presetn) grace_open = 1'b1;

  function automatic reset_class_t reset_class(input realtime start, input realtime finish);
    if (rst_fall_time > start && rst_fall_time <= finish) return RESET_OPEN;
    if (rst_fall_time <= start && (rst_rise_time < rst_fall_time || rst_rise_time > start))
      return RESET_ERROR;
    if (start - rst_rise_time < 1.9 * PCLK_PERIOD) return RESET_ERROR;
    if (start - rst_rise_time < 5.0 * PCLK_PERIOD) return RESET_EITHER;
    return RESET_NONE;
  endfunction

  function automatic realtime last_reset_event(input realtime finish);
    realtime last = -1.0e9;
    if (rst_fall_time <= finish && rst_fall_time > last) last = rst_fall_time;
    if (rst_rise_time <= finish && rst_rise_time > last) last = rst_rise_time;
    if (presetn_fall_time <= finish && presetn_fall_time > last) last = presetn_fall_time;
    if (presetn_rise_time <= finish && presetn_rise_time > last) last = presetn_rise_time;
    return last;
  endfunction

  // Only the first normal transfer after a reset may wait 8 more cycles, for
  // an aborted acknowledge to die away. Transfers cut by a reset or started
  // close to one get the same allowance from the reset.
  function automatic realtime transfer_limit(input realtime start, input realtime finish,
                                             input reset_class_t outcome);
    realtime last = last_reset_event(finish);
    if (last > start) return last + 25.0 * PCLK_PERIOD;
    if (outcome != RESET_NONE) return start + 25.0 * PCLK_PERIOD;
    if (grace_open) begin
      grace_open = 1'b0;
      return start + 25.0 * PCLK_PERIOD;
    end
    return start + 17.0 * PCLK_PERIOD;
  endfunction

  // =========================================================================
  // Scoreboard state
  // =========================================================================

  longint      cycle             = 0;
  int          spike_next        = 0;
  bit          spike_run         = 1'b0;
  int          spike_gap_percent = 0;
  bit          steady_check      = 1'b0;
  longint      accept_cycle  [$];
  longint      refused_cycle     = 0;
  int          expect_head   [BANKS];
  int          accepted_end  [BANKS];
  int          ready_mode    [BANKS];
  int          ready_percent [BANKS];

  longint      transfer_count    = 0;
  longint      transfer_first    = -1;
  longint      transfer_last     = -1;

  int          base_early        = 0;
  int          base_late         = 0;
  int          base_open         = 0;
  int          base_settled      = 0;
  int          settled           = 0;
  longint      base_transfers    = 0;
  longint      installs_total    = 0;
  longint      installs_early    = 0;
  longint      installs_late     = 0;
  int          installs_slack    = 0;
  bit          stall_free        = 1'b1;
  bit          ctrl_enable       = 1'b0;
  bit          known_off         = 1'b1;
  longint      off_cycle         = 0;
  bit          outputs_quiet     = 1'b1;
  bit          ready_seen        = 1'b0;
  bit          table_locked      = 1'b0;

  initial begin
    foreach (expect_head[b]) begin
      expect_head[b]   = 0;
      accepted_end[b]  = 0;
      ready_mode[b]    = 0;
      ready_percent[b] = 100;
    end
  end

  function automatic int spike_of(input logic [31:0] entry);
    return int'(entry[29:14]);
  endfunction

  function automatic void advance_accepted();
    for (int b = 0; b < BANKS; b++)
      while (accepted_end[b] < expected[b].size() && spike_of(expected[b][accepted_end[b]]) < spike_next)
        accepted_end[b]++;
  endfunction

  function automatic int outstanding();
    int total = 0;
    for (int b = 0; b < BANKS; b++) total += accepted_end[b] - expect_head[b];
    return total;
  endfunction

  function automatic void flush_expected();
    for (int b = 0; b < BANKS; b++) expect_head[b] = accepted_end[b];
  endfunction

  // =========================================================================
  // Spike link
  // =========================================================================

  always @(posedge clk) begin
    if (!(rst_n && spk_valid && spk_ready)) refused_cycle = cycle;
    if (checks_on && rst_n && spk_valid && spk_ready) begin
      if (spike_next >= spike_word.size()) fail("spike accepted beyond the end of the case");
      else begin
        if (steady_check && spike_word[spike_next][16] && spike_next > 0 &&
            accept_cycle[spike_next - 1] != cycle - 1)
          fail($sformatf("spike %0d accepted %0d cycles after the previous one in a back-to-back stream",
                         spike_next, cycle - accept_cycle[spike_next - 1]));
        accept_cycle.push_back(cycle);
        if (spike_word[spike_next][15]) spike_run = 1'b0;
        spike_next++;
        advance_accepted();
      end
    end

    if (spike_run && spike_next < spike_word.size() && !(spike_gap_percent > 0 && chance(spike_gap_percent))) begin
      spk_valid <= 1'b1;
      spk_src   <= spike_word[spike_next][9:0];
      spk_ts    <= spike_word[spike_next][13:10];
    end else begin
      spk_valid <= 1'b0;
      spk_src   <= random32()[9:0];
      spk_ts    <= random32()[3:0];
    end
  end

  // =========================================================================
  // Bank ports
  // =========================================================================

  logic [15:0] held = '0;
  logic [2:0]  quiet_reported = '0;
  logic [13:0] held_payload [BANKS];

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      case (ready_mode[b])
        0:       bank_ready[b] <= 1'b1;
        1:       bank_ready[b] <= 1'b0;
        default: bank_ready[b] <= chance(ready_percent[b]);
      endcase
  end

  function automatic logic [13:0] payload(input int b);
    return {bank_ts[4 * b +: 4], bank_weight[4 * b +: 4], bank_index[6 * b +: 6]};
  endfunction

  function automatic void take_update(input int b);
    logic [31:0] entry;
    int          spike;
    logic [13:0] seen = payload(b);

    transfer_count++;
    if (transfer_first < 0) transfer_first = cycle;
    transfer_last = cycle;

    if (expect_head[b] >= expected[b].size()) begin
      fail($sformatf("bank %0d: update index %0d weight %0d ts %0d with none expected",
                     b, seen[5:0], seen[9:6], seen[13:10]));
      return;
    end
    entry = expected[b][expect_head[b]];
    spike = spike_of(entry);
    if (spike >= spike_next)
      fail($sformatf("bank %0d: update index %0d before spike %0d was accepted", b, seen[5:0], spike));
    else if (entry[13:0] !== seen)
      fail($sformatf("bank %0d, update %0d of the case (spike %0d): expected index %0d weight %0d ts %0d, seen index %0d weight %0d ts %0d",
                     b, expect_head[b], spike, entry[5:0], entry[9:6], entry[13:10],
                     seen[5:0], seen[9:6], seen[13:10]));
    if (spike < first_transfer.size() && first_transfer[spike] < 0) first_transfer[spike] = cycle;
    if (spike < last_transfer.size()) last_transfer[spike] = cycle;
    expect_head[b]++;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checks_on) begin
      // Each of these is reported once a stretch, so later checks still get a line.
      if ((!rst_n || outputs_quiet) && bank_valid != '0 && !quiet_reported[0]) begin
        fail($sformatf("bank_valid %04h in or after a core reset before enable", bank_valid));
        quiet_reported[0] = 1'b1;
      end
      if ((!rst_n || outputs_quiet) && spk_ready && !quiet_reported[1]) begin
        fail("spk_ready high in or after a core reset before enable");
        quiet_reported[1] = 1'b1;
      end
      if (known_off && cycle >= off_cycle && spk_ready && !quiet_reported[2]) begin
        fail("spk_ready high 2 cycles after a disabling write completed");
        quiet_reported[2] = 1'b1;
      end
      if (spk_ready) ready_seen = 1'b1;
      if (bank_valid == '0) quiet_reported[0] = 1'b0;
      if (!spk_ready) quiet_reported[2:1] = 2'b00;

      for (int b = 0; b < BANKS; b++) begin
        if (held[b] && rst_n && !reset_seen)
          assert (bank_valid[b] && payload(b) == held_payload[b])
          else fail($sformatf("bank %0d: update withdrawn or changed before it was taken", b));
        if (rst_n && bank_valid[b] && bank_ready[b]) take_update(b);
      end

      if (bank_ready != '1) stall_free = 1'b0;
      if (rst_n && spk_valid && !spk_ready) installs_total++;
    end

    held = bank_valid & ~bank_ready;
    for (int b = 0; b < BANKS; b++) held_payload[b] = payload(b);
    reset_seen = 1'b0;
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    #0.001;
    if (checks_on) begin
      assert (bank_valid == '0 && !spk_ready)
      else fail("spk_ready or bank_valid high just after rst_n fell");
    end
  end

  // =========================================================================
  // APB master
  // =========================================================================

  `include "scd_apb_tasks.svh"

  realtime apb_last_end  = -1.0;
  bit      apb_start_now = 1'b0;

  always @(posedge pclk) begin
    if (checks_on) begin
      if (!presetn)
        assert (!apb_pready && !apb_pslverr && apb_prdata == '0)
        else fail("APB outputs not 0 while presetn is low");
      else begin
        assert (!apb_pslverr || apb_pready) else fail("apb_pslverr high without apb_pready");
        if (!(apb_psel && apb_penable && !apb_pwrite && apb_pready && !apb_pslverr))
          assert (apb_prdata == '0)
          else fail($sformatf("apb_prdata %08h outside a read that ends without error", apb_prdata));
      end
    end
  end

  always @(negedge presetn) begin
    #0.001;
    if (checks_on)
      assert (!apb_pready && !apb_pslverr && apb_prdata == '0)
      else fail("APB outputs not 0 just after presetn fell");
  end

  task automatic apb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] data,
                          input logic [3:0] strb, output logic [31:0] rdata, output logic err,
                          output bit done, output realtime start);
    int cycles = 0;

    rdata = '0;
    err   = 1'b0;
    done  = 1'b0;
    if (apb_start_now) apb_start_now = 1'b0;
    else begin
      if ($realtime != apb_last_end) @(posedge pclk);
      while (!presetn) @(posedge pclk);
    end

    // Inputs change just after the edge, so that no sampling edge races with them.
    #0.01;
    start = $realtime;
    apb_setup(write, addr, write ? data : random32(), write ? strb : 4'h0);

    @(posedge pclk or negedge presetn);
    if (presetn) begin
      #0.01;
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn) break;
        cycles++;
        if (apb_pready) begin
          rdata = apb_prdata;
          err   = apb_pslverr;
          done  = 1'b1;
          break;
        end
        if (cycles > 400) begin
          fatal($sformatf("APB transfer at %04h never completed", addr));
          break;
        end
      end
    end

    if (done) begin
      #0.01;
      apb_last_end = $realtime;
    end
    apb_idle();
    apb_paddr   = random32()[15:0];
    apb_pwdata  = random32();
  endtask

  task automatic apb_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, input bit legal, output logic [31:0] rdata,
                            output logic err, output reset_class_t outcome, output bit done);
    realtime start;
    string   kind;
    string   since;

    apb_transfer(write, addr, data, strb, rdata, err, done, start);
    outcome = reset_class(start, $realtime);
    if (!done) return;
    if ($realtime > transfer_limit(start, $realtime, outcome) + 0.5)
      fail($sformatf("APB transfer at %04h took %0.1f pclk cycles", addr, ($realtime - start) / PCLK_PERIOD));
    if (write) kind = "write";
    else kind = "read";
    since = $sformatf("started %0.2f pclk cycles after rst_n rose at %0.3f ns",
                      (start - rst_rise_time) / PCLK_PERIOD, rst_rise_time);
    case (outcome)
      RESET_NONE:
        if (err && legal)
          fail($sformatf("APB %s at %04h ended with pslverr (%s)", kind, addr, since));
        else if (!err && !legal)
          fail($sformatf("APB %s at %04h ended without the expected pslverr", kind, addr));
      RESET_ERROR:
        if (!err)
          fail($sformatf("APB %s at %04h ended without pslverr (%s)", kind, addr, since));
      default:
        if (!legal && !err)
          fail($sformatf("refused APB %s at %04h ended without pslverr", kind, addr));
    endcase
  endtask

  // =========================================================================
  // Register and table access
  // =========================================================================

  typedef enum int {OP_PLAIN, OP_TABLE_WRITE, OP_TABLE_READ, OP_CTRL} op_kind_t;

  bit           op_busy    = 1'b0;
  op_kind_t     op_kind    = OP_PLAIN;
  logic         op_write   = 1'b0;
  logic [15:0]  op_addr    = '0;
  logic [31:0]  op_data    = '0;
  logic [3:0]   op_strb    = '0;
  bit           op_legal   = 1'b1;
  logic [31:0]  op_rdata   = '0;
  logic         op_err     = 1'b0;
  reset_class_t op_outcome = RESET_NONE;
  bit           op_done    = 1'b0;

  function automatic void table_write_done();
    int          word  = int'(op_addr[13:2]);
    logic [31:0] after = merge(shadow[word], op_data, op_strb);

    if (!op_legal) return;
    if (op_done && !op_err) begin
      if (pending_index(word) >= 0) fail($sformatf("table word %04h written while its value is open", op_addr));
      shadow[word]       = after;
      shadow_known[word] = 1'b1;
    end else if (shadow_known[word])
      add_pending(word, shadow[word], after);
  endfunction

  function automatic void table_read_done();
    int word = int'(op_addr[13:2]);
    int open;

    if (!op_done || op_err || !op_legal) return;
    open = pending_index(word);
    if (open >= 0) begin
      if (op_rdata !== pending_old[open] && op_rdata !== pending_new[open])
        fail($sformatf("table word %04h reads %08h, neither the old %08h nor the new %08h",
                       op_addr, op_rdata, pending_old[open], pending_new[open]));
      shadow[word] = op_rdata;
      pending_word.delete(open);
      pending_old.delete(open);
      pending_new.delete(open);
    end else if (shadow_known[word] && op_rdata !== shadow[word])
      fail($sformatf("table word %04h reads %08h, expected %08h", op_addr, op_rdata, shadow[word]));
  endfunction

  // The write reached the core before it completed, so spk_ready must be low
  // from the third clk edge after completion.
  function automatic void ctrl_write_done();
    if (op_done && !op_err && op_strb[0]) begin
      ctrl_enable = op_data[0];
      if (!op_data[0] && !known_off) begin
        known_off = 1'b1;
        off_cycle = cycle + 2;
      end
    end
  endfunction

  // One process runs every transfer, so that the transfer code is built once.
  always begin
    wait (op_busy);
    apb_access(op_write, op_addr, op_data, op_strb, op_legal, op_rdata, op_err, op_outcome, op_done);
    case (op_kind)
      OP_TABLE_WRITE: table_write_done();
      OP_TABLE_READ:  table_read_done();
      OP_CTRL:        ctrl_write_done();
      default:        ;
    endcase
    op_busy = 1'b0;
  end

  task automatic apb_op(input op_kind_t kind, input logic write, input logic [15:0] addr,
                        input logic [31:0] data, input logic [3:0] strb, input bit legal);
    wait (!op_busy);
    op_kind  = kind;
    op_write = write;
    op_addr  = addr;
    op_data  = data;
    op_strb  = strb;
    op_legal = legal;
    op_busy  = 1'b1;
    wait (!op_busy);
  endtask

  function automatic bit table_open();
    return !table_locked && !ctrl_enable;
  endfunction

  task automatic apb_plain(input logic write, input logic [15:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, input bit legal);
    apb_op(OP_PLAIN, write, addr, data, strb, legal);
  endtask

  task automatic write_table(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    apb_op(OP_TABLE_WRITE, 1'b1, addr, data, strb, table_open());
  endtask

  task automatic check_table(input logic [15:0] addr);
    apb_op(OP_TABLE_READ, 1'b0, addr, 32'h0, 4'h0, table_open());
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] rdata);
    apb_op(OP_PLAIN, 1'b0, addr, 32'h0, 4'h0, 1'b1);
    rdata = op_rdata;
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input string name);
    apb_op(OP_PLAIN, 1'b0, addr, 32'h0, 4'h0, 1'b1);
    if (op_rdata !== value) fail($sformatf("%s reads %08h, expected %08h", name, op_rdata, value));
  endtask

  task automatic write_ctrl(input bit enable, input bit clear = 1'b0, input logic [3:0] strb = 4'h1);
    if (enable && strb[0]) begin
      known_off     = 1'b0;
      outputs_quiet = 1'b0;
    end
    apb_op(OP_CTRL, 1'b1, A_CTRL, {random32()[31:2], clear, enable}, strb, 1'b1);
  endtask

  task automatic set_enable(input bit enable);
    write_ctrl(enable);
  endtask

  // =========================================================================
  // Counters and quiet points
  // =========================================================================

  function automatic longint sum_updates(input int first, input int last);
    longint total = 0;
    for (int i = first; i < last; i++) total += spike_updates[i];
    return total;
  endfunction

  function automatic longint sum_collide(input int first, input int last, input bit high);
    longint total = 0;
    for (int i = first; i < last; i++) total += high ? collide_high[i] : collide_low[i];
    return total;
  endfunction

  function automatic bit any_format(input int first, input int last);
    for (int i = first; i < last; i++) if (spike_word[i][14]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint installs_seen();
    return installs_total - installs_late;
  endfunction

  function automatic int oldest_open();
    int oldest = spike_next;
    for (int b = 0; b < BANKS; b++)
      if (expect_head[b] < accepted_end[b] && spike_of(expected[b][expect_head[b]]) < oldest)
        oldest = spike_of(expected[b][expect_head[b]]);
    return oldest;
  endfunction

  // A clear reaches the core at some edge between the start and the end of
  // its transfer. Events before the start are never counted afterwards and
  // events after the end always are.
  function automatic void mark_early();
    base_early     = spike_next;
    base_open      = oldest_open();
    base_settled   = settled;
    base_transfers = transfer_count;
    installs_early = installs_total;
    if (outstanding() == 0) stall_free = 1'b1;
  endfunction

  function automatic void mark_late();
    base_late      = spike_next;
    installs_late  = installs_total;
    installs_slack = 0;
  endfunction

  function automatic void new_baseline();
    mark_early();
    mark_late();
  endfunction

  task automatic wait_drained();
    longint start = cycle;
    int     limit = 20000 + 8 * outstanding();
    while (outstanding() != 0) begin
      if (cycle - start > limit) begin
        for (int b = 0; b < BANKS; b++)
          if (accepted_end[b] != expect_head[b])
            fail($sformatf("bank %0d: %0d updates missing, next is update %0d of the case (spike %0d)",
                           b, accepted_end[b] - expect_head[b], expect_head[b],
                           spike_of(expected[b][expect_head[b]])));
        stop_now = 1'b1;
        break;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int          first_spike;
    for (int tries = 0; tries < 32; tries++) begin
      first_spike = spike_next;
      read_reg(A_STATUS, status);
      if (status[0]) begin
        settled = first_spike;
        return;
      end
    end
    fail("STATUS.idle stays 0 after every update was delivered");
  endtask

  task automatic check_status(input bit must_set, input bit may_set);
    logic [31:0] status;
    read_reg(A_STATUS, status);
    if (status[0] !== 1'b1) fail("STATUS.idle is 0 at a quiet point");
    if (must_set && status[1] !== 1'b1) fail("STATUS.format is 0, expected 1");
    if (!may_set && status[1] !== 1'b0) fail("STATUS.format is 1, expected 0");
    if (status[11:8] != 4'(lanes)) fail($sformatf("STATUS.lanes changed to %0d", status[11:8]));
    if (status[31:12] != '0 || status[7:2] != '0) fail($sformatf("STATUS unused bits set: %08h", status));
  endtask

  function automatic void check_range(input logic [31:0] value, input longint low, input longint high,
                                      input string name);
    if (longint'(value) < low || longint'(value) > high) begin
      if (low == high) fail($sformatf("%s reads %0d, expected %0d", name, value, low));
      else fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    end
  endfunction

  task automatic expect_range(input logic [15:0] addr, input longint low, input longint high,
                              input string name);
    logic [31:0] value;
    read_reg(addr, value);
    check_range(value, low, high, name);
  endtask

  task automatic check_counters();
    longint most;

    check_status(any_format(base_late, spike_next), any_format(base_settled, spike_next));
    expect_range(A_SPIKES, spike_next - base_late, spike_next - base_early, "SPIKES");
    expect_range(A_UPDATES, sum_updates(base_late, spike_next), transfer_count - base_transfers, "UPDATES");

    if (!collisions_known) fail($sformatf("no collision counts in the case for %0d lanes", lanes));
    most = stall_free ? sum_collide(base_open, spike_next, 1'b1) : 64'h7FFF_FFFF;
    expect_range(A_COLLISIONS, sum_collide(base_late, spike_next, 1'b0), most, "COLLISIONS");

    if (stall_free) expect_range(A_FULLSTALLS, 0, 0, "FULLSTALLS with every bank_ready high");

    expect_range(A_INSTALLS, installs_total - installs_late - installs_slack, installs_total - installs_early,
                 "INSTALLS");
  endtask

  task automatic clear_counters();
    mark_early();
    write_ctrl(ctrl_enable, 1'b1);
    mark_late();
  endtask

  bit quiet_busy = 1'b0;

  always begin
    wait (quiet_busy);
    wait_drained();
    wait_idle();
    check_counters();
    clear_counters();
    quiet_busy = 1'b0;
  end

  task automatic checkpoint();
    wait (!quiet_busy);
    quiet_busy = 1'b1;
    wait (!quiet_busy);
  endtask

  // =========================================================================
  // Stimulus tasks
  // =========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic all_ready();
    for (int b = 0; b < BANKS; b++) ready_mode[b] = 0;
  endtask

  task automatic random_ready(input int low_percent, input int high_percent);
    for (int b = 0; b < BANKS; b++) begin
      ready_mode[b]    = 2;
      ready_percent[b] = pick(low_percent, high_percent);
    end
  endtask

  task automatic load_tables();
    foreach (load_addr[i]) write_table(load_addr[i], load_data[i]);
  endtask

  task automatic run_to_pause(input int limit_cycles = 200000);
    longint start = cycle;
    spike_run = 1'b1;
    while (spike_run) begin
      if (cycle - start > limit_cycles) begin
        fatal($sformatf("spike %0d not accepted after %0d cycles", spike_next, limit_cycles));
        break;
      end
      @(posedge clk);
    end
  endtask

  task automatic core_reset_pulse(input realtime width);
    rst_n         = 1'b0;
    rst_fall_time = $realtime;
    ctrl_enable   = 1'b0;
    known_off     = 1'b1;
    outputs_quiet = 1'b1;
    flush_expected();
    new_baseline();
    #(width);
    rst_n          = 1'b1;
    rst_rise_time  = $realtime;
    installs_slack = 3;
  endtask

  task automatic power_on_reset();
    #1.0;
    rst_n          = 1'b0;
    presetn        = 1'b0;
    rst_fall_time  = $realtime;
    presetn_fall_time = $realtime;
    wait_pclk(4);
    checks_on = 1'b1;
    wait_cycles(3);
    #(period_ns * 0.37);
    rst_n         = 1'b1;
    rst_rise_time = $realtime;
    @(posedge pclk);
    presetn       <= 1'b1;
    presetn_rise_time = $realtime;
    wait_pclk(17);
  endtask

  task automatic read_lanes();
    logic [31:0] status;
    read_reg(A_STATUS, status);
    lanes = int'(status[11:8]);
    $display("STATUS %08h, %0d lanes", status, lanes);
    if (lanes < 4 || lanes > 8) fatal($sformatf("STATUS.lanes is %0d, outside 4 to 8", lanes));
  endtask

  task automatic start_case(input string name);
    read_lanes();
    load_case(name);
    all_ready();
    load_tables();
  endtask

  task automatic final_checks();
    all_ready();
    spike_run = 1'b0;
    wait_drained();
    wait_cycles(64);
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  bit test_go   = 1'b0;
  bit test_done = 1'b0;

  `include "scd_tb_tests.sv"

  // =========================================================================
  // Main
  // =========================================================================

  realtime watchdog_us = 8000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == '0) random_state = 32'h1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        #(watchdog_us * 1000.0);
        fatal($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
      end
    join_none

    power_on_reset();
    if (!known_test(test_name)) fatal($sformatf("unknown test %s", test_name));
    test_go = 1'b1;
    wait (test_done);
    final_checks();
    finish_bench();
  end

endmodule
