# ==============================================================================
# 2_power_grid.tcl  Rails, straps and mesh of the supply grid
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl

load_stage 1_floorplan
source $flow_dir/floorplan.tcl

# ---- Supply nets -------------------------------------------------------------

add_global_connection -net $power_net -pin_pattern $power_pins -power
add_global_connection -net $ground_net -pin_pattern $ground_pins -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---- Core grid ---------------------------------------------------------------

# The met5 mesh is the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $mesh_layer
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins
lassign $core_area core_x1 core_y1 core_x2 core_y2
foreach x $strap_pairs {
    foreach net_name [list $ground_net $power_net] {
        add_pdn_stripe -grid core_grid -layer $strap_layer -nets $net_name -width $strap_width \
            -offset [expr {$x - $core_x1}] -pitch [expr {$core_x2 - $core_x1}] -number_of_straps 1
        set x [expr {$x + $strap_width + $strap_spacing}]
    }
}
add_pdn_stripe -grid core_grid -layer $mesh_layer -width $mesh_width \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core_grid -layers [list $rail_layer $strap_layer]
add_pdn_connect -grid core_grid -layers [list $strap_layer $mesh_layer]

# ---- SRAM grid ---------------------------------------------------------------

# The mesh drops onto the met4 ring of each SRAM; no strap crosses a macro.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE \
    -halo $macro_grid_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers [list $strap_layer $mesh_layer]

pdngen

# ---- Strap survey ------------------------------------------------------------

set block [ord::get_db_block]
set strap_boxes {}
set mesh_count 0
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq $strap_layer} {
                lappend strap_boxes [list $net_name [microns [$box xMin]] [microns [$box yMin]] \
                    [microns [$box xMax]] [microns [$box yMax]]]
            } elseif {$layer eq $mesh_layer && $net_name eq $power_net} {
                incr mesh_count
            }
        }
    }
}

set regions {}
lassign $die_area die_x1 die_y1 die_x2 die_y2
foreach name {"south edge" "channel B" "channel A" "north edge"} span $channel_area {
    lappend regions [list $name channel $die_x1 [lindex $span 0] $die_x2 [lindex $span 1]]
}
foreach name {"west gap" "gap 1/2" "gap 2/3" "east gap"} span $gap_area {
    lappend regions [list $name gap [lindex $span 0] $die_y1 [lindex $span 1] $die_y2]
}

# A channel strap is a short piece between two macro rows; a gap strap runs
# the whole height.
puts "\nmet4 straps by channel and gap"
puts [format "  %-12s %8s %8s" region $power_net $ground_net]
foreach region $regions {
    lassign $region name kind x1 y1 x2 y2
    set count [dict create $power_net 0 $ground_net 0]
    foreach strap $strap_boxes {
        lassign $strap net_name sx1 sy1 sx2 sy2
        set inside [expr {$sx1 >= $x1 - 1e-3 && $sx2 <= $x2 + 1e-3 && $sy1 < $y2 && $sy2 > $y1}]
        set tall [expr {$sy2 - $sy1 > 0.5 * ($die_y2 - $die_y1)}]
        if {$inside && $tall == ($kind eq "gap")} {
            dict incr count $net_name
        }
    }
    set note ""
    if {[dict get $count $power_net] == 0 || [dict get $count $ground_net] == 0} {
        set note [expr {$kind eq "gap" ? "  no rows" : "  rails fed through the gaps"}]
    }
    puts [format "  %-12s %8d %8d%s" $name [dict get $count $power_net] [dict get $count $ground_net] $note]
}
puts "met5 straps of $power_net: $mesh_count"

# ---- IR-drop estimate --------------------------------------------------------

