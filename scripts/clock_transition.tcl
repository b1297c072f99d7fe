# ==============================================================================
# clock_transition.tcl  Clock pin transitions in sign-off parasitics
# ==============================================================================

# One corner a session, so that no view carries another corner's delays.
foreach name {NETLIST SPEF CORNER REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL clock transition: $name is not set"
        exit 2
    }
}
set netlist $::env(NETLIST)
set spef    $::env(SPEF)
set corner  $::env(CORNER)
set report  $::env(REPORT)
set limit   [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.4}]
set modes   [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
set sram_lib [expr {[info exists ::env(SRAM_LIB)] ? $::env(SRAM_LIB) : ""}]
set top      [expr {[info exists ::env(TOP)] ? $::env(TOP) : "scd"}]
set sdc_dir  [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set macro_clock_pins [expr {[info exists ::env(MACRO_CLOCK_PINS)] ? $::env(MACRO_CLOCK_PINS) : 8}]

foreach file [concat $netlist $spef $sram_lib] {
    if {![file exists $file]} {
        puts "FAIL clock transition: $file is missing"
        exit 2
    }
}

# ---- Design ------------------------------------------------------------------

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
# Without its view a macro is a black box whose clock pin loads nothing.
if {$macro_clock_pins > 0} {
    if {$sram_lib eq ""} {
        puts "FAIL clock transition: SRAM_LIB is not set"
        exit 2
    }
    read_liberty $sram_lib
}
read_verilog $netlist
link_design $top
if {$macro_clock_pins > 0 && ![llength [get_lib_cells -quiet */sky130_sram*]]} {
    puts "FAIL clock transition: no SRAM cell in $sram_lib"
    exit 2
}
set_cmd_units -time ns

set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
if {![dict exists $roles $corner]} {
    puts "FAIL clock transition: corner $corner is not one of [dict keys $roles]"
    exit 2
}

# ---- Parasitics --------------------------------------------------------------

read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "FAIL clock transition: no annotation summary from the timer"
    exit 2
}
set unannotated [dict create]
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name ne ""} {
        dict set unannotated $name 1
    }
}

# ---- Transitions by mode -----------------------------------------------------

set out [open $report w]
puts $out [format "Clock pin transitions at %s from %s, limit %.3f ns" $corner [file tail $spef] $limit]
set failures 0
foreach mode $modes {
    set ::SIGNOFF_MODE     $mode
    set ::SIGNOFF_CORNER   $corner
    set ::SIGNOFF_ROLE     [dict get $roles $corner]
    set ::clock_tree_built 1
    read_sdc $sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
    with_output_to_variable ignored {report_wns}

    set checked 0
    set srams 0
    set over {}
    set worst 0.0
    set worst_pin ""
    set unannotated_clock 0
    set seen_nets [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        incr checked
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *sram* $master]} {
            incr srams
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && ![dict exists $seen_nets [get_full_name $net]]} {
            dict set seen_nets [get_full_name $net] $net
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }

    # A clock net without parasitics would read as an ideal wire and pass.
    foreach net [dict values $seen_nets] {
        set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
            [get_ports -quiet -of_objects $net -filter "direction == input"]]
        foreach driver $drivers {
            if {[dict exists $unannotated [get_full_name $driver]]} {
                incr unannotated_clock
            }
        }
    }

    puts $out [format "%-6s pins %6d  nets %5d  SRAM clock pins %2d  worst %.4f ns at %s" \
        $mode $checked [dict size $seen_nets] $srams $worst $worst_pin]
    foreach item [lsort -real -decreasing -index 1 $over] {
        puts $out [format "FAIL %-6s %-60s %.4f ns" $mode {*}$item]
        incr failures
    }
    if {$checked == 0 || $srams != $macro_clock_pins} {
        puts $out "FAIL $mode: $checked clock pins with $srams SRAM clock pins found, not $macro_clock_pins"
        incr failures
    }
    if {$unannotated_clock} {
        puts $out "FAIL $mode: $unannotated_clock clock nets without wire parasitics"
        incr failures
    }
}
close $out

set file [open $report]
puts [read $file]
close $file
if {$failures} {
    puts "CLOCK TRANSITION FAIL at $corner: $failures"
    exit 1
}
puts "CLOCK TRANSITION PASS at $corner"
exit 0
