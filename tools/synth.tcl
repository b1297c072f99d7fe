# ===========================================================================
# synth.tcl : gatesyn synthesis of the decoder
# ===========================================================================

# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

# Words name=value for out, threads, lanes and includes, then the RTL files
# in order.
set settings [dict create out build/synth threads 8 lanes "" includes ""]
set rtl_files {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        if {![dict exists $settings $name]} { error "synth.tcl: unknown setting '$name'" }
        dict set settings $name $value
    } else {
        lappend rtl_files $word
    }
}
if {![llength $rtl_files]} { error "synth.tcl: no RTL files given" }
set out_dir [dict get $settings out]
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The slow corner comes first, since the first library sets the units.
set cells_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
read_liberty $cells_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Without the LEF views the wire load model of the library is used.
read_lef -tech    $cells_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $cells_dir/lef/sky130_fd_sc_hd.lef
read_lef -library $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Probes, power-domain cells, the weakest sizes, scan and enable flops (scan
# is inserted in layout), delay cells and three-state drivers stay out.
set_dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__macro_sparecell*
    sky130_fd_sc_hd__*_0
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dly*
    sky130_fd_sc_hd__clkdly*
    sky130_fd_sc_hd__einv*
    sky130_fd_sc_hd__ebuf*
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Every register of the RTL keeps its cell, name and polarity, because the
# register-by-register checks after layout pair them by name.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n presetn}
set_thread_count [dict get $settings threads]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set read_options {}
foreach folder [dict get $settings includes] {
    lappend read_options -include $folder
}
set lanes [dict get $settings lanes]
if {$lanes ne ""} {
    lappend read_options -parameter LANES=$lanes
}
read_rtl -top scd {*}$read_options $rtl_files

set ::SIGNOFF_MODE   func
set ::SIGNOFF_ROLE   slow
set ::SIGNOFF_CORNER ss_100C_1v60
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates are instantiated by hand, and one that is always enabled
# would otherwise be removed.
set clock_gates [lmap pin [get_pins -quiet */GCLK] { $pin instance }]
puts "clock gates instantiated: [llength $clock_gates]"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist $out_dir/scd.v

# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------

set cell_count 0
set cell_area  0.0
set macros     0
set latches    {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match sky130_fd_sc_hd__dlx* $master] || [string match sky130_fd_sc_hd__dlr* $master]} {
        lappend latches [get_full_name $cell]
    }
}

set summary [open $out_dir/area.json w]
puts $summary [format {{"cells": %d, "area_um2": %.1f, "macros": %d, "latches": %d, "lanes": %s}} \
    $cell_count $cell_area $macros [llength $latches] [expr {$lanes eq "" ? "null" : $lanes}]]
close $summary
puts [format "standard cells: %d, area %.1f um2, macros: %d" $cell_count $cell_area $macros]

# Clock gates are the only latches the design may hold, and every table
# memory must survive, since one that nothing reads is removed.
if {[llength $latches]} {
    puts "latches other than clock gates: [join [lrange $latches 0 9] {, }]"
    exit 1
}
if {$macros != 8} {
    puts "the netlist holds $macros SRAM macros, not 8"
    exit 1
}
