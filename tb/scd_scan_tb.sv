// ===========================================================================
// scd_scan_tb.sv : scan shift through every chain, tables kept
// ===========================================================================

`timescale 1ns/1ps

module scd_scan_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam realtime CLK_PERIOD   = 12.5;
  localparam realtime PCLK_PERIOD  = 40.0;
  localparam realtime PCLK_PHASE   = 7.31;
  localparam realtime SHIFT_PERIOD = 50.0;
  localparam realtime SAMPLE_LEAD  = 5.0;
  localparam int      CHAINS       = 8;
  localparam int      EXTRA_BITS   = 64;
  localparam int      MIN_OVERLAP  = 32;
  localparam int      RESET_CYCLES = 4;
  localparam int      QUIET_CYCLES = 24;
  localparam int      APB_LIMIT    = 64;
  localparam int      MACROS       = 8;
  localparam int      MACRO_WORDS  = 512;
  localparam int      MAX_REPORTS  = 8;

  // Two words or more in every macro (P and L interleave on address bit 2,
  // W on bits 3:2), with the ends of each table.
  localparam int          TABLE_WORDS = 14;
  localparam logic [15:0] TABLE_ADDR [TABLE_WORDS] = '{
    16'h0000, 16'h0004, 16'h0800, 16'h0FFC,
    16'h1000, 16'h1004, 16'h17F8, 16'h1FFC,
    16'h2000, 16'h2004, 16'h2008, 16'h200C, 16'h3010, 16'h3FFC
  };

  // =========================================================================
  // Clocks
  // =========================================================================

  // The free-running clocks finish their period low when stopped, and the
  // shift task then drives both clocks in phase.
  logic clk         = 1'b0;
  logic pclk        = 1'b0;
  bit   free_clocks = 1'b1;

  initial forever begin
    wait (free_clocks);
    #(CLK_PERIOD / 2.0) clk = 1'b1;
    #(CLK_PERIOD / 2.0) clk = 1'b0;
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      wait (free_clocks);
      #(PCLK_PERIOD / 2.0) pclk = 1'b1;
      #(PCLK_PERIOD / 2.0) pclk = 1'b0;
    end
  end

  task automatic stop_clocks();
    free_clocks = 1'b0;
    #(PCLK_PERIOD);
  endtask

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
  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [7:0]  scan_in     = '0;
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Verdict
  // =========================================================================

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // =========================================================================
  // APB master
  // =========================================================================

  `include "scd_apb_tasks.svh"

  task automatic apb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit ok);
    int cycles;

    apb_exchange(write, addr, wdata, APB_LIMIT, rdata, cycles);
    ok = apb_pready === 1'b1 && apb_pslverr === 1'b0;
    if (!ok)
      fail($sformatf("APB %s at %04h ended with pready %b, pslverr %b after %0d cycles",
                     write ? "write" : "read", addr, apb_pready, apb_pslverr, cycles));
    #1;
    apb_idle();
  endtask

  function automatic logic [31:0] table_value(input logic [15:0] addr);
    return {addr ^ 16'hA5C3, ~addr};
  endfunction

  task automatic load_tables();
    logic [31:0] rdata;
    bit          ok;

    foreach (TABLE_ADDR[i]) apb_transfer(1'b1, TABLE_ADDR[i], table_value(TABLE_ADDR[i]), rdata, ok);
  endtask

  task automatic check_tables(input string when);
    logic [31:0] rdata;
    bit          ok;

    foreach (TABLE_ADDR[i]) begin
      apb_transfer(1'b0, TABLE_ADDR[i], 32'h0, rdata, ok);
      if (ok && rdata !== table_value(TABLE_ADDR[i]))
        fail($sformatf("table word %04h reads %08h %s, wrote %08h",
                       TABLE_ADDR[i], rdata, when, table_value(TABLE_ADDR[i])));
    end
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic functional_reset();
    #1;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    free_clocks = 1'b1;
    repeat (RESET_CYCLES) @(posedge pclk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (QUIET_CYCLES) @(posedge pclk);
  endtask

  // =========================================================================
  // Macro contents
  // =========================================================================

  // Every word of every macro is compared, so that a write during shift to a
  // word that the APB readback does not cover is still found.
  logic [31:0] saved_word [MACROS][MACRO_WORDS];

  function automatic logic [31:0] macro_word(input int macro, input int word);
    case (macro)
      0:       return dut.\u_sram_p0.u_macro .mem[word];
      1:       return dut.\u_sram_p1.u_macro .mem[word];
      2:       return dut.\u_sram_l0.u_macro .mem[word];
      3:       return dut.\u_sram_l1.u_macro .mem[word];
      4:       return dut.\u_sram_w0.u_macro .mem[word];
      5:       return dut.\u_sram_w1.u_macro .mem[word];
      6:       return dut.\u_sram_w2.u_macro .mem[word];
      default: return dut.\u_sram_w3.u_macro .mem[word];
    endcase
  endfunction

  task automatic save_macros();
    for (int m = 0; m < MACROS; m++)
      for (int w = 0; w < MACRO_WORDS; w++) saved_word[m][w] = macro_word(m, w);
  endtask

  task automatic compare_macros();
    int changed;

    for (int m = 0; m < MACROS; m++) begin
      changed = 0;
      for (int w = 0; w < MACRO_WORDS; w++)
        if (macro_word(m, w) !== saved_word[m][w]) begin
          if (changed < MAX_REPORTS)
            fail($sformatf("macro %0d word %0d changed from %08h to %08h",
                           m, w, saved_word[m][w], macro_word(m, w)));
          changed++;
        end
      if (changed > 0) $display("macro %0d: %0d words changed", m, changed);
    end
  endtask

  // =========================================================================
  // Shift
  // =========================================================================

  int          chain_length [CHAINS];
  int          shift_bits;
  bit          sent [CHAINS][$];
  logic        seen [CHAINS][$];
  logic [31:0] pattern_state [CHAINS];

  function automatic bit next_bit(input int chain);
    pattern_state[chain] ^= pattern_state[chain] << 13;
    pattern_state[chain] ^= pattern_state[chain] >> 17;
    pattern_state[chain] ^= pattern_state[chain] << 5;
    return pattern_state[chain][0];
  endfunction

  // Bit t is sampled before the clock edge t + 1, so a chain of L flops
  // returns bit t - L there.
  task automatic shift_chains();
    for (int t = 0; t < shift_bits; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        sent[i].push_back(next_bit(i));
        scan_in[i] = sent[i][t];
      end
      #(SHIFT_PERIOD / 2.0 - SAMPLE_LEAD);
      for (int i = 0; i < CHAINS; i++) seen[i].push_back(scan_out[i]);
      #(SAMPLE_LEAD);
      clk  = 1'b1;
      pclk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk  = 1'b0;
      pclk = 1'b0;
    end
  endtask

  function automatic bit pattern_at(input int chain, input int delay);
    for (int t = delay; t < shift_bits; t++)
      if (seen[chain][t] !== sent[chain][t - delay]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_chains();
    int mismatches;
    int found;

    for (int i = 0; i < CHAINS; i++) begin
      mismatches = 0;
      for (int t = chain_length[i]; t < shift_bits; t++)
        if (seen[i][t] !== sent[i][t - chain_length[i]]) mismatches++;

      if (mismatches == 0) begin
        $display("chain %0d: %0d flops, %0d bits compared, all match",
                 i, chain_length[i], shift_bits - chain_length[i]);
        continue;
      end

      found = -1;
      for (int delay = 0; delay <= shift_bits - MIN_OVERLAP; delay++)
        if (pattern_at(i, delay)) begin
          found = delay;
          break;
        end
      if (found < 0)
        fail($sformatf("chain %0d: %0d of %0d bits differ, and the pattern never comes out whole",
                       i, mismatches, shift_bits - chain_length[i]));
      else
        fail($sformatf("chain %0d: the pattern comes out after %0d shifts, the chain list gives %0d flops",
                       i, found, chain_length[i]));
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    int longest;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), chain_length[i]) || chain_length[i] < 1) begin
        fail($sformatf("no length for chain %0d (+chain_length_%0d=N)", i, i));
        chain_length[i] = 1;
      end
      if (chain_length[i] > longest) longest = chain_length[i];
      pattern_state[i] = 32'h2545_F491 + 32'h9E37_79B9 * (i + 1);
    end
    shift_bits = longest + EXTRA_BITS;

    // Functional load
    functional_reset();
    load_tables();
    check_tables("before scan");
    $display("loaded and read back %0d table words at %0.3f ns", TABLE_WORDS, $realtime);

    // Shift mode
    stop_clocks();
    save_macros();
    scan_mode = 1'b1;
    #(SHIFT_PERIOD);
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    shift_chains();
    check_chains();

    // The clocks stay stopped until the reset is asserted, because the
    // shifted write strobe could otherwise reach the macro.
    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    scan_mode = 1'b0;
    #(SHIFT_PERIOD);
    functional_reset();

    // Tables after scan
    compare_macros();
    check_tables("after scan");

    $display("scan: %0d chains, %0d shift cycles, %0d errors", CHAINS, shift_bits, errors);
    if (errors != 0) $error("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

  initial begin
    #1ms;
    $error("SCAN FAIL: time limit reached");
    $finish;
  end

endmodule
