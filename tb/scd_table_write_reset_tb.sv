// ===========================================================================
// scd_table_write_reset_tb.sv : macro pins of a table write cut by rst_n
// ===========================================================================

`timescale 1ns/1ps

module scd_table_write_reset_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  // Clocks
  localparam realtime CLK_PERIOD    = 12.5;
  localparam realtime PCLK_PERIOD   = 40.0;
  localparam realtime PCLK_PHASE    = 7.31;
  localparam realtime DRIVE_DELAY   = 1.0;
  localparam realtime EDGE_MARGIN   = 0.1;
  localparam realtime PIN_SETTLE    = 0.001;

  // The fall of rst_n steps from the setup phase of the write to the edge
  // that ends it, as timed by a write without reset.
  localparam realtime ROUND_PHASE   = 3.1;
  localparam realtime FALL_STEP     = 0.25;
  localparam realtime PULSE_WIDTH   = 23.3;

  // APB bounds in pclk cycles
  localparam int      NORMAL_LIMIT  = 16;
  localparam int      RESET_LIMIT   = 24;
  localparam int      APB_LIMIT     = 64;
  localparam int      SETTLE_CYCLES = 5;
  localparam int      IDLE_POLLS    = 20;
  localparam int      READY_LIMIT   = 64;
  localparam int      MAX_ERRORS    = 20;

  localparam logic [15:0] A_CTRL   = 16'h4000;
  localparam logic [15:0] A_STATUS = 16'h4004;

  // Word numbers: descriptors 0 to 1023, list words 1024 to 2047, weight
  // words 2048 to 4095, at byte address 4 times the number.
  localparam int L_WORD = 1024;
  localparam int W_WORD = 2048;

  // The spike from LOOKUP_SOURCE leaves P0's datapath address at 0x1EA.
  // WRITE_SOURCE is P0 word 0x015, whose address differs in every bit.
  localparam int         LOOKUP_SOURCE = 'h3D4;
  localparam int         WRITE_SOURCE  = 'h02A;
  localparam logic [8:0] LOOKUP_ADDR   = 9'h1EA;
  localparam logic [8:0] WRITE_ADDR    = 9'h015;
  localparam int         LOOKUP_LIST   = 300;
  localparam int         LOOKUP_WEIGHT = 4100;
  localparam int         LOOKUP_FIRST  = 517;
  localparam int         LOOKUP_COUNT  = 5;
  localparam int         P0_WORDS      = 512;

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
    .bank_ready  (16'hFFFF),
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

  int    errors    = 0;
  string round_now = "";

  function automatic void fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR at %0.3f ns: %s%s", $realtime, round_now, text);
  endfunction

  // =========================================================================
  // Pins of P0
  // =========================================================================

  wire        p0_clk0   = dut.u_sram_p0.u_macro.clk0;
  wire        p0_csb0   = dut.u_sram_p0.u_macro.csb0;
  wire        p0_web0   = dut.u_sram_p0.u_macro.web0;
  wire [8:0]  p0_addr0  = dut.u_sram_p0.u_macro.addr0;
  wire [31:0] p0_din0   = dut.u_sram_p0.u_macro.din0;
  wire [3:0]  p0_wmask0 = dut.u_sram_p0.u_macro.wmask0;
  wire [8:0]  p0_read   = dut.u_sram_p0.read_addr;

  // A write is presented from the clk0 edge after which csb0 and web0 are
  // both low until the next rising edge, at which the macro captures it.
  // The macro's input registers can take csb0 and web0 low together with an
  // address, data or mask that is still moving, so none of the three may
  // change in that window, whatever a reset does to the chip select.
  bit          presented     = 1'b0;
  realtime     present_time  = 0.0;
  logic [8:0]  present_addr;
  logic [31:0] present_din;
  logic [3:0]  present_wmask;
  int          pin_moves       = 0;
  int          presented_falls = 0;
  realtime     move_earliest   = 0.0;
  realtime     move_latest     = 0.0;

  always @(posedge p0_clk0) begin
    presented = 1'b0;
    #(PIN_SETTLE);
    if (p0_csb0 === 1'b0 && p0_web0 === 1'b0) begin
      present_time  = $realtime - PIN_SETTLE;
      present_addr  = p0_addr0;
      present_din   = p0_din0;
      present_wmask = p0_wmask0;
      presented     = 1'b1;
    end
  end

  // Each change in the window is counted with its distance from the
  // capture edge.
  function automatic string pin_state();
    realtime margin = present_time + CLK_PERIOD - $realtime;

    if (pin_moves == 0 || margin > move_earliest) move_earliest = margin;
    if (pin_moves == 0 || margin < move_latest) move_latest = margin;
    pin_moves++;
    return $sformatf("with csb0 %b web0 %b, %0.2f ns before the capture edge", p0_csb0, p0_web0, margin);
  endfunction

  always @(p0_addr0)
    if (presented && p0_addr0 !== present_addr) begin
      fail($sformatf("addr0 left the write address %03h for %03h %s", present_addr, p0_addr0, pin_state()));
    end

  always @(p0_din0)
    if (presented && p0_din0 !== present_din) begin
      fail($sformatf("din0 changed from %08h to %08h %s", present_din, p0_din0, pin_state()));
    end

  always @(p0_wmask0)
    if (presented && p0_wmask0 !== present_wmask) begin
      fail($sformatf("wmask0 changed from %h to %h %s", present_wmask, p0_wmask0, pin_state()));
    end

  always @(negedge rst_n)
    if (presented) presented_falls++;

  // =========================================================================
  // Random numbers
  // =========================================================================

  logic [31:0] random_state = 32'h7AB1_E5E7;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // =========================================================================
  // Tables
  // =========================================================================

  logic [31:0] shadow [int];
  int          loaded [$];

  function automatic void set_word(input int word, input logic [31:0] value);
    if (!shadow.exists(word)) loaded.push_back(word);
    shadow[word] = value;
  endfunction

  function automatic logic [3:0] weight_value(input int index);
    return 4'((11 * index + 6) % 16);
  endfunction

  // Every even source gets a descriptor without a list, so that every P0
  // word holds known data and a write to the wrong word shows.
  function automatic void build_tables();
    for (int source = 0; source < 1024; source += 2)
      set_word(source, random32() & 32'hC0FF_FFFF);

    set_word(LOOKUP_SOURCE, {2'b00, 6'd1, 10'(LOOKUP_LIST), 14'(LOOKUP_WEIGHT)});
    set_word(L_WORD + LOOKUP_LIST, {11'd0, 11'(LOOKUP_COUNT), 10'(LOOKUP_FIRST)});
    for (int word = LOOKUP_WEIGHT / 8; word <= (LOOKUP_WEIGHT + LOOKUP_COUNT - 1) / 8; word++) begin
      logic [31:0] packed_weights;

      for (int n = 0; n < 8; n++) packed_weights[4 * n +: 4] = weight_value(8 * word + n);
      set_word(W_WORD + word, packed_weights);
    end
  endfunction

  // Back door into P0, for the words that no port shows
  logic [31:0] p0_image [P0_WORDS];

  function automatic void take_image();
    for (int i = 0; i < P0_WORDS; i++) p0_image[i] = dut.u_sram_p0.u_macro.mem[i];
  endfunction

  function automatic void compare_image(input logic [31:0] written);
    for (int i = 0; i < P0_WORDS; i++) begin
      logic [31:0] word = dut.u_sram_p0.u_macro.mem[i];

      if (i == int'(WRITE_ADDR)) begin
        if (word !== written)
          fail($sformatf("P0 word %03h holds %08h, its readback gave %08h", i, word, written));
      end else if (word !== p0_image[i]) begin
        fail($sformatf("P0 word %03h changed from %08h to %08h, only word %03h was written",
                       i, p0_image[i], word, WRITE_ADDR));
      end
    end
    p0_image[int'(WRITE_ADDR)] = written;
  endfunction

  // =========================================================================
  // APB access
  // =========================================================================

  `include "scd_apb_tasks.svh"

  typedef struct {
    logic [31:0] wdata;
    realtime     start;
    realtime     setup_edge;
    realtime     finish;
    bit          done;
    bit          error;
    logic [31:0] rdata;
  } transfer_t;

  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output transfer_t t);
    int cycles = 0;

    t.wdata = wdata;
    t.start = $realtime;
    t.done  = 1'b0;
    t.error = 1'b0;
    t.rdata = '0;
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

    #(DRIVE_DELAY);
    apb_idle();
  endtask

  task automatic next_edge();
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  task automatic normal(input logic write, input int word, input logic [31:0] wdata, input int limit,
                        output logic [31:0] rdata);
    transfer_t t;

    next_edge();
    transfer(write, 16'(4 * word), wdata, t);
    rdata = t.rdata;
    if (!t.done || t.error || t.finish > t.setup_edge + limit * PCLK_PERIOD + 0.5)
      fail($sformatf("%s of word %0d ended with pready %b pslverr %b after %0.1f pclk cycles",
                     write ? "write" : "read", word, t.done, t.error, (t.finish - t.setup_edge) / PCLK_PERIOD));
  endtask

  task automatic write_word(input int word, input logic [31:0] value);
    logic [31:0] rdata;

    normal(1'b1, word, value, NORMAL_LIMIT, rdata);
  endtask

  task automatic check_word(input int word, input int limit);
    logic [31:0] rdata;

    normal(1'b0, word, '0, limit, rdata);
    if (rdata !== shadow[word])
      fail($sformatf("table word %0d reads %08h, expected %08h", word, rdata, shadow[word]));
  endtask

  task automatic wait_idle();
    logic [31:0] status;

    for (int poll = 0; poll < IDLE_POLLS; poll++) begin
      normal(1'b0, A_STATUS / 4, '0, NORMAL_LIMIT, status);
      if (status[0] === 1'b1) return;
    end
    fail($sformatf("STATUS.idle still 0 after %0d reads", IDLE_POLLS));
  endtask

  // =========================================================================
  // Lookup that leaves the datapath address
  // =========================================================================

  int updates_seen = 0;

  always @(posedge clk)
    if (rst_n)
      for (int b = 0; b < 16; b++)
        if (bank_valid[b] === 1'b1) updates_seen++;

  task automatic look_up(input int source);
    int cycles = 0;

    write_word(A_CTRL / 4, 32'h1);
    @(posedge clk);
    #(DRIVE_DELAY);
    spk_src   = 10'(source);
    spk_valid = 1'b1;
    do begin
      @(posedge clk);
      cycles++;
    end while (spk_ready !== 1'b1 && cycles < READY_LIMIT);
    #(DRIVE_DELAY);
    spk_valid = 1'b0;
    if (cycles == READY_LIMIT) fail($sformatf("spike from source %03h not accepted", source));

    write_word(A_CTRL / 4, 32'h0);
    wait_idle();
    if (updates_seen != LOOKUP_COUNT)
      fail($sformatf("the lookup of source %03h gave %0d updates, expected %0d", source, updates_seen,
                     LOOKUP_COUNT));
  endtask

  // =========================================================================
  // Rounds
  // =========================================================================

  // Round start at a fixed clk phase, so that every round repeats the
  // timing of the calibration write.
  task automatic align_pclk();
    realtime next;

    @(posedge pclk);
    #(DRIVE_DELAY);
    next         = $realtime - DRIVE_DELAY + PCLK_PERIOD;
    pclk_stretch = ROUND_PHASE - clk_phase(next);
    if (pclk_stretch < 0.0) pclk_stretch += CLK_PERIOD;
    @(posedge pclk);
    if (abs_time(clk_phase($realtime) - ROUND_PHASE) > 0.01)
      fail($sformatf("pclk edge at clk phase %0.3f ns, expected %0.3f ns", clk_phase($realtime), ROUND_PHASE));
  endtask

  function automatic logic [31:0] next_value(input logic [31:0] old_value);
    logic [31:0] value = random32();
    return value === old_value ? ~value : value;
  endfunction

  // The write's setup phase starts 1 ns after the aligned pclk edge. A
  // negative offset leaves rst_n high.
  task automatic run_round(input realtime fall_offset, output realtime present_offset,
                           output transfer_t t);
    logic [31:0] old_value = shadow[WRITE_SOURCE];
    logic [31:0] new_value = next_value(old_value);
    logic [31:0] rdata;
    realtime     start;
    realtime     rise_at;
    realtime     shown;

    if (p0_read !== LOOKUP_ADDR)
      fail($sformatf("P0 datapath address %03h, expected %03h", p0_read, LOOKUP_ADDR));

    align_pclk();
    #(DRIVE_DELAY);
    start   = $realtime;
    shown   = -1.0;
    rise_at = start;

    // pins and reset pulse
    fork
      begin
        @(posedge presented);
        shown = present_time - start;
      end
      begin
        if (fall_offset >= 0.0) begin
          #(fall_offset);
          rst_n = 1'b0;
          #(clear_of_clk($realtime + PULSE_WIDTH) - $realtime);
          rst_n   = 1'b1;
          rise_at = $realtime;
        end
      end
    join_none
    transfer(1'b1, 16'(4 * WRITE_SOURCE), new_value, t);
    if (fall_offset >= 0.0 && rise_at == start) wait (rise_at != start);
    disable fork;
    present_offset = shown;

    // outcome
    if (!t.done) begin
      fail($sformatf("write not complete within %0d pclk cycles", APB_LIMIT));
    end else if (fall_offset >= 0.0) begin
      realtime from = start + fall_offset > t.setup_edge ? start + fall_offset : t.setup_edge;

      if (t.finish > from + RESET_LIMIT * PCLK_PERIOD + 0.5)
        fail($sformatf("write took %0.2f pclk cycles, beyond %0d", (t.finish - from) / PCLK_PERIOD, RESET_LIMIT));
    end else if (t.error) begin
      fail("write without reset ended with pslverr");
    end

    // readback: old or new after an error, new otherwise
    while ($realtime < rise_at + SETTLE_CYCLES * PCLK_PERIOD) @(posedge pclk);
    normal(1'b0, WRITE_SOURCE, '0, RESET_LIMIT, rdata);
    if (t.done && !t.error && rdata !== new_value)
      fail($sformatf("word %03h reads %08h after a write without error of %08h", WRITE_SOURCE, rdata, new_value));
    else if (rdata !== old_value && rdata !== new_value)
      fail($sformatf("word %03h reads %08h, expected %08h or %08h", WRITE_SOURCE, rdata, old_value, new_value));
    shadow[WRITE_SOURCE] = rdata;
    check_word(LOOKUP_SOURCE, NORMAL_LIMIT);
    compare_image(rdata);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    transfer_t t;
    realtime   present_offset;
    realtime   sweep_end;
    int        rounds;
    int        landed;
    int        refused;
    int        kept;

    build_tables();

    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    foreach (loaded[i]) write_word(loaded[i], shadow[loaded[i]]);
    foreach (loaded[i]) check_word(loaded[i], NORMAL_LIMIT);
    take_image();
    $display("table write reset: loaded %0d table words, %0d of them in P0", loaded.size(), P0_WORDS);

    look_up(LOOKUP_SOURCE);
    $display("table write reset: P0 datapath address %03h after the lookup of source %03h", p0_read,
             LOOKUP_SOURCE);

    // calibration write without reset
    round_now = "calibration: ";
    run_round(-1.0, present_offset, t);
    if (present_offset < 0.0) begin
      fail("the write was never presented at the pins of P0");
      present_offset = 0.0;
    end
    sweep_end = t.finish - t.start;
    $display("table write reset: the write is presented %0.2f ns after its setup phase starts and ends %0.2f ns after it",
             present_offset, t.finish - t.start);

    // sweep
    rounds  = 0;
    landed  = 0;
    refused = 0;
    kept    = 0;
    for (realtime fall = 0.0; fall <= sweep_end; fall += FALL_STEP) begin
      round_now = $sformatf("round %0d (rst_n fell %0.2f ns after the setup phase): ", rounds, fall);
      run_round(fall, present_offset, t);
      if (!t.error) landed++;
      else if (shadow[WRITE_SOURCE] === t.wdata) kept++;
      else refused++;
      rounds++;
    end
    round_now = "";

    // full readback
    foreach (loaded[i]) check_word(loaded[i], NORMAL_LIMIT);

    if (presented_falls == 0) fail("rst_n never fell while a write was presented at the pins of P0");
    $display("table write reset: %0d rounds, writes ended without pslverr %0d, with pslverr and effect %0d, with pslverr and no effect %0d",
             rounds, landed, kept, refused);
    $display("table write reset: rst_n fell in %0d rounds while the write was presented, %0d pin changes in the window",
             presented_falls, pin_moves);
    if (pin_moves > 0)
      $display("table write reset: the pins changed from %0.2f to %0.2f ns before the capture edge",
               move_earliest, move_latest);
    if (errors != 0) begin
      $display("table write reset: %0d errors", errors);
      $error("TABLE WRITE RESET FAIL");
    end else $display("TABLE WRITE RESET PASS");
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog: the sweep did not finish within 20 ms");
    $error("TABLE WRITE RESET FAIL");
    $finish;
  end

endmodule
