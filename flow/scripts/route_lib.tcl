# ==============================================================================
# route_lib.tcl  Procedures common to the stages after placement
# ==============================================================================

# ---- Scenes ------------------------------------------------------------------

proc scene_names {} {
    set names {}
    foreach mode $::scene_modes {
        foreach {corner role} $::corners {
            lappend names ${mode}_$role
        }
    }
    return $names
}

# Every mode and corner is a scene of its own, since the grade change gives
# each corner role its own derates. The scenes exist before any constraints
# are read, so that the mean clock arrival of the port budgets sees them all.
proc read_timing_scenes {} {
    foreach {corner role} $::corners {
        read_liberty $::cell_lib_dir/sky130_fd_sc_hd__${corner}.lib
    }
    read_liberty $::sram_lib
    foreach mode $::scene_modes {
        foreach {corner role} $::corners {
            set scene ${mode}_$role
            set_mode $scene
            define_scene $scene -mode $scene \
                -liberty [list $::cell_lib_dir/sky130_fd_sc_hd__${corner}.lib $::sram_lib]
        }
    }
    read_scene_constraints
    source $::rc_script
    set_dont_use $::dont_use_cells
}

proc read_scene_constraints {} {
    foreach mode $::scene_modes {
        foreach {corner role} $::corners {
            set ::SIGNOFF_MODE   $mode
            set ::SIGNOFF_CORNER $corner
            set ::SIGNOFF_ROLE   $role
            read_sdc -mode ${mode}_$role $::constraints_dir/$mode.sdc
        }
    }
}

proc scene_slack {scene side} {
    set handle [sta::find_scene $scene]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]]
    return [list $worst $total]
}

# Worst setup at the slow corner and hold at the fast one, as a log line
proc log_slack {step} {
    set mode [lindex $::scene_modes 0]
    lassign [scene_slack ${mode}_slow max] setup_worst setup_total
    lassign [scene_slack ${mode}_fast min] hold_worst hold_total
    puts [format "slack after %s: setup %.3f ns (TNS %.3f) slow, hold %.3f ns (TNS %.3f) fast" \
        $step $setup_worst $setup_total $hold_worst $hold_total]
}

# Setup and hold by scene, as a table in the log and the report, with the
# worst paths of each scene below it in the report
proc report_scene_timing {stage header} {
    set report $::flow_dir/reports/${stage}_timing.rpt
    set lines [list $header "" [format "%-14s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
    foreach scene [scene_names] {
        lassign [scene_slack $scene max] setup_worst setup_total
        lassign [scene_slack $scene min] hold_worst hold_total
        lappend lines [format "%-14s %10.3f %12.3f %10.3f %12.3f" $scene \
            $setup_worst $setup_total $hold_worst $hold_total]
    }
    file mkdir $::flow_dir/reports
    set file [open $report w]
    puts $file [join $lines "\n"]
    puts $file ""
    close $file
    puts [join $lines "\n"]
    foreach scene [scene_names] {
        foreach side {max min} {
            report_checks -scenes $scene -path_delay $side -group_path_count $::report_path_count \
                -sort_by_slack -format end >> $report
            report_checks -scenes $scene -path_delay $side -group_path_count 1 \
                -fields {slew cap fanout} -digits 3 >> $report
        }
    }
}

# ---- Extraction ---------------------------------------------------------------

# One extraction for each corner, read into that corner's scene in every mode.
# The platform's RC script sets cut resistances of its own (via3 at 0.38 ohm,
# not 3.41), so the kit's values are set again first, in kohm, the Liberty
# unit that the script uses too.
proc extract_scene_parasitics {stage} {
    foreach {cut ohms} $::cut_resistance {
        set_layer_rc -via $cut -resistance [expr {$ohms * 1e-3}]
    }
    file mkdir $::flow_dir/spef
    foreach {corner role} $::corners {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file [dict get $::extraction_rules $role] {*}$::extraction_options
        set spef $::flow_dir/spef/${stage}_$corner.spef
        write_spef $spef
        foreach mode $::scene_modes {
            read_spef -corner ${mode}_$role $spef
        }
    }
}

# ---- Clock trees -------------------------------------------------------------

# Clock nets from each clock port down to the register pins. A leaf net drives
# the clock pin of a flop, latch or SRAM; every other net is a trunk net, the
# nets into clock gates and behind them included.
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $::clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $port has no net"
        }
        lappend queue [$bterm getNet]
    }
    set kinds [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $kinds [$net getName]]} {
            continue
        }
        set kind trunk
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set next NULL
            if {[regexp -- $::clock_pass_pattern $master]} {
                set next [net_of_output $inst]
            } elseif {[regexp -- $::clock_gate_pattern $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
            } else {
                set kind leaf
            }
            if {$next ne "NULL"} {
                lappend queue $next
            }
        }
        dict set kinds [$net getName] $kind
    }
    return $kinds
}

