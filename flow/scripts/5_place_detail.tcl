# ==============================================================================
# 5_place_detail.tcl  Design repair, legal placement, slow-corner timing
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl

load_stage 4_place_global
read_timing_views $timing_corner
read_constraints $timing_mode $timing_corner
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- Repair ------------------------------------------------------------------

# The scan ports are held constant in both modes, so buffer_ports and repair
# would leave them unbuffered with every load, while sign-off still judges
# their slew. Repair sees them as plain inputs, and the functional values
# come back afterwards.
set case_ports [get_ports [list $scan_enable_port $scan_mode_port]]
unset_case_analysis $case_ports
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 $case_ports
global_connect

set_cell_padding
detailed_placement
file mkdir $flow_dir/reports
check_placement -verbose -report_file_name $flow_dir/reports/5_check_placement.txt

# ---- Timing ------------------------------------------------------------------

estimate_parasitics -placement
set role [corner_role $timing_corner]
set report $flow_dir/reports/5_timing_$role.rpt
set header "Placed timing: mode $timing_mode, corner $timing_corner ($role), parasitics estimated from placement"

set file [open $report w]
puts $file $header
close $file
report_worst_slack -max >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -fields {slew cap fanout} \
    -digits 3 >> $report

# ---- Area --------------------------------------------------------------------

set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ne $tap_cell} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "placed cells %d, cell area %.0f um2, utilization outside macros %.2f %%" \
    $cell_count $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

save_stage 5_place_detail
