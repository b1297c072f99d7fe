# ===========================================================================
# func.sdc : deliberately broken input, no end-of-life derate
# ===========================================================================

# This input is broken on purpose. It holds on-chip variation alone and 10%
# on the SRAMs at every corner, which passes the sign-off derate bars, and
# the constraint check must reject it.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 12.5 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

# ---------------------------------------------------------------------------
# Transition limits
# ---------------------------------------------------------------------------

set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
