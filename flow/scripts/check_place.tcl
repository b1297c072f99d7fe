# ==============================================================================
# check_place.tcl  Constraint, macro and supply checks after placement
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl

load_stage 4_place_global
source $flow_dir/floorplan.tcl
read_timing_views $timing_corner

set failures {}
proc fail_check {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# ---- Constraints -------------------------------------------------------------

# Each object query of the constraints that finds nothing is a failure, unless
# it was asked with -quiet.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $command ::sdc_query_$command
    proc ::$command {args} [string map [list @ $command] {
        set result [::sdc_query_@ {*}$args]
        if {[llength $result] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "@ $args"
        }
        return $result
    }]
}
proc object_names {word} {
    set names {}
    foreach item $word {
        if {[regexp {^_[0-9a-f]+_p_} $item] && ![catch {get_full_name $item} name]} {
            lappend names $name
        } else {
            lappend names $item
        }
    }
    return [join $names " "]
}

# An exception whose -from, -to or -through list came out empty does nothing.
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command ::sdc_exception_$command
    proc ::$command {args} [string map [list @ $command] {
        for {set index 0} {$index < [llength $args] - 1} {incr index} {
            set word [lindex $args $index]
            if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]
                && [llength [lindex $args [expr {$index + 1}]]] == 0} {
                lappend ::unmatched "@ [lmap word $args {object_names $word}]"
                break
            }
        }
        return [::sdc_exception_@ {*}$args]
    }]
}

read_constraints $timing_mode $timing_corner
foreach query $unmatched {
    fail_check "constraint query matches nothing: $query"
}

file mkdir $flow_dir/reports
set setup_report $flow_dir/reports/4_check_setup.txt
check_setup -verbose -unconstrained_endpoints > $setup_report
set file [open $setup_report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
    fail_check "unconstrained endpoints, see $setup_report\n$text"
}

# ---- Macros ------------------------------------------------------------------

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [insts_of_master "^${sram_master}\$"]
if {[llength $macros] != [array size slot_place]} {
    fail_check "[llength $macros] SRAMs for [array size slot_place] slots"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail_check "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail_check "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail_check "$name is off the manufacturing grid"
    }
    set slot [sram_slot $name]
    if {![info exists slot_place($slot)]} {
        fail_check "$name matches no slot"
        continue
    }
    lassign $slot_place($slot) x y orient
    if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y] || [$inst getOrient] ne $orient} {
        fail_check "$name is not at slot $slot ($x $y $orient)"
    }
    if {[$inst getHalo] eq "NULL"} {
        fail_check "$name has no placement halo"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail_check "$name overlaps [$other getName]"
        }
    }
}

set placement_report $flow_dir/reports/4_check_placement.txt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    fail_check "check_placement: $message"
}

# ---- Supplies ----------------------------------------------------------------

foreach net_name [list $power_net $ground_net] {
    set error_file $flow_dir/reports/4_power_grid_$net_name.txt
    if {[catch {check_power_grid -net $net_name -error_file $error_file} message]} {
        fail_check "check_power_grid $net_name: $message"
    }
}
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set expected [expr {$type eq "POWER" ? $power_net : $ground_net}]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            if {[incr loose] <= 10} {
                fail_check "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$loose > 10} {
    fail_check "[expr {$loose - 10}] more supply pins are not on their net"
}

# ---- Verdict -----------------------------------------------------------------

if {[llength $failures]} {
    puts "placement checks: [llength $failures] failed"
    exit 1
}
puts "placement checks: passed"
