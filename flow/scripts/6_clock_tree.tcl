# ==============================================================================
# 6_clock_tree.tcl  Clock trees, trunk rules and repair after the tree
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl
source flow/scripts/route_lib.tcl

load_stage 5_place_detail
read_timing_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- Trunk rule --------------------------------------------------------------

set widths {}
set spacings {}
foreach {layer factor} $clock_trunk_widths {
    lappend widths $layer *$factor
    lappend spacings $layer *$factor
}
create_ndr -name $clock_trunk_rule -width $widths -spacing $spacings

# ---- SRAM clock drivers ------------------------------------------------------

foreach inst [insts_of_master "^${sram_master}\$"] {
    foreach pin {clk0} {
        insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/$pin] \
            -buffer_name sram_clock -net_name sram_clock
    }
}
set_cell_padding
detailed_placement

# ---- Trees -------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -apply_ndr none -max_skew $clock_max_skew -max_slew $clock_sink_slew \
    -sink_clustering_size $clock_cluster_size
assign_trunk_rule

# ---- Clock net slews ---------------------------------------------------------

# The tree builder aims its slew at the register pins only, so the drivers
# of its own buffers are sized again for every clock pin.
set ::clock_tree_built 1
read_scene_constraints
estimate_parasitics -placement
log_slack "clock tree"
set changed [repair_clock_net_slews $clock_net_aim $clock_net_rounds]
puts "clock nets repaired: $changed"
assign_trunk_rule

# ---- Repair after the tree ---------------------------------------------------

estimate_parasitics -placement
log_slack "clock net repair"
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

set_cell_padding
detailed_placement
file mkdir $flow_dir/reports
check_placement -verbose -report_file_name $flow_dir/reports/6_check_placement.txt
assign_trunk_rule

# ---- Reports -----------------------------------------------------------------

estimate_parasitics -placement
report_scene_timing 6 "Timing after the tree: parasitics estimated from placement, clocks propagated"
report_clock_skew > $flow_dir/reports/6_clock_skew.txt
report_clock_skew -hold >> $flow_dir/reports/6_clock_skew.txt
report_clock_slews 6
set misses [report_sram_clocks 6]

save_stage 6_clock_tree

if {[llength $misses]} {
    error "SRAM clocks out of their window:\n[join $misses \n]"
}
