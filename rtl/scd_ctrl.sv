// ===========================================================================
// scd_ctrl.sv : core-side registers, counters and table access
// ===========================================================================

module scd_ctrl #(
    parameter int LANES = scd_pkg::LANES
) (
    input  logic                         clk,
    input  logic                         rst_n,

    input  logic                         req_async,
    input  logic [15:0]                  req_addr,
    input  logic [31:0]                  req_wdata,
    input  logic [3:0]                   req_strb,
    input  logic                         req_write,
    output logic                         ack,
    output logic [31:0]                  response_data,
    output logic                         response_error,

    output logic                         enable,
    output logic                         clear,
    input  logic                         idle,
    input  logic                         format_error_event,
    input  logic                         spike_accepted,
    input  logic [$clog2(LANES+1)-1:0]   updates_written,
    input  logic                         collision_stall,
    input  logic                         full_stall,
    input  logic                         input_stall,

    output logic [7:0]                   table_write_select,
    output logic [8:0]                   table_write_addr,
    output logic [31:0]                  table_write_data,
    output logic [3:0]                   table_write_mask,
    output logic [7:0]                   table_read_select,
    input  logic [31:0]                  table_read_data
);

    localparam int         STEP_WIDTH  = $clog2(LANES + 1);
    localparam int         COUNTERS    = 5;

    localparam logic [2:0] REG_CTRL    = 3'd0;
    localparam logic [2:0] REG_STATUS  = 3'd1;
    localparam logic [2:0] REG_LAST    = 3'd6;

    // -----------------------------------------------------------------------
    // Request handshake
    // -----------------------------------------------------------------------

    logic req_sync;
    logic req_seen;
    logic start;
    logic respond;

    // Both the synchronizer and req_seen reset to 1. A request that is still
    // high when the core reset ends then shows no rising edge.
    scd_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_async),
        .q     (req_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen <= 1'b1;
        end else begin
            req_seen <= req_sync;
        end
    end

    assign start = req_sync & ~req_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (respond) begin
            ack <= 1'b1;
        end else if (!req_sync) begin
            ack <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Address decode
    // -----------------------------------------------------------------------

    logic       idle_sampled;
    logic       table_hit;
    logic       weight_hit;
    logic       list_hit;
    logic       register_hit;
    logic [2:0] register_index;
    logic [2:0] table_macro;
    logic [8:0] table_word;
    logic       table_open;
    logic       access_error;
    logic       table_read_start;
    logic       table_write_start;
    logic       ctrl_write;

    assign table_hit      = req_addr[15:14] == 2'b00;
    assign weight_hit     = req_addr[15:13] == 3'b001;
    assign list_hit       = req_addr[15:12] == 4'b0001;
    assign register_index = req_addr[4:2];
    assign register_hit   = (req_addr[15:5] == 11'h200) & (register_index <= REG_LAST);

    assign table_macro = weight_hit ? {1'b1, req_addr[3:2]} : {1'b0, list_hit, req_addr[2]};
    assign table_word  = weight_hit ? req_addr[12:4] : req_addr[11:3];
    assign table_open  = ~enable & idle_sampled;

    always_comb begin
        if (table_hit) begin
            access_error = ~table_open;
        end else if (register_hit) begin
            access_error = req_write & (register_index != REG_CTRL);
        end else begin
            access_error = 1'b1;
        end
    end

    assign table_read_start  = start & table_hit & table_open & ~req_write;
    assign table_write_start = start & table_hit & table_open & req_write;
    assign ctrl_write        = start & register_hit & (register_index == REG_CTRL) & req_write & req_strb[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_sampled <= 1'b1;
        end else begin
            idle_sampled <= idle;
        end
    end

    // -----------------------------------------------------------------------
    // Table access
    // -----------------------------------------------------------------------

    logic       table_start;
    logic [2:0] write_pending;
    logic [3:0] read_pending;

    assign table_start = table_read_start | table_write_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_write_select <= '0;
            table_read_select  <= '0;
            write_pending      <= '0;
            read_pending       <= '0;
        end else begin
            table_write_select <= table_write_start ? 8'd1 << table_macro : 8'd0;
            table_read_select  <= table_read_start ? 8'd1 << table_macro : 8'd0;
            write_pending      <= {write_pending[1:0], table_write_start};
            read_pending       <= {read_pending[2:0], table_read_start};
        end
    end

    // request copy, no reset
    always_ff @(posedge clk) begin
        if (start) begin
            table_write_addr <= table_word;
            table_write_data <= req_wdata;
            table_write_mask <= req_strb;
        end
    end


    // -----------------------------------------------------------------------
    // Control and status
    // -----------------------------------------------------------------------

    logic format_flag;
    logic format_event;
    logic clear_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            clear  <= 1'b0;
        end else begin
            if (ctrl_write) begin
                enable <= req_wdata[0];
            end
            clear <= ctrl_write & req_wdata[1];
        end
    end

    // Events are registered for timing, and the clear is delayed with them
    // so that it still wins over an event of its own cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_event  <= 1'b0;
            format_event <= 1'b0;
        end else begin
            clear_event  <= clear;
            format_event <= format_error_event;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            format_flag <= 1'b0;
        end else if (clear_event) begin
            format_flag <= 1'b0;
        end else if (format_event) begin
            format_flag <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------

    logic [COUNTERS-1:0][STEP_WIDTH-1:0] step;
    logic [COUNTERS-1:0][31:0]           count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else begin
            step[0] <= STEP_WIDTH'(spike_accepted);
            step[1] <= updates_written;
            step[2] <= STEP_WIDTH'(collision_stall);
            step[3] <= STEP_WIDTH'(full_stall);
            step[4] <= STEP_WIDTH'(input_stall);
        end
    end

    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
        logic [32:0] sum;

        assign sum = {1'b0, count[counter]} + 33'(step[counter]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count[counter] <= '0;
            end else if (clear_event) begin
                count[counter] <= '0;
            end else if (sum[32]) begin
                count[counter] <= '1;
            end else begin
                count[counter] <= sum[31:0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Response
    // -----------------------------------------------------------------------

    logic [31:0] register_value;

    always_comb begin
        case (register_index)
            REG_CTRL:   register_value = {31'd0, enable};
            REG_STATUS: register_value = {20'd0, 4'(LANES), 6'd0, format_flag, idle_sampled};
            3'd2:       register_value = count[0];
            3'd3:       register_value = count[1];
            3'd4:       register_value = count[2];
            3'd5:       register_value = count[3];
            3'd6:       register_value = count[4];
            default:    register_value = '0;
        endcase
    end

    // A table write is acknowledged only after the macro has captured it,
    // so that a core reset after the acknowledge cannot drop the write.
    // A table read takes one cycle more, through the wrapper's access register.
    assign respond = (start & ~table_start) | write_pending[2] | read_pending[3];

    // No reset here. A core reset must not change a response that the APB
    // side is still capturing.
    always_ff @(posedge clk) begin
        if (write_pending[2] | read_pending[3]) begin
            response_data  <= table_read_data;
            response_error <= 1'b0;
        end else if (start) begin
            response_data  <= register_value;
            response_error <= access_error;
        end
    end

endmodule
