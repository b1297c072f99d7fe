// ===========================================================================
// scd.sv : synaptic connectivity decoder top level
// ===========================================================================

module scd
    import scd_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic         spk_valid,
    input  logic [9:0]   spk_src,
    input  logic [3:0]   spk_ts,
    output logic         spk_ready,

    output logic [15:0]  bank_valid,
    output logic [95:0]  bank_index,
    output logic [63:0]  bank_weight,
    output logic [63:0]  bank_ts,
    input  logic [15:0]  bank_ready,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [15:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Macro order of the table select vectors: P0, P1, L0, L1, W0 to W3.
    localparam int MACROS = 8;
    localparam int P0     = 0;
    localparam int P1     = 1;
    localparam int L0     = 2;
    localparam int L1     = 3;
    localparam int W0     = 4;
    localparam int W1     = 5;
    localparam int W2     = 6;
    localparam int W3     = 7;

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    logic core_rst_n;
    logic apb_rst_n;

    scd_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    scd_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .scan_mode (scan_mode),
        .rst_n_out (apb_rst_n)
    );

    // Scan chains are stitched in the layout.
    assign scan_out = '0;

    // -----------------------------------------------------------------------
    // Control and APB
    // -----------------------------------------------------------------------

    logic                  req;
    logic [15:0]           req_addr;
    logic [31:0]           req_wdata;
    logic [3:0]            req_strb;
    logic                  req_write;
    logic                  ack;
    logic [31:0]           response_data;
    logic                  response_error;

    logic                  enable;
    logic                  idle;
    logic                  format_error_event;
    logic                  spike_accepted;
    logic [COUNT_BITS-1:0] updates_written;
    logic                  collision_stall;
    logic                  full_stall;
    logic                  input_stall;

    logic [MACROS-1:0]     table_write_select;
    logic [8:0]            table_write_addr;
    logic [31:0]           table_write_data;
    logic [3:0]            table_write_mask;
    logic [MACROS-1:0]     table_read_select;
    logic [31:0]           table_read_data;

    scd_apb u_apb (
        .pclk           (pclk),
        .presetn        (apb_rst_n),
        .core_rst_n     (core_rst_n),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .req            (req),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_strb       (req_strb),
        .req_write      (req_write),
        .ack_async      (ack),
        .response_data  (response_data),
        .response_error (response_error)
    );

    scd_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .req_async          (req),
        .req_addr           (req_addr),
        .req_wdata          (req_wdata),
        .req_strb           (req_strb),
        .req_write          (req_write),
        .ack                (ack),
        .response_data      (response_data),
        .response_error     (response_error),
        .enable             (enable),
        .clear              (),
        .idle               (idle),
        .format_error_event (format_error_event),
        .spike_accepted     (spike_accepted),
        .updates_written    (updates_written),
        .collision_stall    (collision_stall),
        .full_stall         (full_stall),
        .input_stall        (input_stall),
        .table_write_select (table_write_select),
        .table_write_addr   (table_write_addr),
        .table_write_data   (table_write_data),
        .table_write_mask   (table_write_mask),
        .table_read_select  (table_read_select),
        .table_read_data    (table_read_data)
    );

    // -----------------------------------------------------------------------
    // Table memories
    // -----------------------------------------------------------------------

    // Each macro serves the datapath and the table access on one port.
    logic [MACROS-1:0]       datapath_read;
    logic [MACROS-1:0][8:0]  datapath_addr;
    logic [MACROS-1:0][31:0] memory_data;

    // -----------------------------------------------------------------------
    // Readback chains
    // -----------------------------------------------------------------------

    // Control reads return through two chains, one along each data channel of
    // the floorplan, from the east column to the west, so that one word runs
    // along each channel. The chain ends are simply ORed because at most one
    // macro is selected at a time.
    localparam int CHAIN_A_LENGTH = 4;
    localparam int CHAIN_B_LENGTH = 4;
    localparam int CHAIN_A [CHAIN_A_LENGTH] = '{W0, W2, L0, P0};
    localparam int CHAIN_B [CHAIN_B_LENGTH] = '{L1, W1, W3, P1};

    logic [MACROS-1:0][31:0] readback_in;
    logic [MACROS-1:0][31:0] readback_out;

    assign readback_in[CHAIN_A[0]] = '0;
    assign readback_in[CHAIN_B[0]] = '0;

    for (genvar i = 1; i < CHAIN_A_LENGTH; i++) begin : g_chain_a
        assign readback_in[CHAIN_A[i]] = readback_out[CHAIN_A[i-1]];
    end

    for (genvar i = 1; i < CHAIN_B_LENGTH; i++) begin : g_chain_b
        assign readback_in[CHAIN_B[i]] = readback_out[CHAIN_B[i-1]];
    end

    assign table_read_data = readback_out[CHAIN_A[CHAIN_A_LENGTH-1]]
                           | readback_out[CHAIN_B[CHAIN_B_LENGTH-1]];

    scd_sram u_sram_p0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .read            (datapath_read[P0]),
        .read_addr       (datapath_addr[P0]),
        .read_data       (memory_data[P0]),
        .write           (table_write_select[P0]),
        .write_addr      (table_write_addr),
        .write_data      (table_write_data),
        .write_mask      (table_write_mask),
        .readback_select (table_read_select[P0]),
        .readback_in     (readback_in[P0]),
        .readback_out    (readback_out[P0])
    );

    scd_sram u_sram_p1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .read            (datapath_read[P1]),
        .read_addr       (datapath_addr[P1]),
        .read_data       (memory_data[P1]),
        .write           (table_write_select[P1]),
        .write_addr      (table_write_addr),
        .write_data      (table_write_data),
        .write_mask      (table_write_mask),
        .readback_select (table_read_select[P1]),
        .readback_in     (readback_in[P1]),
        .readback_out    (readback_out[P1])
    );

    scd_sram u_sram_l0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .read            (datapath_read[L0]),
        .read_addr       (datapath_addr[L0]),
        .read_data       (memory_data[L0]),
        .write           (table_write_select[L0]),
        .write_addr      (table_write_addr),
        .write_data      (table_write_data),
        .write_mask      (table_write_mask),
        .readback_select (table_read_select[L0]),
        .readback_in     (readback_in[L0]),
        .readback_out    (readback_out[L0])
    );

    scd_sram u_sram_l1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .read            (datapath_read[L1]),
        .read_addr       (datapath_addr[L1]),
        .read_data       (memory_data[L1]),
        .write           (table_write_select[L1]),
        .write_addr      (table_write_addr),
        .write_data      (table_write_data),
        .write_mask      (table_write_mask),
        .readback_select (table_read_select[L1]),
        .readback_in     (readback_in[L1]),
        .readback_out    (readback_out[L1])
    );

    scd_sram u_sram_w0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .read            (datapath_read[W0]),
        .read_addr       (datapath_addr[W0]),
        .read_data       (memory_data[W0]),
        .write           (table_write_select[W0]),
        .write_addr      (table_write_addr),
        .write_data      (table_write_data),
        .write_mask      (table_write_mask),
        .readback_select (table_read_select[W0]),
        .readback_in     (readback_in[W0]),
        .readback_out    (readback_out[W0])
    );

    scd_sram u_sram_w1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .read            (datapath_read[W1]),
        .read_addr       (datapath_addr[W1]),
        .read_data       (memory_data[W1]),
        .write           (table_write_select[W1]),
        .write_addr      (table_write_addr),
        .write_data      (table_write_data),
        .write_mask      (table_write_mask),
        .readback_select (table_read_select[W1]),
        .readback_in     (readback_in[W1]),
        .readback_out    (readback_out[W1])
    );

    scd_sram u_sram_w2 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .read            (datapath_read[W2]),
        .read_addr       (datapath_addr[W2]),
        .read_data       (memory_data[W2]),
        .write           (table_write_select[W2]),
        .write_addr      (table_write_addr),
        .write_data      (table_write_data),
        .write_mask      (table_write_mask),
        .readback_select (table_read_select[W2]),
        .readback_in     (readback_in[W2]),
        .readback_out    (readback_out[W2])
    );

    scd_sram u_sram_w3 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .read            (datapath_read[W3]),
        .read_addr       (datapath_addr[W3]),
        .read_data       (memory_data[W3]),
        .write           (table_write_select[W3]),
        .write_addr      (table_write_addr),
        .write_data      (table_write_data),
        .write_mask      (table_write_mask),
        .readback_select (table_read_select[W3]),
        .readback_in     (readback_in[W3]),
        .readback_out    (readback_out[W3])
    );

    // -----------------------------------------------------------------------
    // Spike input and descriptor lookup
    // -----------------------------------------------------------------------

    logic                       spike_valid;
    logic [9:0]                 spike_src;
    logic [3:0]                 spike_ts;
    logic                       spike_ready;
    logic                       spike_holding;

    logic                       descriptor_valid;
    logic [DESCRIPTOR_BITS-1:0] descriptor;
    logic [3:0]                 descriptor_ts;
    logic                       descriptor_ready;
    logic                       pointer_busy;

    scd_spike_in u_spike_in (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .enable      (enable),
        .spk_valid   (spk_valid),
        .spk_src     (spk_src),
        .spk_ts      (spk_ts),
        .spk_ready   (spk_ready),
        .out_valid   (spike_valid),
        .out_src     (spike_src),
        .out_ts      (spike_ts),
        .out_ready   (spike_ready),
        .holding     (spike_holding),
        .accepted    (spike_accepted),
        .input_stall (input_stall)
    );

    scd_pointer u_pointer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .in_valid       (spike_valid),
        .in_src         (spike_src),
        .in_ts          (spike_ts),
        .in_ready       (spike_ready),
        .p0_read        (datapath_read[P0]),
        .p1_read        (datapath_read[P1]),
        .read_addr      (datapath_addr[P0]),
        .p0_data        (memory_data[P0][DESCRIPTOR_BITS-1:0]),
        .p1_data        (memory_data[P1][DESCRIPTOR_BITS-1:0]),
        .out_valid      (descriptor_valid),
        .out_descriptor (descriptor),
        .out_ts         (descriptor_ts),
        .out_ready      (descriptor_ready),
        .busy           (pointer_busy)
    );

    assign datapath_addr[P1] = datapath_addr[P0];

    // -----------------------------------------------------------------------
    // List walk
    // -----------------------------------------------------------------------

    logic [3:0]          word_space;
    logic [2:0]          count_space;
    logic                head_ready;
    logic                head_valid;
    logic [13:0]         head_base;

    logic                pair_valid;
    logic                pair_two;
    logic [31:0]         pair_word0;
    logic [31:0]         pair_word1;
    logic                pair_first;
    logic                pair_last;
    logic                pair_bitmap;
    logic [TAG_BITS-1:0] pair_tag;
    logic [3:0]          pair_ts;
    logic [13:0]         pair_base;
    logic [5:0]          pair_index;
    logic                list_busy;

    scd_list_seq u_list_seq (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .in_valid      (descriptor_valid),
        .in_descriptor (descriptor),
        .in_ts         (descriptor_ts),
        .in_ready      (descriptor_ready),
        .l0_read       (datapath_read[L0]),
        .l0_addr       (datapath_addr[L0]),
        .l1_read       (datapath_read[L1]),
        .l1_addr       (datapath_addr[L1]),
        .l0_data       (memory_data[L0]),
        .l1_data       (memory_data[L1]),
        .word_space    (word_space),
        .count_space   (count_space),
        .head_ready    (head_ready),
        .head_valid    (head_valid),
        .head_base     (head_base),
        .pair_valid    (pair_valid),
        .pair_two      (pair_two),
        .pair_word0    (pair_word0),
        .pair_word1    (pair_word1),
        .pair_first    (pair_first),
        .pair_last     (pair_last),
        .pair_bitmap   (pair_bitmap),
        .pair_tag      (pair_tag),
        .pair_ts       (pair_ts),
        .pair_base     (pair_base),
        .pair_index    (pair_index),
        .busy          (list_busy)
    );

    // -----------------------------------------------------------------------
    // Expansion and weights
    // -----------------------------------------------------------------------

    logic                   group_valid;
    logic [COUNT_BITS-1:0]  group_count;
    logic [10*LANES-1:0]    group_target;
    logic                   group_start;
    logic [TAG_BITS-1:0]    group_tag;
    logic [3:0]             group_ts;
    logic                   group_ready;
    logic                   expander_busy;

    logic [3:0]             weight_read;
    logic [35:0]            weight_addr;
    logic [127:0]           weight_data;

    logic [LANES-1:0]       grant;
    logic                   stall;
    logic [LANES-1:0]       lane_valid;
    logic [10*LANES-1:0]    lane_target;
    logic [LANE_PAIRS-1:0]  lane_same_bank;
    logic [4*LANES-1:0]     lane_weight;
    logic [3:0]             lane_ts;
    logic                   align_busy;

    scd_expander u_expander (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .pair_valid         (pair_valid),
        .pair_two           (pair_two),
        .pair_word0         (pair_word0),
        .pair_word1         (pair_word1),
        .pair_first         (pair_first),
        .pair_last          (pair_last),
        .pair_bitmap        (pair_bitmap),
        .pair_tag           (pair_tag),
        .pair_ts            (pair_ts),
        .word_space         (word_space),
        .group_valid        (group_valid),
        .group_count        (group_count),
        .group_target       (group_target),
        .group_start        (group_start),
        .group_tag          (group_tag),
        .group_ts           (group_ts),
        .group_ready        (group_ready),
        .format_error_event (format_error_event),
        .busy               (expander_busy)
    );

    for (genvar b = 0; b < 4; b++) begin : g_weight
        assign datapath_read[W0+b]     = weight_read[b];
        assign datapath_addr[W0+b]     = weight_addr[9*b +: 9];
        assign weight_data[32*b +: 32] = memory_data[W0+b];
    end

    scd_weight_align u_weight_align (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .head_valid     (head_valid),
        .head_base      (head_base),
        .head_ready     (head_ready),
        .pair_valid     (pair_valid),
        .pair_two       (pair_two),
        .pair_word0     (pair_word0),
        .pair_word1     (pair_word1),
        .pair_first     (pair_first),
        .pair_last      (pair_last),
        .pair_bitmap    (pair_bitmap),
        .pair_tag       (pair_tag),
        .pair_base      (pair_base),
        .pair_index     (pair_index),
        .count_space    (count_space),
        .weight_read    (weight_read),
        .weight_addr    (weight_addr),
        .weight_data    (weight_data),
        .group_valid    (group_valid),
        .group_count    (group_count),
        .group_target   (group_target),
        .group_start    (group_start),
        .group_tag      (group_tag),
        .group_ts       (group_ts),
        .group_ready    (group_ready),
        .grant          (grant),
        .stall          (stall),
        .lane_valid     (lane_valid),
        .lane_target    (lane_target),
        .lane_same_bank (lane_same_bank),
        .lane_weight    (lane_weight),
        .lane_ts        (lane_ts),
        .busy           (align_busy)
    );

    // -----------------------------------------------------------------------
    // Crossbar and bank queues
    // -----------------------------------------------------------------------

    logic [15:0]               queue_space;
    logic [15:0]               queue_empty;
    logic [15:0]               queue_write;
    logic [16*UPDATE_BITS-1:0] queue_data;
    logic [UPDATE_BITS-1:0]    queue_out [16];

    scd_xbar u_xbar (
        .lane_valid      (lane_valid),
        .lane_target     (lane_target),
        .lane_same_bank  (lane_same_bank),
        .lane_weight     (lane_weight),
        .lane_ts         (lane_ts),
        .queue_space     (queue_space),
        .grant           (grant),
        .stall           (stall),
        .queue_write     (queue_write),
        .queue_data      (queue_data),
        .collision_stall (collision_stall),
        .full_stall      (full_stall),
        .updates_written (updates_written)
    );

    for (genvar b = 0; b < 16; b++) begin : g_bank
        scd_bank_queue u_queue (
            .clk        (clk),
            .rst_n      (core_rst_n),
            .write      (queue_write[b]),
            .write_data (queue_data[UPDATE_BITS*b +: UPDATE_BITS]),
            .space      (queue_space[b]),
            .empty      (queue_empty[b]),
            .out_valid  (bank_valid[b]),
            .out_data   (queue_out[b]),
            .out_ready  (bank_ready[b])
        );

        assign bank_index[6*b +: 6]  = queue_out[b][13:8];
        assign bank_weight[4*b +: 4] = queue_out[b][7:4];
        assign bank_ts[4*b +: 4]     = queue_out[b][3:0];
    end

    // -----------------------------------------------------------------------
    // Idle
    // -----------------------------------------------------------------------

    assign idle = ~(spike_holding | pointer_busy | list_busy | expander_busy | align_busy) & (&queue_empty);

endmodule