proc net_of_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The rule goes to every trunk net and is taken off any leaf net that holds
# one, since repairs can move a net from one kind to the other.
proc assign_trunk_rule {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule $::clock_trunk_rule]
    set count [dict create trunk 0 leaf 0]
    dict for {name kind} [clock_tree_nets] {
        set net [$block findNet $name]
        if {$kind eq "trunk"} {
            assign_ndr -ndr $::clock_trunk_rule -net $name
        } elseif {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
        dict incr count $kind
    }
    puts "clock trunk rule $::clock_trunk_rule on [dict get $count trunk] nets,\
        [dict get $count leaf] leaf nets without it"
    return $count
}

proc trunk_net_names {} {
    set names {}
    dict for {name kind} [clock_tree_nets] {
        if {$kind eq "trunk"} {
            lappend names $name
        }
    }
    return $names
}

# The global routes alone do not hold the detailed router's trunk wires to
# their layers, so a hook from the tool's make include (ROUTE_HOOK) does that
# with the router's own command. It reads trunk_nets and clock_layers.
proc hold_trunk_layers {} {
    set ::trunk_nets [trunk_net_names]
    if {![info exists ::env(ROUTE_HOOK)] || $::env(ROUTE_HOOK) eq ""} {
        puts "no route hook: trunk layers are left to the router"
        return
    }
    source $::env(ROUTE_HOOK)
    puts "trunk layers $::clock_layers held on [llength $::trunk_nets] nets by $::env(ROUTE_HOOK)"
}

