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

    logic        write_strobe;
    logic [8:0]  write_addr_pin;
    logic [31:0] write_data_pin;
    logic [3:0]  write_mask_pin;
    logic [31:0] read_port;
    logic [31:0] write_port_unused;
    logic        select_port;
    logic        selected;

    // -----------------------------------------------------------------------
    // Write port registers
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_strobe <= 1'b0;
        end else begin
            write_strobe <= write;
        end
    end

    // The address, data and mask registers have no reset. A core reset can
    // then drop a write but cannot move it to another word.
    always_ff @(posedge clk) begin
        if (write) begin
            write_addr_pin <= write_addr;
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

    // The select is delayed through the macro read and the capture register.
    // No reset, since both stages hold post-reset selects before a response loads.
    always_ff @(posedge clk) begin
        select_port <= readback_select;
        selected    <= select_port;
    end

    // The kept word holds one OR stage beside each macro, so that synthesis
    // does not merge the chain into one wide OR at the control block.
    (* keep *) logic [31:0] readback_word;

    assign readback_word = readback_in | (read_data & {32{selected}});
    assign readback_out  = readback_word;

    // -----------------------------------------------------------------------
    // Macro
    // -----------------------------------------------------------------------

    // Both chip selects are held inactive in scan mode to keep shift and
    // capture away from the table.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_strobe | scan_mode),
        .web0   (1'b0),
        .wmask0 (write_mask_pin),
        .addr0  (write_addr_pin),
        .din0   (write_data_pin),
        .dout0  (write_port_unused),
        .clk1   (clk),
        .csb1   (~read | scan_mode),
        .addr1  (read_addr),
        .dout1  (read_port)
    );

endmodule
