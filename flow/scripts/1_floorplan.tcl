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

# ---- Taps --------------------------------------------------------------------

# Row pieces shorter than row_min_width beside a macro would get no tap, so
# they are dropped and the gap carries routing only.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# ---- Pins --------------------------------------------------------------------

source $flow_dir/pins.tcl

save_stage 1_floorplan
