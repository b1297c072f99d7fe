// ===========================================================================
// scd_apb.sv : APB4 slave and request side of the handshake
// ===========================================================================

module scd_apb (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        core_rst_n,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [15:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        req,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    output logic [3:0]  req_strb,
    output logic        req_write,
    input  logic        ack_async,
    input  logic [31:0] response_data,
    input  logic        response_error
);

    localparam logic [3:0] QUIET_CYCLES = 4'd8;

    // -----------------------------------------------------------------------
    // Core reset detection
    // -----------------------------------------------------------------------

    logic       core_reset_flag;
    logic       core_reset_seen;
    logic       core_reset_pending;
    logic [3:0] quiet_count;
    logic       abort;
    logic       quiet;

    // Follows the core's synchronized reset, not the pin, so that no request
    // is raised while a stopped clk still holds the core in reset.
    always_ff @(posedge pclk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_reset_flag <= 1'b1;
        end else begin
            core_reset_flag <= 1'b0;
        end
    end

    // The flag path has no APB reset, so a core reset that overlaps an APB
    // reset is still seen when the APB reset ends.
    scd_sync #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (core_reset_flag),
        .q     (core_reset_seen)
    );

    // New requests wait for a quiet period after the flag falls and after an
    // APB reset. An acknowledge from a request that the core took before the
    // abort or the APB reset can still be on its way back and must not
    // complete a new transfer.
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            core_reset_pending <= 1'b0;
            quiet_count        <= QUIET_CYCLES;
        end else begin
            core_reset_pending <= core_reset_seen;
            if (core_reset_pending) begin
                quiet_count <= QUIET_CYCLES;
            end else if (quiet_count != '0) begin
                quiet_count <= quiet_count - 4'd1;
            end
        end
    end

    assign abort = core_reset_seen | core_reset_pending;
    assign quiet = quiet_count != '0;

    // -----------------------------------------------------------------------
    // Acknowledge
    // -----------------------------------------------------------------------

    logic ack_sync;

    // resets to 1 so that a stale acknowledge cannot complete a new transfer
    scd_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (ack_async),
        .q     (ack_sync)
    );

    // -----------------------------------------------------------------------
    // Transfer
    // -----------------------------------------------------------------------

    logic        access;
    logic        launch;
    logic [15:0] request_addr;
    logic [31:0] request_wdata;
    logic [3:0]  request_strb;
    logic        request_write;

    assign access = apb_psel & apb_penable;
    assign launch = apb_psel & ~apb_pready & ~abort & ~quiet & ~req & ~ack_sync;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            req         <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
        end else if (apb_pready) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
        end else if (access & abort) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
        end else if (access & req & ack_sync) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= (request_write | response_error) ? '0 : response_data;
        end else if (launch) begin
            req <= 1'b1;
        end
    end

    // Request registers have no reset and load only while req is low. An
    // APB reset cannot change a request that the core is still sampling.
    always_ff @(posedge pclk) begin
        if (launch) begin
            request_addr  <= apb_paddr;
            request_wdata <= apb_pwdata;
            request_strb  <= apb_pstrb;
            request_write <= apb_pwrite;
        end
    end

    assign req_addr  = request_addr;
    assign req_wdata = request_wdata;
    assign req_strb  = request_strb;
    assign req_write = request_write;

endmodule
