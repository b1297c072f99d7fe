// ===========================================================================
// scd_clock_stop_tb.sv : core reset released while clk is stopped
// ===========================================================================

`timescale 1ns/1ps

module scd_clock_stop_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  // Clocks
  localparam realtime CLK_PERIOD    = 12.5;
  localparam realtime PCLK_PERIOD   = 40.0;
  localparam realtime PCLK_PHASE    = 7.31;
  localparam realtime DRIVE_DELAY   = 1.0;
  localparam realtime START_DELAY   = 17.3;

  // Sweep in pclk cycles
  localparam int      LOW_FIRST     = 1;
  localparam int      LOW_LAST      = 4;
  localparam int      WAIT_FIRST    = 5;
  localparam int      WAIT_LAST     = 9;
  localparam int      RESTART_FIRST = 4;
  localparam int      RESTART_LAST  = 30;
  localparam int      KINDS         = 3;

  // APB bounds in pclk cycles
  localparam int      NORMAL_LIMIT  = 16;
  localparam int      RESET_LIMIT   = 24;
  localparam int      HANG_LIMIT    = 64;
  localparam int      SETTLE_CYCLES = 5;
  localparam int      MAX_ERRORS    = 20;

  localparam logic [15:0] A_CTRL   = 16'h4000;
  localparam logic [15:0] A_STATUS = 16'h4004;

  // Transfer kinds
  localparam int KIND_CTRL_READ   = 0;
  localparam int KIND_STATUS_READ = 1;
  localparam int KIND_CTRL_WRITE  = 2;

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk         = 1'b0;
  logic pclk        = 1'b0;
  bit   clk_run     = 1'b1;
  bit   clk_stopped = 1'b0;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // A stop request ends the current period, so clk stops low. A restart
  // gives the first rising edge half a period later.
  initial begin
    forever begin
      wait (clk_run);
      clk_stopped = 1'b0;
      while (clk_run) begin
        #(CLK_PERIOD / 2.0) clk = 1'b1;
        #(CLK_PERIOD / 2.0) clk = 1'b0;
      end
      clk_stopped = 1'b1;
    end
  end

  // =========================================================================
  // Device under test
  // =========================================================================

  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;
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
    .spk_valid   (1'b0),
    .spk_src     (10'd0),
    .spk_ts      (4'd0),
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

  int    errors   = 0;
  string case_now = "";

  function automatic void fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR at %0.3f ns: %s%s", $realtime, case_now, text);
  endfunction

  // =========================================================================
  // APB access
  // =========================================================================

  `include "scd_apb_tasks.svh"

  typedef struct {
    realtime     finish;
    bit          done;
    bit          error;
    logic [31:0] rdata;
  } transfer_t;

  // The setup phase starts at once, and the access phase waits until
  // apb_pready or the time limit.
  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          input realtime limit, output transfer_t t);
    t.done  = 1'b0;
    t.error = 1'b0;
    t.rdata = '0;
    apb_setup(write, addr, wdata, write ? 4'hF : 4'h0);

    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    do @(posedge pclk);
    while (apb_pready !== 1'b1 && $realtime < limit);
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

  // A normal transfer with every clock running
  task automatic normal_read(input string name, input logic [15:0] addr, input int limit,
                             input logic [31:0] value);
    transfer_t t;

    next_edge();
    transfer(1'b0, addr, '0, $realtime + (limit + 1) * PCLK_PERIOD, t);
    if (!t.done)
      fail($sformatf("%s read not complete within %0d pclk cycles", name, limit));
    else if (t.error)
      fail($sformatf("%s read ended with pslverr", name));
    else if (t.rdata !== value)
      fail($sformatf("%s reads %08h, expected %08h", name, t.rdata, value));
  endtask

  task automatic normal_write(input string name, input logic [15:0] addr, input logic [31:0] value);
    transfer_t t;

    next_edge();
    transfer(1'b1, addr, value, $realtime + (NORMAL_LIMIT + 1) * PCLK_PERIOD, t);
    if (!t.done || t.error)
      fail($sformatf("%s write of %08h ended with pready %b pslverr %b", name, value, t.done, t.error));
  endtask

  // =========================================================================
  // Bus checks
  // =========================================================================

  bit judging = 1'b0;

  always @(posedge pclk) begin
    if (judging && presetn) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("apb_pready %b apb_pslverr %b unknown", apb_pready, apb_pslverr));
      if (apb_pslverr === 1'b1 && apb_pready !== 1'b1)
        fail("apb_pslverr high without apb_pready");
    end
  end

  // =========================================================================
  // Cases
  // =========================================================================

  logic [31:0] status_value;
  int          hung     = 0;
  int          late     = 0;
  int          outcome  [KINDS][2];
  int          hung_by_restart [RESTART_LAST + 1];

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_CTRL_READ:   return "CTRL read";
      KIND_STATUS_READ: return "STATUS read";
      default:          return "CTRL write";
    endcase
  endfunction

  // clk stops, rst_n falls and rises low_cycles later, the transfer starts
  // wait_cycles after the rise, and clk restarts restart_cycles after the
  // start of the transfer.
  task automatic run_case(input int number, input int kind, input int low_cycles, input int wait_cycles,
                          input int restart_cycles);
    logic        write   = kind == KIND_CTRL_WRITE;
    logic [15:0] addr    = kind == KIND_STATUS_READ ? A_STATUS : A_CTRL;
    logic [31:0] wdata   = write ? 32'h1 : 32'h0;
    logic [31:0] value   = kind == KIND_STATUS_READ ? status_value : 32'h0;
    realtime     restart_at;
    realtime     since_restart;
    transfer_t   t;

    case_now = $sformatf("case %0d (rst_n low %0d pclk cycles, %s %0d cycles after the rise, clk restarted %0d cycles later): ",
                         number, low_cycles, kind_name(kind), wait_cycles, restart_cycles);

    // clk stops low
    next_edge();
    clk_run = 1'b0;
    wait (clk_stopped);

    // core reset with clk stopped
    next_edge();
    rst_n = 1'b0;
    #(low_cycles * PCLK_PERIOD);
    rst_n = 1'b1;

    // transfer, and clk restarted while it is open
    #(wait_cycles * PCLK_PERIOD);
    restart_at = $realtime + restart_cycles * PCLK_PERIOD + START_DELAY;
    fork
      begin
        #(restart_at - $realtime);
        clk_run = 1'b1;
      end
    join_none
    transfer(write, addr, wdata, restart_at + HANG_LIMIT * PCLK_PERIOD, t);
    wait (clk_run);

    // outcome
    since_restart = t.finish - restart_at;
    if (!t.done) begin
      fail($sformatf("apb_pready still 0 %0d pclk cycles after clk restarted", HANG_LIMIT));
      hung++;
      hung_by_restart[restart_cycles]++;
      recover();
      return;
    end
    outcome[kind][t.error ? 1 : 0]++;
    if (since_restart > RESET_LIMIT * PCLK_PERIOD) begin
      fail($sformatf("transfer took %0.2f pclk cycles after clk restarted, beyond %0d",
                     since_restart / PCLK_PERIOD, RESET_LIMIT));
      late++;
    end
    if (!t.error && t.finish < restart_at + 2.0 * CLK_PERIOD)
      fail("transfer carried out while clk was stopped and the core was in reset");
    if (!t.error && !write && t.rdata !== value)
      fail($sformatf("%s returned %08h without error, expected %08h", kind_name(kind), t.rdata, value));

    // Transfers after the case, with CTRL judged against the outcome. A
    // write that ended with an error must not have reached CTRL. The core
    // leaves its reset two clk edges after the restart, and the settling
    // time is counted from there.
    while ($realtime < restart_at + 2.0 * CLK_PERIOD + SETTLE_CYCLES * PCLK_PERIOD) @(posedge pclk);
    normal_read("CTRL", A_CTRL, RESET_LIMIT, (write && !t.error) ? 32'h1 : 32'h0);
    normal_read("STATUS", A_STATUS, NORMAL_LIMIT, status_value);
    if (write && !t.error) normal_write("CTRL", A_CTRL, 32'h0);
  endtask

  // A hung transfer holds the bus, so the APB side and the core are both
  // reset before the next case.
  task automatic recover();
    apb_idle();
    next_edge();
    presetn = 1'b0;
    rst_n   = 1'b0;
    repeat (2) next_edge();
    presetn = 1'b1;
    rst_n   = 1'b1;
    repeat (2 * SETTLE_CYCLES) next_edge();
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    transfer_t t;
    int        number;
    string     histogram;

    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    #(DRIVE_DELAY);
    judging = 1'b1;

    transfer(1'b0, A_STATUS, '0, $realtime + (NORMAL_LIMIT + 1) * PCLK_PERIOD, t);
    if (!t.done || t.error) fail("first STATUS read did not complete normally");
    status_value = t.rdata;
    $display("clock stop: STATUS reads %08h with the block idle", status_value);

    number = 0;
    for (int kind = 0; kind < KINDS; kind++)
      for (int low_cycles = LOW_FIRST; low_cycles <= LOW_LAST; low_cycles++)
        for (int wait_cycles = WAIT_FIRST; wait_cycles <= WAIT_LAST; wait_cycles++)
          for (int restart_cycles = RESTART_FIRST; restart_cycles <= RESTART_LAST; restart_cycles++) begin
            run_case(number, kind, low_cycles, wait_cycles, restart_cycles);
            number++;
          end
    case_now = "";

    for (int kind = 0; kind < KINDS; kind++)
      $display("clock stop: %s, %0d completed normally, %0d with pslverr", kind_name(kind),
               outcome[kind][0], outcome[kind][1]);
    $display("clock stop: %0d cases, %0d hung %0d pclk cycles after clk restarted, %0d beyond %0d cycles",
             number, hung, HANG_LIMIT, late, RESET_LIMIT);
    histogram = "";
    for (int r = RESTART_FIRST; r <= RESTART_LAST; r++)
      if (hung_by_restart[r] > 0) histogram = {histogram, $sformatf(" %0d:%0d", r, hung_by_restart[r])};
    if (hung > 0) $display("clock stop: hung cases by restart delay (pclk cycles:cases)%s", histogram);
    if (errors != 0) begin
      $display("clock stop: %0d errors", errors);
      $error("CLOCK STOP FAIL");
    end else $display("CLOCK STOP PASS");
    $finish;
  end

  initial begin
    #40ms;
    fail("watchdog: the sweep did not finish within 40 ms");
    $error("CLOCK STOP FAIL");
    $finish;
  end

endmodule
