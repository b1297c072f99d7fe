# ==============================================================================
# 1_floorplan.tcl  Outline, macro slots, taps and pins
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl

read_physical_views
read_timing_views $timing_corner
read_verilog $synth_netlist
link_design $design_name

# ---- Outline -----------------------------------------------------------------

source $flow_dir/floorplan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $track_script

# ---- Macros ------------------------------------------------------------------

set placed {}
foreach inst [insts_of_master "^${sram_master}\$"] {
    set name [$inst getName]
    set slot [sram_slot $name]
    if {$slot eq "" || ![info exists slot_place($slot)]} {
        error "SRAM $name matches no slot"
    }
    if {[dict exists $placed $slot]} {
        error "SRAMs [dict get $placed $slot] and $name both map to slot $slot"
    }
    dict set placed $slot $name

    lassign $slot_place($slot) x y orient
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM

    lassign $macro_halo halo_x halo_y
    odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]

    set box [$inst getBBox]
    puts [format "macro %-4s %-28s %-3s %10.3f %10.3f" $slot $name $orient \
        [microns [$box xMin]] [microns [$box yMin]]]
}
if {[dict size $placed] != [array size slot_place]} {
    error "found [dict size $placed] SRAMs for [array size slot_place] slots"
}

# ---- Port 1 ------------------------------------------------------------------

# Port 1 is tied off. Each of its inputs gets a tie cell of its own beside
# the macro, of the level that synthesis tied it to, so that no constant net
# runs from macro to macro, and its read data comes off its nets.
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster $tie_cell]
set port1_nets {}
set tied 0
set opened 0
foreach inst [insts_of_master "^${sram_master}\$"] {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp -- $sram_port1_pins $pin]} {
            continue
        }
        set level ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]
                && [regexp -- $tie_cell_pattern [[[$other getInst] getMaster] getName]]} {
                set level [[$other getMTerm] getName]
            }
        }
        lappend port1_nets $net
        $iterm disconnect
        if {[regexp -- $sram_tied_pins $pin]} {
            if {$level eq ""} {
                error "[$inst getName]/$pin is not driven by a tie cell in the netlist"
            }
            set name "[$inst getName]_${pin}_tie"
            set tie [odb::dbInst_create $block $tie_master $name]
            set tie_net [odb::dbNet_create $block $name]
            [$tie findITerm $level] connect $tie_net
            $iterm connect $tie_net
            incr tied
        } else {
            incr opened
        }
    }
}

# nets and tie cells left without a load
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

set dropped 0
set idle_ties {}
foreach net [lsort -unique $port1_nets] {
    if {[net_loads $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[regexp -- $tie_cell_pattern [[$driver getMaster] getName]]} {
            lappend idle_ties $driver
        }
    }
    odb::dbNet_destroy $net
    incr dropped
}
foreach tie [lsort -unique $idle_ties] {
    set used 0
    foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] && [net_loads [$iterm getNet]]} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $tie
    }
}
puts "port 1: $tied pins tied, $opened pins left open, $dropped nets removed"

# ---- Edge rows ---------------------------------------------------------------

# An edge channel narrower than row_min_width carries routing only, as a
# narrow gap does. Its rows could reach no strap, and the power grid stops
# on their rails.
set dropped_rows 0
foreach edge_channel [list [lindex $channel_area 0] [lindex $channel_area end]] {
    lassign $edge_channel y1 y2
    if {$y2 - $y1 >= $row_min_width} {
        continue
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box yMin]] >= $y1 - 1e-3 && [microns [$box yMax]] <= $y2 + 1e-3} {
            odb::dbRow_destroy $row
            incr dropped_rows
        }
    }
}
puts "edge rows dropped: $dropped_rows"

# ---- Taps --------------------------------------------------------------------

# Row pieces shorter than row_min_width beside a macro would get no tap, so
# they are dropped and the gap carries routing only.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# ---- Pins --------------------------------------------------------------------

source $flow_dir/pins.tcl

save_stage 1_floorplan
