// ===========================================================================
// scd_pins_tb.sv : table macro pins after reset and in scan mode
// ===========================================================================

`timescale 1ns/1ps

module scd_pins_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam realtime CLK_PERIOD     = 12.5;
  localparam realtime PCLK_PERIOD    = 40.0;
  localparam realtime PCLK_PHASE     = 7.31;
  localparam int      UNKNOWN_CYCLES = 3;
  localparam int      RESET_CYCLES   = 4;
  localparam int      SCAN_CYCLES    = 8;
  localparam int      SPIKE_CYCLES   = 24;
  localparam int      READY_LIMIT    = 64;
  localparam int      APB_LIMIT      = 64;
  localparam int      MACROS         = 8;
  localparam int      MAX_REPORTS    = 20;

  localparam logic [15:0] A_TABLE  = 16'h0000;
  localparam logic [15:0] A_CTRL   = 16'h4000;
  localparam logic [15:0] A_STATUS = 16'h4004;

  localparam logic [9:0]  SPIKE_SOURCE = 10'd5;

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
  logic        scan_mode   = 1'b0;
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
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Macro pins
  // =========================================================================

  // Counters written by the bound checkers
  bit pins_on      = 1'b0;
  int macros       = 0;
  int pin_samples  = 0;
  int scan_samples = 0;
  int pin_errors   = 0;
  int errors       = 0;

  function automatic void pin_error(input string text);
    pin_errors++;
    if (pin_errors <= MAX_REPORTS) $display("MACRO PIN at %0.3f ns %s", $realtime, text);
  endfunction

  bind sky130_sram_2kbyte_1rw1r_32x512_8 scd_pins_macro_check u_pins_check (
    .clk0 (clk0),
    .csb0 (csb0),
    .clk1 (clk1),
    .csb1 (csb1)
  );

  // =========================================================================
  // APB and spike link
  // =========================================================================

  `include "scd_apb_tasks.svh"

  task automatic apb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err);
    int cycles;

    apb_exchange(write, addr, wdata, APB_LIMIT, rdata, cycles);
    err = (apb_pready !== 1'b1) || (apb_pslverr !== 1'b0);
    #1;
    apb_idle();
    apb_pwrite = 1'bx;
    apb_paddr  = 'x;
    apb_pwdata = 'x;
    apb_pstrb  = 'x;
  endtask

  // spk_ready comes from a register, so its value at the falling edge is the
  // one that the next rising edge sees.
  task automatic send_spike(input logic [9:0] source, output bit accepted);
    int cycles = 0;

    @(negedge clk);
    spk_valid = 1'b1;
    spk_src   = source;
    spk_ts    = 4'd0;
    do begin
      accepted = (spk_ready === 1'b1);
      @(posedge clk);
      cycles++;
      if (!accepted) @(negedge clk);
    end while (!accepted && cycles < READY_LIMIT);
    #1;
    spk_valid = 1'b0;
    spk_src   = 'x;
    spk_ts    = 'x;
  endtask

  task automatic set_scan_mode(input logic value);
    @(negedge clk);
    scan_mode = value;
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    logic [31:0] rdata;
    logic        err;
    bit          accepted;
    int          cycles;

    // Reset from unknown
    repeat (UNKNOWN_CYCLES) @(posedge clk);
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    pins_on = 1'b1;

    // Status read
    repeat (24) @(posedge pclk);
    apb_transfer(1'b0, A_STATUS, 'x, rdata, err);
    if (err || $isunknown(rdata) || rdata[0] !== 1'b1) begin
      errors++;
      $display("ERROR: STATUS read %08h (pready %b, pslverr %b), expected known with idle set",
               rdata, apb_pready, apb_pslverr);
    end

    // Table read in scan mode
    set_scan_mode(1'b1);
    repeat (SCAN_CYCLES) @(posedge clk);
    apb_transfer(1'b0, A_TABLE, 'x, rdata, err);
    if (err) begin
      errors++;
      $display("ERROR: table read in scan mode ended with pready %b, pslverr %b", apb_pready, apb_pslverr);
    end
    repeat (SCAN_CYCLES) @(posedge clk);
    set_scan_mode(1'b0);

    // Enable over APB
    apb_transfer(1'b1, A_CTRL, 32'h0000_0001, rdata, err);
    if (err) begin
      errors++;
      $display("ERROR: CTRL write ended with pready %b, pslverr %b", apb_pready, apb_pslverr);
    end
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (spk_ready !== 1'b1 && cycles < READY_LIMIT);

    // Datapath read in scan mode
    set_scan_mode(1'b1);
    repeat (SCAN_CYCLES) @(posedge clk);
    send_spike(SPIKE_SOURCE, accepted);
    if (!accepted) begin
      errors++;
      $display("ERROR: spike not accepted in scan mode within %0d cycles (spk_ready %b)",
               READY_LIMIT, spk_ready);
    end
    repeat (SPIKE_CYCLES) @(posedge clk);
    set_scan_mode(1'b0);
    @(posedge clk);
    #2;
    pins_on = 1'b0;

    // Verdict
    if (macros != MACROS) begin
      errors++;
      $display("ERROR: %0d macros carry the pin check, expected %0d", macros, MACROS);
    end
    if (pin_samples == 0 || scan_samples == 0) begin
      errors++;
      $display("ERROR: macro pins sampled %0d times, %0d in scan mode", pin_samples, scan_samples);
    end

    $display("pins: %0d macros, %0d samples, %0d in scan mode, %0d pin errors, %0d other errors",
             macros, pin_samples, scan_samples, pin_errors, errors);
    if (pin_errors != 0 || errors != 0) $error("PINS FAIL");
    else $display("PINS PASS");
    $finish;
  end

  initial begin
    #200us;
    $error("PINS FAIL: time limit reached");
    $finish;
  end

endmodule

// ===========================================================================
// Macro pin check
// ===========================================================================

// Bound into every table macro, which the RTL names dut.u_sram_p0.u_macro and
// the netlists dut.\u_sram_p0.u_macro .
module scd_pins_macro_check (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  initial scd_pins_tb.macros++;

  // Sampled 1 ns after the rising edge, so that a port 1 clock joined to the
  // core clock reads high. A clk1 left floating reads z and passes.
  always @(posedge clk0) begin
    #1;
    if (scd_pins_tb.pins_on) begin
      scd_pins_tb.pin_samples++;
      if (csb1 !== 1'b1)
        scd_pins_tb.pin_error($sformatf("(%m): csb1 %b, expected 1", csb1));
      if (clk1 !== 1'b0 && clk1 !== 1'bz)
        scd_pins_tb.pin_error($sformatf("(%m): clk1 %b, expected 0", clk1));
      if (scd_pins_tb.scan_mode === 1'b1) begin
        scd_pins_tb.scan_samples++;
        if (csb0 !== 1'b1)
          scd_pins_tb.pin_error($sformatf("(%m): csb0 %b in scan mode, expected 1", csb0));
      end
    end
  end

endmodule
