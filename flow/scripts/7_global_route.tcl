# ==============================================================================
# 7_global_route.tcl  Global routing, repair on routes and antenna diodes
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl
source flow/scripts/route_lib.tcl

load_stage 6_clock_tree
source $flow_dir/floorplan.tcl
set ::clock_tree_built 1
read_timing_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
file mkdir $flow_dir/reports

# ---- Congestion summary ------------------------------------------------------

# Channel, gap or court of a point, from the floorplan's spans
proc floorplan_region {x y} {
    lassign $::court_area x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        return court
    }
    set names {}
    foreach name {"south edge" "channel B" "channel A" "north edge"} span $::channel_area {
        lassign $span low high
        if {$y >= $low && $y <= $high} {
            lappend names $name
        }
    }
    foreach name {"west gap" "gap 1/2" "gap 2/3" "east gap"} span $::gap_area {
        lassign $span low high
        if {$x >= $low && $x <= $high} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        return "over an SRAM"
    }
    return [join $names " x "]
}

# Overflow of the congestion report summed by region and direction
proc summarize_congestion {report summary} {
    set totals [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: (\S+)} $line -> direction]} {
            continue
        }
        if {[regexp {congestion:(\d+)} $line -> overflow]} {
            continue
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            set key [list [floorplan_region [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] $direction]
            dict incr totals $key $overflow
        }
    }
    close $file
    set rows {}
    dict for {key overflow} $totals {
        lappend rows [list {*}$key $overflow]
    }
    set lines [list [format "%-28s %-12s %10s" region direction overflow]]
    foreach row [lsort -integer -decreasing -index 2 $rows] {
        lappend lines [format "%-28s %-12s %10d" {*}$row]
    }
    set file [open $summary w]
    puts $file "Global-route overflow by region (tracks summed over gcells)"
    puts $file [join $lines "\n"]
    close $file
    puts [join [lrange $lines 0 10] "\n"]
}

# ---- SRAM antenna values -----------------------------------------------------

# The LEF copy that sign-off reads is written by make; the database gets the
# same gate areas here.
set file [open $sram_antenna_lef]
set pins [regexp -all -line {^\s*ANTENNAGATEAREA\s+\S+\s*;} [read $file]]
close $file

set master [[ord::get_db] findMaster $sram_master]
set inputs 0
foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT"} {
        if {![$mterm hasDefaultAntennaModel]} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_antenna_gate_area
        }
        incr inputs
    }
}
puts "SRAM antenna gate area $sram_antenna_gate_area on $inputs input pins, $pins in $sram_antenna_lef"
if {$inputs != $pins} {
    error "the LEF copy has $pins input pins and the database $inputs"
}

# ---- Halo bands --------------------------------------------------------------

# The router narrowed the clock trunks where they ran on met3 in the halo
# beside a macro's read pins (87 um on one net in run R8). The pins on the
# long edges are on met4, so met3 is kept out of those halo bands.
set block [ord::get_db_block]
set band_layer [[ord::get_db_tech] findLayer met3]
set band [dbu [lindex $macro_halo 1]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $band_layer [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]
    odb::dbObstruction_create $block $band_layer [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]
}

# ---- Global route ------------------------------------------------------------

set congestion_report $flow_dir/reports/7_congestion.rpt
set congestion_summary $flow_dir/reports/7_congestion_summary.txt
hold_trunk_layers
set_cell_padding
if {[catch {global_route -congestion_iterations $route_congestion_rounds \
        -congestion_report_file $congestion_report -verbose} message]} {
    summarize_congestion $congestion_report $congestion_summary
    write_db $flow_dir/7_global_route_failed.odb
    error "global routing left overflow, see $congestion_summary: $message"
}

# ---- Antennas ----------------------------------------------------------------

# Antennas are mended ahead of the timing repair, since the repair cells that
# they bring sit on nets that repair_timing has not seen.
estimate_parasitics -global_routing
log_slack "global routing"
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin

# ---- Repair on global routes -------------------------------------------------

estimate_parasitics -global_routing
log_slack "antenna repair"
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# Timing repair rebuilds the trees of the scan ports with the smallest
# inverters (2.9 ns of slew in run R2), so design repair runs once more with
# the scan ports free.
repair_design_free_scan_ports $route_slew_margin
set_cell_padding
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
log_slack "timing repair"

repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose -report_file_name $flow_dir/reports/7_check_placement.txt
check_antennas -report_file $flow_dir/reports/7_antennas.txt
assign_trunk_rule

# ---- Reports -----------------------------------------------------------------

estimate_parasitics -global_routing
report_scene_timing 7 "Timing after global routing: parasitics estimated from the routes, clocks propagated"
report_clock_slews 7
set misses [report_sram_clocks 7]

save_stage 7_global_route
write_guides $flow_dir/7_global_route.guide

lassign [scene_slack [lindex $scene_modes 0]_slow max] setup_worst
if {$setup_worst < -$route_setup_allowance} {
    lappend misses [format "setup misses by %.3f ns at the slow corner" [expr {-$setup_worst}]]
}
if {[llength $misses]} {
    write_db $flow_dir/7_global_route_failed.odb
    error "not ready for detailed routing:\n[join $misses \n]"
}