# Mean of the early and late rising arrival at a clock pin
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# SRAM clock pins against the registers that capture their read data. Read
# data leaves after the falling edge, so an SRAM clocked late eats into the
# half cycle, and one clocked early into its address paths.
proc report_sram_clocks {stage} {
    lassign $::sram_clock_window late_limit early_limit
    set lines [list [format "%-4s %-10s %8s %8s %8s %8s" slot scene clk0 capture offset registers]]
    set misses {}
    foreach inst [insts_of_master "^$::sram_master\$"] {
        set name [$inst getName]
        set registers {}
        foreach cell [get_fanout -from [get_pins $name/dout0*] -endpoints_only -only_cells] {
            set register [get_full_name $cell]
            if {$register ne "" && $register ne $name && [llength [get_pins -quiet $register/CLK]]} {
                lappend registers $register
            }
        }
        foreach {corner role} $::corners {
            set scene [lindex $::scene_modes 0]_$role
            set times {}
            foreach register $registers {
                set time [clock_arrival [get_pins $register/CLK] $scene]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            set port0 [clock_arrival [get_pins $name/clk0] $scene]
            if {![llength $times] || $port0 eq ""} {
                lappend misses "$name has no timed read capture at $scene"
                continue
            }
            set capture [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set offset [expr {$port0 - $capture}]
            lappend lines [format "%-4s %-10s %8.3f %8.3f %8.3f %8d" [sram_slot $name] $scene \
                $port0 $capture $offset [llength $times]]
            if {$offset > $late_limit || $offset < -$early_limit} {
                lappend misses [format "%s at %s: clk0 %+.3f ns from its capture registers" $name $scene $offset]
            }
        }
    }
    set report $::flow_dir/reports/${stage}_sram_clocks.txt
    set file [open $report w]
    puts $file "SRAM clock arrival against the read capture registers (ns)"
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
    return $misses
}

# Greatest slew at a register or SRAM clock pin, by corner
proc report_clock_slews {stage} {
    set pins [all_registers -clock_pins]
    set lines [list [format "%-14s %10s  %s" scene "slew (ns)" pin]]
    foreach {corner role} $::corners {
        set scene [lindex $::scene_modes 0]_$role
        set worst 0.0
        set worst_pin ""
        foreach pin $pins {
            with_output_to_variable text [list report_slews -scenes $scene -digits 4 $pin]
            foreach {-> slew} [regexp -all -inline {[\^v] [-0-9.]+:([-0-9.]+)} $text] {
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        lappend lines [format "%-14s %10.3f  %s" $scene $worst $worst_pin]
    }
    set file [open $::flow_dir/reports/${stage}_clock_slew.txt w]
    puts $file "Greatest clock pin slew by corner"
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
}

# ---- Clock net slews ----------------------------------------------------------

# Every input pin on a clock net, with its greatest slew over the scenes
proc clock_load_slews {} {
    set found {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
            continue
        }
        lappend found [list [get_full_name $pin] [get_property $pin slew_max]]
    }
    return $found
}

proc pin_location {name} {
    set block [ord::get_db_block]
    set parts [split $name /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    set iterm [$inst findITerm [lindex $parts end]]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y] $iterm]
}

# Next size of a clock net driver, or "" at the largest
proc larger_driver {master} {
    if {![regexp {^(sky130_fd_sc_hd__(?:clk)?(?:buf|inv))_(\d+)$} $master -> family size]} {
        return ""
    }
    foreach next $::clock_driver_sizes {
        if {$next > $size && [llength [get_lib_cells -quiet */${family}_$next]]} {
            return ${family}_$next
        }
    }
    return ""
}

# Clock load pins over the aim, as a report; returns their number
proc report_clock_pins {stage aim} {
    set over [lsort -real -decreasing -index 1 [lmap item [clock_load_slews] {
        expr {[lindex $item 1] > $aim ? $item : [continue]}
    }]]
    set file [open $::flow_dir/reports/${stage}_clock_pins.txt w]
    puts $file [format "Clock load pins over %.3f ns on the flow's extraction: %d" $aim [llength $over]]
    foreach item $over {
        puts $file [format "%-60s %.4f" {*}$item]
    }
    close $file
    puts [format "clock load pins over %.3f ns: %d" $aim [llength $over]]
    return [llength $over]
}

# A point on a macro or its halo moves to the nearest side outside them.
proc clear_of_macros {x y} {
    lassign $::macro_halo halo_x halo_y
    foreach inst [insts_of_master "^$::sram_master\$"] {
        set box [$inst getBBox]
        set x1 [expr {[microns [$box xMin]] - $halo_x - 1.0}]
        set y1 [expr {[microns [$box yMin]] - $halo_y - 1.0}]
        set x2 [expr {[microns [$box xMax]] + $halo_x + 1.0}]
        set y2 [expr {[microns [$box yMax]] + $halo_y + 1.0}]
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set sides [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                           [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
            lassign [lindex [lsort -real -index 0 $sides] 0] -> x y
        }
    }
    return [list $x $y]
}

# Clock nets with a load pin over the aim, each with those pins
proc clock_slew_nets {aim} {
    set nets [dict create]
    foreach item [clock_load_slews] {
        lassign $item name slew
        if {$slew > $aim} {
            dict lappend nets [get_full_name [get_nets -of_objects [get_pins $name]]] $name
        }
    }
    return $nets
}

# Each net gets a larger driver, or at the largest size (and behind a clock
# gate) its farther half of the loads gets a repeater halfway out if split
# is set. Returns the number of nets changed.
proc repair_clock_nets_once {nets split} {
    set block [ord::get_db_block]
    set changed 0
    dict for {net_name over} $nets {
        set net [$block findNet $net_name]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            # a port's net, whose driver the constraints give
            puts [format "clock net %s from a port: %s" $net_name [join $over]]
            continue
        }
        set driver_inst [$driver getInst]
        set larger [larger_driver [[$driver_inst getMaster] getName]]
        if {$larger ne ""} {
            replace_cell [$driver_inst getName] $larger
            incr changed
            continue
        }
        if {!$split} {
            continue
        }
        lassign [$driver getAvgXY] ok dx dy
        set dx [microns $dx]
        set dy [microns $dy]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lassign [pin_location $name] x y
            lappend loads [list $name [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
        }
        set loads [lsort -real -decreasing -index 1 $loads]
        set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
        set sx 0.0
        set sy 0.0
        foreach load $far {
            set sx [expr {$sx + [lindex $load 2]}]
            set sy [expr {$sy + [lindex $load 3]}]
        }
        set mx [expr {($dx + $sx / [llength $far]) / 2.0}]
        set my [expr {($dy + $sy / [llength $far]) / 2.0}]
        lassign [clear_of_macros $mx $my] bx by
        insert_buffer -buffer_cell $::clock_repeater -load_pins [get_pins [lmap load $far {lindex $load 0}]] \
            -location [list $bx $by] -buffer_name clock_repeater -net_name clock_repeater
        incr changed
    }
    return $changed
}

# On placement estimates, round by round until no load is over the aim.
# A repeater here comes after the tree was balanced and made SRAM clocks up
# to 0.44 ns late of their capture registers (runs CR35, CR35S2), so only the
# drivers are sized.
proc repair_clock_net_slews {aim rounds} {
    set changed 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set nets [clock_slew_nets $aim]
        puts [format "clock net round %d: %d nets with loads over %.3f ns" $round [dict size $nets] $aim]
        set count [repair_clock_nets_once $nets 0]
        if {!$count} {
            break
        }
        incr changed $count
        set_cell_padding
        detailed_placement
        estimate_parasitics -placement
    }
    return $changed
}

# ---- Repair of the scan port trees --------------------------------------------

# Every mode holds the scan ports constant, and design repair sees no slew on
# a constant net, while sign-off judges it. Repair therefore runs with the
# ports free in every scene, and each mode's case analysis then comes back
# from its SDC.
proc free_scan_ports {} {
    set ports [get_ports [list $::scan_enable_port $::scan_mode_port]]
    foreach scene [scene_names] {
        set_mode $scene
        unset_case_analysis $ports
    }
}

proc restore_scan_port_cases {} {
    foreach scene [scene_names] {
        set_mode $scene
        set file [open $::constraints_dir/[lindex [split $scene _] 0].sdc]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^\s*set_case_analysis\s} $line]} {
                eval $line
            }
        }
        close $file
    }
}

