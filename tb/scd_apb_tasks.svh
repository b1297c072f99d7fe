// ===========================================================================
// scd_apb_tasks.svh : APB master tasks shared by the benches
// ===========================================================================

  // Included inside a bench module that declares pclk and the apb_* signals
  // of the DUT. The callers choose when each phase starts.

  // =========================================================================
  // Phases
  // =========================================================================

  task automatic apb_setup(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                           input logic [3:0] strb);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    apb_pstrb   = strb;
  endtask

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // =========================================================================
  // Transfer without resets
  // =========================================================================

  // Both phases start 1 ns after a pclk edge. The transfer ends at the edge
  // with apb_pready high, or after limit edges, and the caller returns the
  // bus to idle.
  task automatic apb_exchange(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              input int limit, output logic [31:0] rdata, output int cycles);
    cycles = 0;

    @(posedge pclk);
    #1;
    apb_setup(write, addr, wdata, write ? 4'hF : 4'h0);

    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < limit);
    rdata = apb_prdata;
  endtask
