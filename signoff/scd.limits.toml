# Olomao-SCD: limits from the block implementation specification

kind = "block"
kit  = "sky130hd"

# planned size is about 36,000 cells; held at twice that
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw."sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0

[timing]
max_slew_ns = 0.8

# clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.375]

# clocks, scan shift mode
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.375]

# spike link
[[timing.port]]
name      = "spk_*"
modes     = ["func"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

# neuron-bank ports
[[timing.port]]
name      = "bank_*"
modes     = ["func"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 18.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

# sustained run-length workload: W updates a cycle at the planned expansion width of 8
[[goal]]
figure = "bench_updates_per_cycle"
min    = 8.0

# spike acceptance to first update, no contention
[[goal]]
figure = "bench_latency_cycles"
max    = 10

# die outline at RTL freeze: 2,242.04 x 1,400.80 um, 1.6:1 at 45% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 3140650
