# ==============================================================================
# 4_place_global.tcl  Global placement and scan chains by place
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl

load_stage 3_scan_swap
source $flow_dir/floorplan.tcl
read_timing_views $timing_corner
read_constraints $timing_mode $timing_corner
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ---- Channel mouths ----------------------------------------------------------

# Soft blockages where channels A and B open into the inner gaps keep the
# placer from filling the mouths that global routing needs.
if {$mouth_blockages} {
    foreach channel [lrange $channel_area 1 2] {
        lassign $channel y1 y2
        foreach gap [lrange $gap_area 1 2] {
            lassign $gap x1 x2
            set blockage [odb::dbBlockage_create $block \
                [dbu [expr {$x1 - $mouth_blockage_depth}]] [dbu $y1] \
                [dbu [expr {$x2 + $mouth_blockage_depth}]] [dbu $y2]]
            $blockage setSoft
        }
    }
}

# ---- Band keep-out -----------------------------------------------------------

if {$band_keepout_width > 0} {
    lassign [lindex $gap_area end] x1 x2
    set y1 [lindex $channel_area 1 0]
    set y2 [lindex $channel_area 2 1]
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] \
        [dbu [expr {$x1 + $band_keepout_width}]] [dbu $y2]]
    $blockage setSoft
    puts [format "band keep-out %.1f um wide from y %.1f to %.1f um" $band_keepout_width $y1 $y2]
}

# ---- Unit regions ------------------------------------------------------------

# Each unit is fenced into the region of the channel plan while the placer
# spreads the netlist. The fences go again once the cells are legal, so that
# repair and clock buffers can be placed beside the cells that they serve.
source $flow_dir/place_groups.tcl
if {!$place_fences} {
    set unit_regions {}
    set unit_members {}
}
set fence_groups {}
foreach {unit boxes} $unit_regions {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
    dict set fence_groups $unit [odb::dbGroup_create $region $unit]
}
set fenced 0
foreach {name unit} $unit_members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "unit member $name is not in the netlist"
    }
    [dict get $fence_groups $unit] addInst $inst
    incr fenced
}
puts "unit regions [dict size $fence_groups], fenced cells $fenced"

# ---- Global placement --------------------------------------------------------

# Repair waits for detailed placement, so this database still holds the
# scan-inserted netlist and its starting utilization.
set place_options [list -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0]
if {$place_timing_driven} {
    lappend place_options -timing_driven -virtual_cts
}
global_placement {*}$place_options

# ---- Scan chains -------------------------------------------------------------

source flow/scripts/scan_stitch.tcl

# ---- Spare cells -------------------------------------------------------------

source flow/scripts/spare_cells.tcl

# ---- Legal places ------------------------------------------------------------

# Global placement leaves some cells over the macros. The early sign-off
# check reads this database for taps, so its cells are made legal here.
set_cell_padding
detailed_placement

# spare cell moves
set largest 0.0
set largest_name ""
dict for {name place} $spare_places {
    lassign [[$block findInst $name] getLocation] x y
    set move [microns [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]]
    if {$move > $largest} {
        set largest $move
        set largest_name $name
    }
}
puts [format "spare cells: largest legalizer move %.2f um (%s)" $largest $largest_name]

foreach unit [dict keys $fence_groups] {
    set region [[dict get $fence_groups $unit] getRegion]
    odb::dbGroup_destroy [dict get $fence_groups $unit]
    odb::dbRegion_destroy $region
}

save_stage 4_place_global
write_verilog -remove_cells [list $tap_cell] $flow_dir/4_place_global.v
