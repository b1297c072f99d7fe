// ===========================================================================
// scd_xcheck_tb.sv : known control outputs after reset from X
// ===========================================================================

`timescale 1ns/1ps

module scd_xcheck_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam realtime CLK_PERIOD     = 12.5;
  localparam realtime PCLK_PERIOD    = 40.0;
  localparam realtime PCLK_PHASE     = 7.31;
  localparam int      UNKNOWN_CYCLES = 3;
  localparam int      RESET_CYCLES   = 4;
  localparam int      CHECK_CYCLES   = 400;
  localparam int      APB_LIMIT      = 64;
  localparam int      MAX_REPORTS    = 20;

  localparam logic [15:0] A_STATUS = 16'h4004;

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

  // Every payload input stays unknown while its valid or select is low.
  logic        rst_n       = 1'bx;
  logic        presetn     = 1'bx;
  logic        spk_valid   = 1'b0;
  logic [9:0]  spk_src     = 'x;
  logic [3:0]  spk_ts      = 'x;
  logic        spk_ready;
  logic [15:0] bank_valid;
  logic [95:0] bank_index;
  logic [63:0] bank_weight;
  logic [63:0] bank_ts;
  logic [15:0] bank_ready  = '1;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'bx;
  logic [15:0] apb_paddr   = 'x;
  logic [31:0] apb_pwdata  = 'x;
  logic [3:0]  apb_pstrb   = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_in     = 'x;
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
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Unknown outputs
  // =========================================================================

  string phase    = "";
  int    samples  = 0;
  int    unknowns = 0;
  int    errors   = 0;

  function automatic string unknown_outputs();
    string names = "";

    if ($isunknown(spk_ready)) names = {names, " spk_ready"};
    for (int b = 0; b < 16; b++)
      if ($isunknown(bank_valid[b])) names = {names, $sformatf(" bank_valid[%0d]", b)};
    if ($isunknown(apb_pready)) names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    for (int i = 0; i < 8; i++)
      if ($isunknown(scan_out[i])) names = {names, $sformatf(" scan_out[%0d]", i)};
    return names;
  endfunction

  // Sampled mid-cycle, away from both clocks' rising edges.
  always @(negedge clk) begin
    string names;

    if (phase != "") begin
      samples++;
      names = unknown_outputs();
      if (names != "") begin
        unknowns++;
        if (unknowns <= MAX_REPORTS)
          $display("UNKNOWN at %0.3f ns (%s):%s", $realtime, phase, names);
      end
    end
  end

  // =========================================================================
  // APB read
  // =========================================================================

  `include "scd_apb_tasks.svh"

  // The write data of a read stays unknown.
  task automatic apb_read(input logic [15:0] addr, output logic [31:0] rdata, output logic err);
    int cycles;

    apb_exchange(1'b0, addr, 'x, APB_LIMIT, rdata, cycles);
    err = (apb_pready !== 1'b1) || (apb_pslverr !== 1'b0);
    #1;
    apb_idle();
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pstrb   = 'x;
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    logic [31:0] status;
    logic        err;

    // A start that is already known would make the check pass vacuously.
    repeat (UNKNOWN_CYCLES) @(posedge clk);
    if (unknown_outputs() == "") begin
      errors++;
      $display("ERROR: control outputs known before reset, so the start was not unknown");
    end

    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    @(posedge clk);
    #1;
    phase = "in reset";
    repeat (RESET_CYCLES) @(posedge pclk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    phase   = "after release";

    // Status read across the handshake once the APB side is quiet.
    repeat (24) @(posedge pclk);
    apb_read(A_STATUS, status, err);
    if (err) begin
      errors++;
      $display("ERROR: STATUS read did not end cleanly (pready %b, pslverr %b)", apb_pready, apb_pslverr);
    end else if ($isunknown(status) || status[0] !== 1'b1) begin
      errors++;
      $display("ERROR: STATUS read %08h, expected known with idle set", status);
    end

    repeat (CHECK_CYCLES) @(posedge clk);
    phase = "";

    $display("xcheck: %0d samples, %0d with unknown control outputs, %0d other errors",
             samples, unknowns, errors);
    if (samples == 0 || unknowns != 0 || errors != 0) $error("XCHECK FAIL");
    else $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #200us;
    $error("XCHECK FAIL: time limit reached");
    $finish;
  end

endmodule
