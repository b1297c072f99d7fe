// ===========================================================================
// scd_tb_tests.sv : test sequences of the decoder testbench
// ===========================================================================

  // =========================================================================
  // Common sequences
  // =========================================================================

  task automatic wait_after_core_reset();
    while ($realtime < rst_rise_time + 5.5 * PCLK_PERIOD) @(posedge pclk);
  endtask

  // The clk edges fall at five different offsets from a pclk edge.
  task automatic align_clk_phase(input int phase);
    real offset;
    for (int tries = 0; tries < 50; tries++) begin
      @(posedge pclk);
      offset = $realtime - period_ns / 2.0;
      offset = offset - period_ns * $floor(offset / period_ns);
      if (int'($floor(offset * 5.0 / period_ns)) == phase) break;
    end
  endtask

  task automatic apb_reset_pulse(input realtime width, input bit at_edge);
    presetn        = 1'b0;
    presetn_fall_time = $realtime;
    #(width);
    if (at_edge) begin
      @(posedge pclk);
      presetn <= 1'b1;
    end else
      presetn = 1'b1;
    presetn_rise_time = $realtime;
    apb_start_now  = 1'b1;
  endtask

  function automatic logic [15:0] word_addr(input int word);
    return 16'(4 * word);
  endfunction

  function automatic int random_known_word(input int avoid = -1);
    int word;
    do word = pick(0, TABLE_WORDS - 1);
    while (!shadow_known[word] || word == avoid || pending_index(word) >= 0);
    return word;
  endfunction

  function automatic int distinct_word(input int other);
    int word;
    do word = random_known_word(other);
    while (shadow[word] == shadow[other]);
    return word;
  endfunction

  task automatic full_readback();
    int checked = 0;
    for (int word = 0; word < TABLE_WORDS; word++)
      if (shadow_known[word]) begin
        check_table(word_addr(word));
        checked++;
      end
    $display("read back %0d table words", checked);
    if (pending_word.size() != 0) fail($sformatf("%0d table words left unresolved", pending_word.size()));
  endtask

  function automatic longint delivered_since(input int first);
    longint total = 0;
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < expect_head[b]; i++)
        if (spike_of(expected[b][i]) >= first) total++;
    return total;
  endfunction

  // The core samples a counter at some edge during the read, up to two
  // cycles behind the event.
  task automatic traffic_reads();
    logic [31:0] value;
    longint      low;

    low = spike_next - base_late - 2;
    read_reg(A_SPIKES, value);
    check_range(value, low, spike_next - base_early, "SPIKES during traffic");

    low = delivered_since(base_late);
    read_reg(A_UPDATES, value);
    check_range(value, low, sum_updates(base_open, spike_next), "UPDATES during traffic");

    low = installs_total - installs_late - 2 - installs_slack;
    read_reg(A_INSTALLS, value);
    check_range(value, low, installs_total - installs_early, "INSTALLS during traffic");
  endtask

  // =========================================================================
  // Sustained run-length workload
  // =========================================================================

  // W run-length targets in one or two words, none of them colliding
  function automatic bit one_group(input int spike);
    int          source     = int'(spike_word[spike][9:0]);
    logic [31:0] descriptor = shadow[source];

    if (!shadow_known[source] || spike >= collide_high.size()) return 1'b0;
    return spike_updates[spike] == lanes && !descriptor[30] && descriptor[29:24] inside {6'd1, 6'd2} &&
           collide_high[spike] == 0;
  endfunction

  // Every section of the stream is itself a back-to-back stream of such
  // lists, so it must reach the rate on its own. A section of one-group
  // lists must deliver one list a cycle.
  task automatic section_rates();
    int     first = 0;
    longint updates;
    longint cycles;
    real    rate;
    bit     single;
    string  kind;

    for (int i = 1; i <= spike_word.size(); i++) begin
      if (i < spike_word.size() && !spike_word[i][17]) continue;
      updates = sum_updates(first, i);
      cycles  = last_transfer[i - 1] - first_transfer[first] + 1;
      rate    = real'(updates) / real'(cycles);
      single  = 1'b1;
      for (int s = first; s < i; s++) single &= one_group(s);
      kind    = single ? ", one group a list" : "";
      $display("spikes %0d to %0d (source %0d first): %0d updates in %0d cycles, %0.4f a cycle%s",
               first, i - 1, spike_word[first][9:0], updates, cycles, rate, kind);
      if (updates < longint'(lanes) * cycles)
        fail($sformatf("spikes %0d to %0d (source %0d first) give %0.4f updates a cycle, below the %0d lanes",
                       first, i - 1, spike_word[first][9:0], rate, lanes));
      if (single && cycles > longint'(i - first))
        fail($sformatf("spikes %0d to %0d (source %0d first) of one group each take %0d cycles, more than one a spike",
                       first, i - 1, spike_word[first][9:0], cycles));
      first = i;
    end
  endtask

  task automatic test_workload();
    real rate;

    read_lanes();
    load_case($sformatf("workload_w%0d", lanes));
    all_ready();
    load_tables();
    set_enable(1'b1);

    transfer_count   = 0;
    transfer_first   = -1;
    transfer_last    = -1;
    steady_check = 1'b1;
    run_to_pause();
    checkpoint();
    steady_check = 1'b0;

    if (spike_next != spike_word.size()) fail("workload ended before its last spike");
    rate = real'(transfer_count) / real'(transfer_last - transfer_first + 1);
    $display("%0d updates in %0d cycles at %0d lanes", transfer_count, transfer_last - transfer_first + 1, lanes);
    $display("FIGURE updates_per_cycle %0.4f", rate);
    if (longint'(transfer_count) < longint'(lanes) * (transfer_last - transfer_first + 1))
      fail($sformatf("%0.4f updates a cycle is below the %0d lanes", rate, lanes));
    if (rate > real'(lanes))
      fail($sformatf("%0.4f updates a cycle is above the %0d lanes of STATUS.lanes", rate, lanes));
    section_rates();
  endtask

  // =========================================================================
  // Latency from an idle block
  // =========================================================================

  task automatic test_latency();
    longint latency;
    longint worst = -1;
    int     spike;

    start_case("latency");
    set_enable(1'b1);

    while (spike_next < spike_word.size()) begin
      run_to_pause();
      checkpoint();
      spike = spike_next - 1;
      if (first_transfer[spike] < 0) fail($sformatf("spike %0d delivered no update", spike));
      else begin
        latency = first_transfer[spike] - accept_cycle[spike];
        $display("spike %0d (source %0d): first update %0d cycles after acceptance",
                 spike, spike_word[spike][9:0], latency);
        if (latency > worst) worst = latency;
      end
    end

    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 10) fail($sformatf("latency of %0d cycles is above 10", worst));
  endtask

  // =========================================================================
  // Bitmap lists
  // =========================================================================

  task automatic test_bitmap();
    start_case("bitmap");
    set_enable(1'b1);

    run_to_pause();
    checkpoint();

    run_to_pause();
    checkpoint();

    spike_gap_percent = 30;
    run_to_pause();
    checkpoint();

    random_ready(40, 90);
    run_to_pause();
    all_ready();
    checkpoint();
  endtask

  // =========================================================================
  // Random lists, gaps, back-pressure and enable changes
  // =========================================================================

  task automatic random_bank_modes();
    for (int b = 0; b < BANKS; b++) begin
      case (pick(0, 9))
        0, 1, 2, 3, 4: ready_mode[b] = 0;
        5:             ready_mode[b] = 1;
        default: begin
          ready_mode[b]    = 2;
          ready_percent[b] = pick(20, 90);
        end
      endcase
    end
  endtask

  task automatic test_random();
    longint start;

    start_case($sformatf("random_%0d", seed));
    set_enable(1'b1);

    while (spike_next < spike_word.size()) begin
      spike_run = 1'b1;
      start     = cycle;
      while (spike_run) begin
        if (cycle - start > 400000) begin
          fatal($sformatf("spike %0d not accepted", spike_next));
          break;
        end
        case (pick(0, 5))
          0: begin
            random_bank_modes();
            wait_cycles(pick(50, 400));
          end
          1: begin
            set_enable(1'b0);
            wait_cycles(pick(5, 150));
            set_enable(1'b1);
          end
          2: traffic_reads();
          3: begin
            clear_counters();
            traffic_reads();
          end
          default: begin
            spike_gap_percent = pick(0, 3) == 0 ? 0 : pick(5, 60);
            wait_cycles(pick(20, 300));
          end
        endcase
      end
      all_ready();
      spike_gap_percent = 0;
      checkpoint();
    end
  endtask

  // =========================================================================
  // Lanes on one bank and partial grants
  // =========================================================================

  task automatic clear_in_traffic(input int delay);
    bit busy;

    spike_run = 1'b1;
    wait_cycles(delay);
    busy = outstanding() > 0;
    clear_counters();
    if (!busy || outstanding() == 0) fail("the counter clear did not fall while updates were flowing");
  endtask

  task automatic test_collision();
    start_case("collision");
    set_enable(1'b1);

    run_to_pause();
    checkpoint();

    clear_in_traffic(60);
    run_to_pause();
    checkpoint();

    random_ready(30, 80);
    spike_gap_percent = 20;
    run_to_pause();
    all_ready();
    checkpoint();
  endtask

  // =========================================================================
  // Queue fill, full stalls and release
  // =========================================================================

  task automatic hold_until_stalled(input int banks, output bit stalled);
    longint  last  = transfer_count;
    longint  quiet = 0;
    longint  start = cycle;
    int      chosen [$];

    for (int i = 0; i < banks; i++) begin
      chosen.push_back(pick(0, BANKS - 1));
      ready_mode[chosen[i]] = 1;
    end
    stalled = 1'b0;
    while (cycle - start < 1500 && spike_run) begin
      @(posedge clk);
      if (transfer_count == last) quiet++;
      else quiet = 0;
      last = transfer_count;
      if (quiet >= 40) begin
        stalled = 1'b1;
        break;
      end
    end
    foreach (chosen[i]) ready_mode[chosen[i]] = 0;
  endtask

  task automatic test_backpressure();
    int          spare;
    logic [31:0] first_count;
    logic [31:0] second_count;
    logic [31:0] status;
    longint      first_cycle;
    longint      expected_delta;
    bit          stalled;
    int          stalls = 0;

    start_case("backpressure");
    spare = 1000;
    while (shadow_known[spare]) spare++;
    write_table(word_addr(spare), 32'h5A5A_0F0F);
    set_enable(1'b1);

    ready_mode[0] = 1;
    spike_run     = 1'b1;
    wait_cycles(300);
    if (expect_head[1] != 2)
      fail($sformatf("%0d of 2 bank 1 updates delivered while bank 0 is held; queue 0 should take 16 updates and lane 1 of spike 1 should pass the stalled lane 0",
                     expect_head[1]));
    if (expect_head[2] != 0)
      fail("bank 2 update of spike 2 delivered while spike 1 waits on a full queue");

    read_reg(A_STATUS, status);
    if (status[0]) fail("STATUS.idle is 1 while updates wait in a held queue");
    read_reg(A_FULLSTALLS, first_count);
    first_cycle = cycle;
    wait_cycles(100);
    read_reg(A_FULLSTALLS, second_count);
    expected_delta = cycle - first_cycle;
    if (longint'(second_count - first_count) < expected_delta - 6 ||
        longint'(second_count - first_count) > expected_delta + 6)
      fail($sformatf("FULLSTALLS rose by %0d over about %0d stalled cycles",
                     second_count - first_count, expected_delta));

    set_enable(1'b0);
    table_locked = 1'b1;
    write_table(word_addr(spare), 32'h1234_5678);
    check_table(word_addr(spare));
    table_locked = 1'b0;

    ready_mode[0] = 0;
    wait_drained();
    wait_idle();
    check_table(word_addr(spare));
    set_enable(1'b1);
    if (spike_run) run_to_pause();
    wait_drained();
    read_reg(A_FULLSTALLS, first_count);
    if (first_count == 0) fail("FULLSTALLS is 0 after a full-queue stall");
    checkpoint();

    while (spike_next < spike_word.size()) begin
      spike_run = 1'b1;
      while (spike_run) begin
        hold_until_stalled(pick(1, 3), stalled);
        if (stalled) stalls++;
        wait_cycles(pick(10, 200));
      end
      all_ready();
      wait_drained();
      read_reg(A_FULLSTALLS, first_count);
      if (stalled && first_count == 0) fail("FULLSTALLS is 0 after the decoder stopped on a held bank");
      checkpoint();
    end
    $display("decoder stopped on a held bank %0d times", stalls);
    if (stalls == 0) fail("no hold filled a queue");
  endtask

  // =========================================================================
  // Core reset
  // =========================================================================

  task automatic test_core_reset();
    int           word_a;
    int           word_b;
    int           word_x;
    realtime      delay;
    realtime      width;
    bit           cut;
    bit           refused;
    logic [31:0]  enable;
    string        name;
    int           cut_writes  = 0;
    int           late_writes = 0;

    start_case("core_reset");
    set_enable(1'b1);
    random_ready(50, 95);
    spike_gap_percent = 10;
    spike_run         = 1'b1;
    while (spike_next < 40) @(posedge clk);
    spike_gap_percent = 0;

    // in mid-traffic and mid-transfer
    fork
      begin
        apb_plain(1'b0, A_SPIKES, 32'h0, 4'h0, 1'b1);
        if (op_outcome != RESET_OPEN) fail("the read was not open when rst_n fell");
        apb_plain(1'b0, A_CTRL, 32'h0, 4'h0, 1'b1);
        if (op_outcome != RESET_ERROR) fail("the second read did not start in reset");
      end
      begin
        @(posedge pclk);
        #(PCLK_PERIOD + 1.1);
        core_reset_pulse(60.0 * period_ns + 2.3);
      end
    join
    all_ready();

    // access and spike in the first cycle after the reset
    apb_plain(1'b0, A_STATUS, 32'h0, 4'h0, 1'b1);
    if (op_outcome != RESET_ERROR) fail("the first read after the reset was not classed as too early");
    wait_cycles(40);
    spike_run = 1'b0;
    wait_after_core_reset();

    expect_reg(A_CTRL, 32'h0, "CTRL after a core reset");
    check_status(1'b0, 1'b0);
    expect_reg(A_SPIKES, 32'h0, "SPIKES after a core reset");
    expect_reg(A_UPDATES, 32'h0, "UPDATES after a core reset");
    expect_reg(A_COLLISIONS, 32'h0, "COLLISIONS after a core reset");
    expect_reg(A_FULLSTALLS, 32'h0, "FULLSTALLS after a core reset");
    expect_range(A_INSTALLS, installs_seen() - installs_slack, installs_seen(), "INSTALLS after a core reset");
    if (installs_seen() < 30) fail("spike was not offered after the core reset");
    clear_counters();

    // traffic afterwards, on the kept tables
    set_enable(1'b1);
    spike_gap_percent = 0;
    run_to_pause();
    checkpoint();
    set_enable(1'b0);

    // back-to-back transfers across a core reset pulse
    for (int i = 0; i < 120; i++) begin
      word_a = random_known_word();
      word_b = distinct_word(word_a);
      do word_x = random_known_word(word_a);
      while (word_x == word_b);
      delay = 1.3 + 3.1 * i;
      case (i % 4)
        0: width = 2.1;
        1: width = 6.7;
        2: width = 13.9;
        default: width = 61.3;
      endcase
      fork
        begin
          check_table(word_addr(word_a));
          write_table(word_addr(word_x), random32());
          check_table(word_addr(word_x));
          check_table(word_addr(word_b));
        end
        begin
          @(posedge pclk);
          #(delay);
          core_reset_pulse(width);
        end
      join
      wait_after_core_reset();
      check_table(word_addr(word_x));
      check_table(word_addr(word_b));
    end

    // enable write starting just after rst_n rises, at every phase of clk
    for (int i = 0; i < 60; i++) begin
      align_clk_phase(i % 5);
      @(posedge pclk);
      #(1.3);
      core_reset_pulse(2.0 * PCLK_PERIOD - 1.3 - (1.1 + 2.1 * (i / 5)));
      apb_plain(1'b1, A_CTRL, {random32()[31:2], 2'b01}, 4'h1, 1'b1);
      wait_after_core_reset();
      expect_reg(A_CTRL, 32'h0, "CTRL after an enable write that started as rst_n rose");
    end

    // enable write under a core reset, at every phase of clk
    for (int i = 0; i < 120; i++) begin
      delay = 2.9 + 17.3 * (i / 5);
      width = 4.1 + 9.0 * ((i / 5) % 3);
      name  = $sformatf("a %0.1f ns core reset %0.1f ns into an enable write", width, delay);
      align_clk_phase(i % 5);
      fork
        write_ctrl(1'b1);
        begin
          @(posedge pclk);
          #(delay);
          cut = op_busy;
          core_reset_pulse(width);
          // A cut write can still land after the reset, so spk_ready is
          // judged against the readback of CTRL instead.
          if (cut) begin
            outputs_quiet = 1'b0;
            known_off     = 1'b0;
          end
          ready_seen = 1'b0;
        end
      join
      refused = op_err;

      // readback
      wait_after_core_reset();
      read_reg(A_CTRL, enable);
      if (!refused && enable !== 32'h0)
        fail($sformatf("CTRL after %s that ended without error reads %08h, expected 00000000", name, enable));
      else if (enable !== 32'h0 && enable !== 32'h1)
        fail($sformatf("CTRL after %s reads %08h, expected 00000000 or 00000001", name, enable));
      cut_writes   += int'(refused);
      late_writes  += int'(enable[0]);
      ctrl_enable   = enable[0];
      known_off     = !enable[0];
      off_cycle     = cycle;
      outputs_quiet = !enable[0];
      wait_cycles(2);
      if (!enable[0] && ready_seen) fail($sformatf("spk_ready rose after %s, but CTRL.enable reads 0", name));
      if (enable[0] && !spk_ready) fail($sformatf("spk_ready low after %s, but CTRL.enable reads 1", name));

      // nothing else changed
      wait_pclk(20);
      expect_reg(A_CTRL, {31'h0, enable[0]}, "CTRL some cycles later");
      if (enable[0] && !spk_ready) fail("spk_ready low some cycles later, but CTRL.enable reads 1");
      check_status(1'b0, 1'b0);
      for (int r = 0; r < 5; r++)
        expect_reg(A_SPIKES + 16'(4 * r), 32'h0, $sformatf("counter %04h after %s", A_SPIKES + 16'(4 * r), name));

      // repeated write
      write_ctrl(1'b1);
      expect_reg(A_CTRL, 32'h1, "CTRL after the enable write was repeated");
      if (!spk_ready) fail("spk_ready low after the enable write was repeated");
      set_enable(1'b0);
    end
    $display("%0d enable writes ended with pslverr, %0d of them carried out", cut_writes, late_writes);
    if (cut_writes == 0) fail("no enable write ended with pslverr under a core reset");
    full_readback();
    new_baseline();
  endtask

  // =========================================================================
  // Core reset during table writes
  // =========================================================================

  task automatic test_table_reset();
    int          word_x;
    int          word_y;
    realtime     width;

    start_case("table_reset");
    set_enable(1'b1);
    run_to_pause();
    checkpoint();
    set_enable(1'b0);

    for (int i = 0; i < 110; i++) begin
      word_x = random_known_word();
      word_y = random_known_word(word_x);
      case (i % 4)
        0: width = 1.9;
        1: width = 5.3;
        2: width = 17.1;
        default: width = 40.3;
      endcase
      fork
        begin
          write_table(word_addr(word_x), random32(), i % 5 == 0 ? 4'(pick(1, 15)) : 4'hF);
          if (i % 3 == 0) write_table(word_addr(word_y), random32());
        end
        begin
          @(posedge pclk);
          #(0.7 + 3.7 * i);
          core_reset_pulse(width);
        end
      join
      wait_after_core_reset();
      check_table(word_addr(word_x));
      check_table(word_addr(word_y));
      wait_pclk(3);
      check_table(word_addr(word_x));
    end

    full_readback();
    new_baseline();
  endtask

  // =========================================================================
  // APB reset
  // =========================================================================

  task automatic test_apb_reset();
    logic [31:0]  rdata;
    logic [31:0]  last_spikes = 0;
    int           word_x;
    int           word_b;
    longint       moved;
    int           pending_now;
    int           abandoned = 0;
    int           running   = 0;

    start_case("apb_reset");
    set_enable(1'b1);
    spike_run = 1'b1;

    // resets while the datapath runs
    for (int i = 0; i < 12 && spike_run; i++) begin
      fork
        begin
          apb_plain(1'b0, i % 2 ? A_SPIKES : A_STATUS, 32'h0, 4'h0, 1'b1);
          if (!op_done) abandoned++;
        end
        begin
          @(posedge pclk);
          #(5.7 + 13.3 * i);
          pending_now = outstanding();
          moved       = transfer_count;
          apb_reset_pulse(PCLK_PERIOD * (2 + i % 3) + 3.3, i % 2);
          if (pending_now >= 32) begin
            running++;
            if (transfer_count == moved) fail("no update was delivered while presetn was low");
          end
          apb_plain(1'b0, A_CTRL, 32'h0, 4'h0, 1'b1);
          if (!op_done || op_err || op_rdata !== 32'h1)
            fail($sformatf("first read after presetn rose: CTRL %08h, pslverr %0d", op_rdata, op_err));
          read_reg(A_SPIKES, rdata);
          if (rdata < last_spikes) fail("SPIKES went down across an APB reset");
          last_spikes = rdata;
        end
      join
      wait_cycles(pick(20, 200));
    end
    if (abandoned == 0) fail("presetn abandoned no read during traffic");
    if (running == 0) fail("no APB reset fell while updates were waiting");
    if (spike_run) run_to_pause();
    checkpoint();
    set_enable(1'b0);

    // table writes and reads abandoned by presetn
    for (int i = 0; i < 90; i++) begin
      word_x = random_known_word();
      word_b = distinct_word(word_x);
      fork
        begin
          if (i % 3 == 2) check_table(word_addr(word_x));
          else write_table(word_addr(word_x), random32(), i % 4 == 1 ? 4'(pick(1, 15)) : 4'hF);
        end
        begin
          @(posedge pclk);
          #(0.9 + 4.7 * i);
          apb_reset_pulse(PCLK_PERIOD * (1 + i % 2) + 1.7 * (i % 5), i % 2);
          if (i % 3 == 2) begin
            write_table(word_addr(word_b), random32());
            check_table(word_addr(word_b));
          end else
            check_table(word_addr(word_x));
        end
      join
      wait_pclk(3);
      check_table(word_addr(word_x));
    end

    full_readback();
  endtask

  // =========================================================================
  // Registers, counters and table access rules
  // =========================================================================

  task automatic test_table_access();
    logic [15:0]  unmapped [15];
    logic [15:0]  readonly [6];
    logic [15:0]  words [3];
    longint       first_cycle;
    logic [31:0]  status;
    int           streamed = 0;

    unmapped = '{16'h401C, 16'h4020, 16'h4024, 16'h4040, 16'h4100, 16'h4FFC, 16'h5000, 16'h6000,
                 16'h7FFC, 16'h8000, 16'h8004, 16'hA000, 16'hC000, 16'hC004, 16'hFFFC};
    readonly = '{A_STATUS, A_SPIKES, A_UPDATES, A_COLLISIONS, A_FULLSTALLS, A_INSTALLS};
    words    = '{16'h0AF0, 16'h1FA0, 16'h3F40};

    read_lanes();
    load_case("table_access");
    all_ready();

    // reset values
    expect_reg(A_CTRL, 32'h0, "CTRL after reset");
    check_status(1'b0, 1'b0);
    for (int i = 1; i < 6; i++) expect_reg(readonly[i], 32'h0, "counter after reset");
    load_tables();

    // strobes
    foreach (words[i]) begin
      write_table(words[i], 32'h0123_4567);
      for (int strb = 1; strb < 16; strb++) begin
        write_table(words[i], random32(), 4'(strb));
        check_table(words[i]);
      end
    end
    write_table(word_addr(900), 32'h8000_0000 | random32());
    check_table(word_addr(900));

    // low address bits
    write_table(word_addr(1024 + 1001) + 16'd2, 32'hC0DE_0001);
    check_table(word_addr(1024 + 1001) + 16'd1);
    check_table(word_addr(1024 + 1001) + 16'd3);
    expect_reg(A_CTRL + 16'd3, 32'h0, "CTRL at 4003");

    // CTRL strobes and fields
    write_ctrl(1'b1, 1'b0, 4'b1110);
    expect_reg(A_CTRL, 32'h0, "CTRL after a write without strobe 0");
    set_enable(1'b1);
    expect_reg(A_CTRL, 32'h1, "CTRL after enable");

    // table access while enabled
    write_table(word_addr(1024 + 1001), 32'hFFFF_FFFF);
    check_table(word_addr(1024 + 1001));
    check_table(word_addr(0));

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      apb_plain(1'b0, unmapped[i], 32'h0, 4'h0, 1'b0);
      apb_plain(1'b1, unmapped[i], 32'h0, 4'hF, 1'b0);
    end
    foreach (readonly[i])
      apb_plain(1'b1, readonly[i], i == 0 ? 32'h0 : 32'hFFFF_FFFF, 4'hF, 1'b0);
    expect_reg(A_CTRL, 32'h1, "CTRL after refused writes");
    check_status(1'b0, 1'b0);
    for (int i = 1; i < 6; i++) expect_reg(readonly[i], 32'h0, "counter after a refused write");
    set_enable(1'b0);
    check_table(word_addr(0));
    check_table(word_addr(1));
    check_table(word_addr(1024 + 1001));
    set_enable(1'b1);

    // counters and clear
    run_to_pause();
    checkpoint();
    for (int i = 1; i < 6; i++) expect_reg(readonly[i], 32'h0, "counter after clear");
    expect_reg(A_CTRL, 32'h1, "CTRL after clear");

    run_to_pause();
    wait_drained();
    wait_idle();
    check_status(1'b1, 1'b1);
    write_ctrl(1'b1, 1'b1, 4'b1110);
    check_counters();
    checkpoint();
    check_status(1'b0, 1'b0);

    // input stalls while disabled
    set_enable(1'b0);
    spike_run = 1'b1;
    wait_cycles(77);
    spike_run = 1'b0;
    wait_cycles(4);
    expect_reg(A_INSTALLS, 32'(installs_seen()), "INSTALLS after offers to a disabled block");
    if (installs_seen() < 70) fail("spikes were not offered to the disabled block");
    set_enable(1'b1);
    run_to_pause();
    checkpoint();

    // status while spikes of empty lists stream in
    spike_run = 1'b1;
    while (spike_run) begin
      first_cycle = cycle;
      read_reg(A_STATUS, status);
      if (refused_cycle < first_cycle - 4) begin
        streamed++;
        if (status[0]) fail("STATUS.idle is 1 while a spike was accepted at every edge of the read");
      end
    end
    checkpoint();
    if (streamed == 0) fail("no STATUS read fell inside the back-to-back stream of spikes");
  endtask

  // =========================================================================
  // Wrap of list, target and weight addresses
  // =========================================================================

  task automatic test_wrap();
    start_case("wrap");
    set_enable(1'b1);
    run_to_pause();
    checkpoint();

    random_ready(30, 90);
    spike_gap_percent = 25;
    run_to_pause();
    all_ready();
    checkpoint();

    set_enable(1'b0);
    foreach (load_addr[i]) check_table(load_addr[i]);
  endtask

  // =========================================================================
  // Test processes
  // =========================================================================

  function automatic bit known_test(input string name);
    case (name)
      "workload", "latency", "bitmap", "random", "collision", "backpressure", "core_reset",
      "apb_reset", "table_reset", "table_access", "wrap": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  initial begin wait (test_go); if (test_name == "workload")     begin test_workload();     test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "latency")      begin test_latency();      test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "bitmap")       begin test_bitmap();       test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "random")       begin test_random();       test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "collision")    begin test_collision();    test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "backpressure") begin test_backpressure(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "core_reset")   begin test_core_reset();   test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "apb_reset")    begin test_apb_reset();    test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "table_reset")  begin test_table_reset();  test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "table_access") begin test_table_access(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "wrap")         begin test_wrap();         test_done = 1'b1; end end
