# ===========================================================================
# shift.sdc : scan shift mode constraints of the decoder
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Both clocks shift at 20 MHz and stay unrelated to each other.
set clk_period  50.0
set pclk_period 50.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode puts every scan flop on its scan input and opens the clock gates
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers and holds the chip selects off
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Grade change
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] grade_change.tcl]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# Functional ports keep their budgets while the chains shift.

# Spike link, west edge
set spike_inputs [get_ports {spk_valid spk_src[*] spk_ts[*]}]
set_input_delay  {*}$clk_arrival -max 5.6 $spike_inputs
set_input_delay  {*}$clk_arrival -min 0.0 $spike_inputs
set_output_delay {*}$clk_arrival -max 5.0 [get_ports spk_ready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports spk_ready]

# Bank ports, east edge
set bank_outputs [get_ports {bank_valid[*] bank_index[*] bank_weight[*] bank_ts[*]}]
set_output_delay {*}$clk_arrival -max 5.0 $bank_outputs
set_output_delay {*}$clk_arrival -min 0.0 $bank_outputs
set_input_delay  {*}$clk_arrival -max 5.6 [get_ports {bank_ready[*]}]
set_input_delay  {*}$clk_arrival -min 0.0 [get_ports {bank_ready[*]}]

# APB, north edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_arrival -max 16.0 $apb_inputs
set_input_delay  {*}$pclk_arrival -min 0.0  $apb_inputs
set_output_delay {*}$pclk_arrival -max 18.0 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0.0  $apb_outputs

# Scan, north edge
# Chains 0 to 6 shift on clk and chain 7 on pclk. Each scan port is given 40%
# of its clock period outside the block.
set scan_share        0.4
set clk_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set pclk_scan_inputs  [get_ports {scan_in[7]}]
set pclk_scan_outputs [get_ports {scan_out[7]}]
set_input_delay  {*}$clk_arrival  -max [expr {$scan_share * $clk_period}]  $clk_scan_inputs
set_input_delay  {*}$clk_arrival  -min 0.0                                 $clk_scan_inputs
set_output_delay {*}$clk_arrival  -max [expr {$scan_share * $clk_period}]  $clk_scan_outputs
set_output_delay {*}$clk_arrival  -min 0.0                                 $clk_scan_outputs
set_input_delay  {*}$pclk_arrival -max [expr {$scan_share * $pclk_period}] $pclk_scan_inputs
set_input_delay  {*}$pclk_arrival -min 0.0                                 $pclk_scan_inputs
set_output_delay {*}$pclk_arrival -max [expr {$scan_share * $pclk_period}] $pclk_scan_outputs
set_output_delay {*}$pclk_arrival -min 0.0                                 $pclk_scan_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_n is asynchronous and, with the synchronizer bypassed, drives the core
# registers and the APB side's core-reset flag directly. Its wires are bounded
# by one period and have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and, with the synchronizer bypassed, drives the APB
# registers directly. Its wires are bounded by one period and have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Registers of one clock by name marker
proc marked_registers {clock pattern} {
    set found {}
    foreach register [all_registers -cells -clock [get_clocks $clock]] {
        if {[string match $pattern [get_full_name $register]]} {
            lappend found $register
        }
    }
    return $found
}

# req enters the core through a synchronizer. One clk period bounds the wire
# to the first stage, and hold does not apply between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [marked_registers clk *_sync.stage1*] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [marked_registers clk *_sync.stage1*]

# The request fields are held while req is high and are sampled two
# synchronizer stages after it, so one clk period leaves a period spare.
set_max_delay -ignore_clock_latency -from [marked_registers pclk *.request_*] -to [get_clocks clk] $clk_period
set_false_path -hold -from [marked_registers pclk *.request_*] -to [get_clocks clk]

# ack enters the APB side through a synchronizer. One pclk period bounds the
# wire to the first stage, and hold does not apply between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [marked_registers pclk *_sync.stage1*] $pclk_period
set_false_path -hold -from [get_clocks clk] -to [marked_registers pclk *_sync.stage1*]

# The response fields are held while ack is high and are sampled two
# synchronizer stages after it, so one pclk period leaves a period spare.
set_max_delay -ignore_clock_latency -from [marked_registers clk *.response_*] -to [get_clocks pclk] $pclk_period
set_false_path -hold -from [marked_registers clk *.response_*] -to [get_clocks pclk]
