# This DEF is a deliberately broken input for scripts/check_floorplan.py, and
# the check must fail on it. The outline is square and nearly empty, SRAM W2
# stands in R0, the spike link sits on the east edge, bank 1 lies north of
# bank 0, and the only chain mixes clk and pclk.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2200000 2200000 ) ;
COMPONENTS 10 ;
    - u_sram_p0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 23000 950460 ) FS + HALO 4000 4000 4000 4000 ;
    - u_sram_w2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 740600 950460 ) N + HALO 4000 4000 4000 4000 ;
    - u_sram_w0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1458200 950460 ) FS + HALO 4000 4000 4000 4000 ;
    - u_sram_l0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 23000 474645 ) N + HALO 4000 4000 4000 4000 ;
    - u_sram_l1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 740600 474645 ) N + HALO 4000 4000 4000 4000 ;
    - u_sram_p1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 23000 12110 ) N + HALO 4000 4000 4000 4000 ;
    - u_sram_w3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 740600 12110 ) N + HALO 4000 4000 4000 4000 ;
    - u_sram_w1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1458200 12110 ) N ;
    - u_ctrl.count_q sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1600000 700000 ) N ;
    - u_apb.ready_q sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1610000 700000 ) N ;
END COMPONENTS
PINS 8 ;
    - spk_valid + NET spk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 2200000 680000 ) N ;
    - bank_valid[0] + NET bank_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 2200000 600000 ) N ;
    - bank_valid[1] + NET bank_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 2200000 640000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1440000 2200000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 720000 2200000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1400000 2200000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1410000 2200000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1470000 2200000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_ctrl.count_q CLK ) ;
    - pclk ( PIN pclk ) ( u_apb.ready_q CLK ) ;
    - scan_en ( PIN scan_en ) ( u_ctrl.count_q SCE ) ( u_apb.ready_q SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ctrl.count_q SCD ) ;
    - count_q ( u_ctrl.count_q Q ) ( u_apb.ready_q SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_apb.ready_q Q ) ;
END NETS
END DESIGN
