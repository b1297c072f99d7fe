# ===========================================================================
# func.sdc : clock of the clock transition check cases
# ===========================================================================

create_clock -name clk -period 12.5 [get_ports clk]
set_input_transition 0.1 [get_ports clk]
