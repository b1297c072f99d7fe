# ==============================================================================
# 8_route_eco.tcl  Electrical repair on the extracted routed design
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl
source flow/scripts/route_lib.tcl

load_stage 8_detail_route
set ::clock_tree_built 1
read_timing_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
file mkdir $flow_dir/reports

# ---- Repair on extracted wires -----------------------------------------------

# Global-route estimates missed the slew of some long channel nets by up to
# 12% (run R6), and sign-off reads some nets up to 8% slower than the flow's
# extraction (run X2), so the last slew and load violations are repaired on
# the extracted wires against a data limit lowered by the margin. Only the
# changed nets are routed again. A round can leave a new violation where its
# own wires moved (run R7), so rounds repeat until none is left.
set eco_slew_limit [expr {$data_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
foreach scene [scene_names] {
    set_mode $scene
    set_max_transition $eco_slew_limit [current_design]
}

# ---- Tie cells beside their loads --------------------------------------------

# Design repair merges tie cells and buffers the long constant nets that this
# leaves. The flow's timer sees no transition on a constant net, but sign-off
# times it like any other net, and read 0.996 ns on nine step-counter inputs
# 0.7 mm from their tie in run E36. The first round therefore takes out the
# buffers behind tie cells and gives every load a tie cell of its own beside
# it.
set tie_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    # spare buffers are tied by design and kept
    if {![regexp -- {^sky130_fd_sc_hd__(clk)?buf_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [tie_source [$input getNet]]} {
        lappend tie_buffers [$inst getName]
    }
}
puts "tie cells: [llength $tie_buffers] buffers behind ties"

extract_scene_parasitics 8_route_eco
log_slack "detailed routing"

# The scan ports stay free through the rounds, so that their trees are
# counted and repaired like any other net.
free_scan_ports
# Design repair leaves clock nets alone, so the rounds count data nets only,
# with the clock-path limit lifted. A clock pin that the max-RC extraction
# read 0.02 ns over its limit kept every round of run R14 going, and each
# reroute in the crowded court left knots. The clock limit is judged again
# after the rounds.
set_clock_slew_limit 10.0
set markers 0
set antennas 0
# The first round repairs every net over the limit less the margin (set
# above), and starts if a net is over the limit less half the margin. A
# second round's reroute of all those nets in the crowded court left knots
# that no retry opened (runs R14 and R16), a deeper first round cost 0.44 ns
# of setup (run ONE), and one round left a few nets over the limit itself,
# so later rounds repair only those, to the same depth.
set eco_accept_limit [expr {$data_slew_limit * (1.0 - $eco_slew_margin / 200.0)}]
set eco_depth $eco_slew_margin
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set start_limit [expr {$round == 1 ? $eco_accept_limit : $data_slew_limit}]
    set_data_slew_limit $start_limit
    set violations [slew_violations]
    set clock_nets [clock_slew_nets $clock_eco_aim]
    puts [format "repair round %d: %d slew and load violations against %.3f ns, %d clock nets over %.3f ns" \
        $round $violations $start_limit [dict size $clock_nets] $clock_eco_aim]
    if {!$violations && ![dict size $clock_nets] && !($round == 1 && [llength $tie_buffers])} {
        break
    }
    global_route -start_incremental
    set clock_changes 0
    if {[dict size $clock_nets]} {
        set clock_changes [repair_clock_nets_once $clock_nets 1]
        puts "clock nets repaired: $clock_changes"
        assign_trunk_rule
    }
    if {!$violations && !$clock_changes && $round > 1} {
        global_route -end_incremental
        break
    }
    if {$round == 1} {
        if {[llength $tie_buffers]} {
            remove_buffers {*}$tie_buffers
        }
        foreach port {LO HI} {
            repair_tie_fanout -separation 1.0 $tie_cell/$port
        }
        set_data_slew_limit $eco_slew_limit
        repair_design -cap_margin $eco_cap_margin
    } else {
        set_data_slew_limit $data_slew_limit
        repair_design -slew_margin $eco_depth -cap_margin $eco_cap_margin
    }

    # Buffers on the long channel nets cost setup slack (0.58 ns in run
    # R10), so each round repairs setup too, with the modes' case analysis.
    restore_scan_port_cases
    repair_timing -setup -setup_margin $eco_setup_margin
    # A clock net mended in this round moves the arrival at its loads.
    if {$clock_changes} {
        repair_timing -hold -hold_margin $hold_margin
    }
    free_scan_ports
    set_cell_padding
    detailed_placement
    global_route -end_incremental

    hold_trunk_layers
    set drc_report $flow_dir/reports/8_eco_drc.rpt
    route_detail $drc_report
    set markers [router_markers $drc_report]
    set antennas [check_antennas -report_file $flow_dir/reports/8_eco_antennas.txt]
    puts "router markers $markers, antenna violations $antennas"

    # On the 30% outline a round's route stopped with a few knots left and
    # new long nets over the antenna ratio, and the knots stayed through two
    # further calls (run R14). Each retry puts diodes on the nets that need
    # them and routes the nets at the markers again from global routes.
    set retries 4
    for {set retry 1} {($markers || $antennas) && $retry <= $retries} {incr retry} {
        if {$antennas} {
            repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
        }
        global_route -start_incremental
        set file [open $drc_report]
        set knotted [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
        close $file
        foreach name $knotted {
            set net [[ord::get_db_block] findNet [string range $name 4 end]]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        route_detail $drc_report
        set markers [router_markers $drc_report]
        set antennas [check_antennas -report_file $flow_dir/reports/8_eco_antennas.txt]
        puts "route retry $retry: router markers $markers, antenna violations $antennas"
    }
    if {$markers} {
        break
    }
    extract_scene_parasitics 8_route_eco
}
set_data_slew_limit $eco_slew_limit
set near [slew_violations]
set_data_slew_limit $data_slew_limit
set_clock_slew_limit [expr {$clock_slew_limit * (1.0 + $clock_slew_tolerance / 100.0)}]
set violations [slew_violations]
puts [format "after the routed repair: %d slew and load violations against %.3f ns, %d against %.3f ns\
    and clock pins against %.3f ns" $near $eco_slew_limit $violations $data_slew_limit \
    [expr {$clock_slew_limit * (1.0 + $clock_slew_tolerance / 100.0)}]]
set_clock_slew_limit $clock_slew_limit
set report $flow_dir/reports/8_eco_violators.txt
file delete -force $report
foreach scene [scene_names] {
    set_mode $scene
    set file [open $report a]
    puts $file "scene $scene"
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

restore_scan_port_cases

# ---- Timing ------------------------------------------------------------------

report_scene_timing 8_eco "Timing after the routed repair: extracted parasitics, clocks propagated"
report_clock_slews 8_eco
report_clock_pins 8_eco $clock_eco_aim
set sram_misses [report_sram_clocks 8_eco]
if {[llength $sram_misses]} {
    puts "SRAM clocks out of their window after the routed repair:\n[join $sram_misses \n]"
}

# Data pins still over a limit after the last round are listed in the
# violators report and left to sign-off's electrical check, and clock pins
# to the clock transition check on sign-off's parasitics. A route with
# markers or antenna violations stops here.
if {$markers || $antennas} {
    write_db $flow_dir/8_route_eco_failed.odb
    error "the routed repair left $markers router markers and $antennas antenna violations"
}
if {$violations} {
    puts "the routed repair left $violations slew and load violations, listed in $report"
}
save_stage 8_route_eco