proc repair_design_free_scan_ports {slew_margin} {
    free_scan_ports
    repair_design -slew_margin $slew_margin
    restore_scan_port_cases
}

# ---- Slew and load limits -----------------------------------------------------

# Slew and load violations over every scene
proc slew_violations {} {
    set count 0
    foreach scene [scene_names] {
        set_mode $scene
        incr count [sta::max_slew_violation_count]
        incr count [sta::max_capacitance_violation_count]
    }
    return $count
}

# Limit on the clock paths, which design repair leaves alone
proc set_clock_slew_limit {limit} {
    foreach scene [scene_names] {
        set_mode $scene
        set_max_transition -clock_path $limit [all_clocks]
    }
}

# Limit on every pin
proc set_data_slew_limit {limit} {
    foreach scene [scene_names] {
        set_mode $scene
        set_max_transition $limit [current_design]
    }
}

# ---- Detailed routing --------------------------------------------------------

# Detailed routing on the flow's signal layers. The report is emptied first
# and then holds the markers of the router's last iteration; further
# arguments go to the router.
proc route_detail {report args} {
    file delete -force $report
    detailed_route -output_drc $report -bottom_routing_layer $::route_bottom_layer \
        -top_routing_layer $::route_top_layer -droute_end_iter $::route_end_iteration -verbose 1 {*}$args
}

# ---- Router markers ------------------------------------------------------------

proc router_markers {report} {
    if {![file exists $report]} {
        error "the router wrote no report to $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set markers [regexp -all -line {^violation type:} $text]
    if {!$markers && [string trim $text] ne ""} {
        error "$report holds no marker this script can read"
    }
    return $markers
}