# Hand estimate of the static drop below the met5 pins, which the parent feeds.
# Logic power is the typical corner's with default activity and no wires, so
# it is doubled for wires and glitches.
read_timing_views tt_025C_1v80
read_constraints $timing_mode tt_025C_1v80
set sram_count [llength [insts_of_master "^${sram_master}\$"]]
# design_power lists internal, switching, leakage and total for the whole
# design, then for sequential, combinational, clock, macro and pad cells.
set power_groups [sta::design_power [sta::cmd_scene]]
set power_total [lindex $power_groups 3]
set power_macro [lindex $power_groups 19]
set power_logic [expr {2.0 * ($power_total - $power_macro)}]
set current_logic [expr {$power_logic / $supply_v}]
set current_sram [expr {$sram_power_w / $supply_v}]

set row_length 0.0
foreach row [$block getRows] {
    set row_length [expr {$row_length + [microns [[$row getBBox] dx]]}]
}
set rail_sheet [[[ord::get_db_tech] findLayer $rail_layer] getResistance]
set strap_sheet [[[ord::get_db_tech] findLayer $strap_layer] getResistance]
set row_height [microns [[[lindex [$block getRows] 0] getBBox] dy]]

# rail between two straps of its net, loaded evenly and fed at both ends;
# each rail serves the two rows that share it
set rail_current_per_um [expr {2.0 * $current_logic / $row_length}]
set rail_drop [expr {$rail_current_per_um * $rail_sheet / $rail_width * $strap_pitch ** 2 / 8.0}]

# strap between two mesh crossings, loaded by the rails of one strap pitch
set strap_current_per_um [expr {$rail_current_per_um * $strap_pitch / (2.0 * $row_height)}]
set strap_drop [expr {$strap_current_per_um * $strap_sheet / $strap_width * $mesh_pitch ** 2 / 8.0}]

# via stack at a rail crossing, one cut on each level
set stack_resistance 0.0
foreach {cut ohms} $cut_resistance {
    if {$cut ne "via4"} {
        set stack_resistance [expr {$stack_resistance + $ohms}]
    }
}
set stack_drop [expr {$rail_current_per_um * $strap_pitch * $stack_resistance}]

# SRAM ring fed through via4 at each mesh crossing of its two met4 sides
set sram_height [[[ord::get_db] findMaster $sram_master] getHeight]
set sram_crossings [expr {2 * floor([microns $sram_height] / $mesh_pitch)}]
set via4_ohms [dict get $cut_resistance via4]
set sram_drop [expr {$current_sram / $sram_crossings * $via4_ohms}]

set logic_total [expr {$rail_drop + $strap_drop + $stack_drop}]
set limit [expr {$ir_drop_limit * $supply_v}]
set current_total [expr {$current_logic + $sram_count * $current_sram}]
set lines [list "Static IR-drop estimate per rail, below the met5 pins"]
foreach {label value unit} [list \
        "logic power, typical, doubled"              [expr {$power_logic * 1e3}]               mW \
        "SRAM power, $sram_count x $sram_power_w W"  [expr {$sram_count * $sram_power_w * 1e3}] mW \
        "current per rail net"                       [expr {$current_total * 1e3}]             mA \
        "row length"                                 $row_length                               um \
        "met1 rail, $strap_pitch um between straps"  [expr {$rail_drop * 1e3}]                 mV \
        "met4 strap, $mesh_pitch um between mesh"    [expr {$strap_drop * 1e3}]                mV \
        "via stack met1 to met4"                     [expr {$stack_drop * 1e3}]                mV \
        "logic, total"                               [expr {$logic_total * 1e3}]               mV \
        "SRAM, via4 at [expr {int($sram_crossings)}] crossings" [expr {$sram_drop * 1e3}]      mV \
        "limit"                                      [expr {$limit * 1e3}]                     mV] {
    lappend lines [format "  %-40s %12.3f %s" $label $value $unit]
}
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/2_ir_estimate.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[expr {max($logic_total, $sram_drop)}] > $limit} {
    error "the estimated IR drop is over the limit"
}

save_stage 2_power_grid
