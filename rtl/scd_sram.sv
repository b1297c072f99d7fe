// ===========================================================================
// scd_sram.sv : table memory macro with its pin registers
// ===========================================================================

module scd_sram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        read,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data,

    input  logic        write,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_mask,

    input  logic        readback_select,
    input  logic [31:0] readback_in,
    output logic [31:0] readback_out
);

    logic        table_strobe;
    logic        table_write;
    logic        table_port;
    logic [8:0]  table_addr_pin;
    logic [31:0] write_data_pin;
    logic [3:0]  write_mask_pin;
    logic [31:0] read_port;
    logic [31:0] unused_port;
    logic [2:0]  select_delay;
    logic        selected;

    // -----------------------------------------------------------------------
    // Table access registers
    // -----------------------------------------------------------------------

    // The strobes clear at once on a core reset. After scan shift the clocks
    // stay stopped until the reset is asserted, and a shifted strobe must be
    // gone before the first edge reaches the macro.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_strobe <= 1'b0;
            table_write  <= 1'b0;
        end else begin
            table_strobe <= write | readback_select;
            table_write  <= write;
        end
    end

    // The port select loads with the strobe, but a core reset sets it. It
    // already selects the table access whenever a write can be under way, so
    // a reset inside the macro's setup window moves the chip select and write
    // enable but never the address.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_port <= 1'b1;
        end else begin
            table_port <= write | readback_select;
        end
    end

    // No reset here. With the port select above, a core reset can drop a
    // write but cannot move it to another word.
    always_ff @(posedge clk) begin
        if (write | readback_select) begin
            table_addr_pin <= write_addr;
        end
        if (write) begin
            write_data_pin <= write_data;
            write_mask_pin <= write_mask;
        end
    end

    // -----------------------------------------------------------------------
    // Read capture
    // -----------------------------------------------------------------------

    // Read data settles after the falling edge. It is captured at the next
    // rising edge with no logic in front of the register.
    always_ff @(posedge clk) begin
        read_data <= read_port;
    end

    // -----------------------------------------------------------------------
    // Readback chain
    // -----------------------------------------------------------------------

    // The select is delayed through the access register, the macro read and
    // the capture register. No reset, since every stage holds post-reset
    // selects before a response loads.
    always_ff @(posedge clk) begin
        select_delay <= {select_delay[1:0], readback_select};
    end

    assign selected = select_delay[2];

    // The kept word holds one OR stage beside each macro, so that synthesis
    // does not merge the chain into one wide OR at the control block.
    (* keep *) logic [31:0] readback_word;

    assign readback_word = readback_in | (read_data & {32{selected}});
    assign readback_out  = readback_word;

    // -----------------------------------------------------------------------
    // Macro
    // -----------------------------------------------------------------------

    // Port 0 serves the table access in the cycle after its strobe loads and
    // the datapath read at all other times, and stays on the table access
    // through a core reset. The control block starts an access only while
    // the block is disabled and idle, so the two never meet, and the address
    // pins see one mux behind a register. Both chip selects are held inactive
    // in scan mode to keep shift and capture away from the table, and port 1
    // is tied off.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~(table_strobe | read) | scan_mode),
        .web0   (~table_write),
        .wmask0 (write_mask_pin),
        .addr0  (table_port ? table_addr_pin : read_addr),
        .din0   (write_data_pin),
        .dout0  (read_port),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (unused_port)
    );

endmodule
