// ===========================================================================
// scd_pkg.sv : expansion width and shared datapath constants
// ===========================================================================

package scd_pkg;

    // -----------------------------------------------------------------------
    // Expansion width
    // -----------------------------------------------------------------------

    // Any width from 4 to 8 is supported.
    parameter int LANES       = 8;

    localparam int COUNT_BITS = $clog2(LANES + 1);

    // Lane k of a group is compared with each lower lane j, at bit
    // k (k - 1) / 2 + j of the pair vector.
    localparam int LANE_PAIRS = LANES * (LANES - 1) / 2;

    // -----------------------------------------------------------------------
    // Tables
    // -----------------------------------------------------------------------

    localparam int DESCRIPTOR_BITS = 31;
    localparam int TAG_BITS        = 4;
    localparam int UPDATE_BITS     = 14;

    // descriptor fields
    localparam int WEIGHT_BASE_LSB = 0;
    localparam int LIST_BASE_LSB   = 14;
    localparam int LIST_LENGTH_LSB = 24;
    localparam int ENCODING_BIT    = 30;

    // run-length word fields
    localparam int FIRST_LSB       = 0;
    localparam int COUNT_LSB       = 10;

endpackage
