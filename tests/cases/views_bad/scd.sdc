current_design scd
create_clock -name clk -period 10.0000 [get_ports {clk}]
set_input_delay 1.0000 -clock [get_clocks {clk}] -max [get_ports {d}]
set_output_delay 1.0000 -clock [get_clocks {clk}] -max [get_ports {q}]
