# ==============================================================================
# spare_cells.tcl  Spare cell clusters for metal-only fixes
# ==============================================================================

# ---- Free rows ---------------------------------------------------------------

# Row pieces and the spans that cells, halos and blockages take, by row index.
# A cell from global placement counts on the row nearest its bottom edge,
# where legalization will most likely put it.
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base    [lindex [lsort -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] 0]
set row_pieces  [dict create]
set row_taken   [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $row_base) / $row_height}]
    dict lappend row_pieces $index [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc take_span {x1 y1 x2 y2 {every_row 1}} {
    if {$every_row} {
        set first [expr {int(floor(double($y1 - $::row_base) / $::row_height))}]
        set last  [expr {int(ceil(double($y2 - $::row_base) / $::row_height)) - 1}]
    } else {
        set first [expr {int(round(double($y1 - $::row_base) / $::row_height))}]
        set last  $first
    }
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend ::row_taken $index [list $x1 $x2]
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [$inst getHalo]
        take_span [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
        take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free place in a box for a cell and its padding (dbu), as
# {x y orient}, or an empty list.
proc free_place {box x y width left right} {
    lassign $box box_x1 box_y1 box_x2 box_y2
    set first [expr {int(ceil(double($box_y1 - $::row_base) / $::row_height))}]
    set last  [expr {int(floor(double($box_y2 - $::row_base) / $::row_height)) - 1}]
    set indexes {}
    for {set index $first} {$index <= $last} {incr index} {
        set row_y [expr {$::row_base + $index * $::row_height}]
        lappend indexes [list $index $row_y [expr {abs($row_y + $::row_height / 2 - $y)}]]
    }

    set best {}
    set best_cost inf
    foreach item [lsort -integer -index 2 $indexes] {
        lassign $item index row_y distance
        if {$distance >= $best_cost} {
            break
        }
        if {![dict exists $::row_pieces $index]} {
            continue
        }
        set taken {}
        if {[dict exists $::row_taken $index]} {
            set taken [lsort -integer -index 0 [dict get $::row_taken $index]]
        }
        foreach piece [dict get $::row_pieces $index] {
            lassign $piece piece_x1 piece_x2 orient
            set free_x1 [expr {max($piece_x1, $box_x1)}]
            set limit   [expr {min($piece_x2, $box_x2)}]
            foreach span [concat $taken [list [list $limit $limit]]] {
                lassign $span span_x1 span_x2
                set free_x2 [expr {min($span_x1, $limit)}]
                set low  [expr {$piece_x1 + int(ceil(double($free_x1 + $left - $piece_x1) / $::site_width)) * $::site_width}]
                set high [expr {$piece_x1 + int(floor(double($free_x2 - $right - $width - $piece_x1) / $::site_width)) * $::site_width}]
                if {$low <= $high} {
                    set wanted [expr {$piece_x1 + round(double($x - $width / 2 - $piece_x1) / $::site_width) * $::site_width}]
                    set place_x [expr {min(max($wanted, $low), $high)}]
                    set cost [expr {abs($place_x + $width / 2 - $x) + $distance}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $place_x $row_y $orient]
                    }
                }
                set free_x1 [expr {max($free_x1, $span_x2)}]
            }
        }
    }
    return $best
}

# Points spread over a box (um), in rows as near square as its shape allows
proc spread_points {box count} {
    lassign $box x1 y1 x2 y2
    set columns [expr {min($count, max(1, int(ceil(sqrt($count * ($x2 - $x1) / ($y2 - $y1))))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        set in_row [expr {min($columns, $count - $row * $columns)}]
        set y [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]
        for {set column 0} {$column < $in_row} {incr column} {
            lappend points [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $in_row}] $y]
        }
    }
    return $points
}

# ---- Planned clusters --------------------------------------------------------

# region  index  point  box (um)
set clusters {}
lassign $core_area core_x1 core_y1 core_x2 core_y2
set west_end [lindex $gap_area 0 1]
set band_x1  [lindex $gap_area end 0]
foreach {region count} $spare_regions {
    switch -- $region {
        court     { set box $court_area }
        band      { set box [list $band_x1 $core_y1 $core_x2 $core_y2] }
        channel_a { set box [list $west_end [lindex $channel_area 2 0] $band_x1 [lindex $channel_area 2 1]] }
        channel_b { set box [list $west_end [lindex $channel_area 1 0] $band_x1 [lindex $channel_area 1 1]] }
        sram      { continue }
        default   { error "spare region $region is none of court, band, channel_a, channel_b and sram" }
    }
    set index 0
    foreach point [spread_points $box $count] {
        lappend clusters [list $region $index $point $box]
        incr index
    }
}

# ---- Clusters beside the macros ----------------------------------------------

# A macro's own clusters stand in the half of the gap or channel that its
# control pins face, level with the pins.
set count [expr {[dict exists $spare_regions sram] ? [dict get $spare_regions sram] : 0}]
lassign $macro_halo halo_x halo_y
foreach macro [insts_of_master "^${sram_master}\$"] {
    set pins_x 0.0
    set pins_y 0.0
    foreach pin $spare_sram_pins {
        set pin_box [[$macro findITerm $pin] getBBox]
        set pins_x [expr {$pins_x + [microns [expr {[$pin_box xMin] + [$pin_box xMax]}]] / 2}]
        set pins_y [expr {$pins_y + [microns [expr {[$pin_box yMin] + [$pin_box yMax]}]] / 2}]
    }
    set pins_x [expr {$pins_x / [llength $spare_sram_pins]}]
    set pins_y [expr {$pins_y / [llength $spare_sram_pins]}]
    set macro_box [$macro getBBox]
    lassign [lmap value [list [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]] {microns $value}] \
        x1 y1 x2 y2
    set edges [list west [expr {$pins_x - $x1}] east [expr {$x2 - $pins_x}] \
                    south [expr {$pins_y - $y1}] north [expr {$y2 - $pins_y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]

    if {$edge in {west east}} {
        set face [expr {$edge eq "west" ? $x1 : $x2}]
        foreach gap $gap_area {
            if {[lindex $gap 0] <= $face && $face <= [lindex $gap 1]} {
                set half [expr {([lindex $gap 1] - [lindex $gap 0]) / 2}]
            }
        }
        set outward [expr {$edge eq "west" ? -1 : 1}]
        lassign [lsort -real [list $face [expr {$face + $outward * $half}]]] box_x1 box_x2
        set box [list $box_x1 $y1 $box_x2 $y2]
        set point [list [expr {$face + $outward * $halo_x}] $pins_y]
    } else {
        set face [expr {$edge eq "south" ? $y1 : $y2}]
        foreach channel $channel_area {
            if {[lindex $channel 0] <= $face && $face <= [lindex $channel 1]} {
                set half [expr {([lindex $channel 1] - [lindex $channel 0]) / 2}]
            }
        }
        set outward [expr {$edge eq "south" ? -1 : 1}]
        lassign [lsort -real [list $face [expr {$face + $outward * $half}]]] box_y1 box_y2
        set box [list $x1 $box_y1 $x2 $box_y2]
        set point [list $pins_x [expr {$face + $outward * $halo_y}]]
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend clusters [list sram_[string tolower [sram_slot [$macro getName]]] $index $point $box]
    }
}

# ---- Cells -------------------------------------------------------------------

# The tie cell goes first, so that it stands in the middle of its loads, and
# each cell then takes the free place nearest the cluster's point.
set db [ord::get_db]
set tie_master [$db findMaster $tie_cell]
set masters [list $tie_master]
foreach {name count} $spare_cluster {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell $name is not in the kit"
    }
    lappend masters {*}[lrepeat $count $master]
}
set padding [dict create]
foreach {name left right} $placement_padding {
    dict set padding $name [list [expr {$left * $site_width}] [expr {$right * $site_width}]]
}
set fences {}
foreach unit [dict keys $fence_groups] {
    set group [dict get $fence_groups $unit]
    foreach box [[$group getRegion] getBoundaries] {
        lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set spare_places [dict create]
set kept {}
set spare_area 0.0
foreach cluster $clusters {
    lassign $cluster region index point box
    set prefix spare_${region}_$index
    lassign [lmap value $point {dbu $value}] x y
    set box [lmap value $box {dbu $value}]
    set low  [odb::dbNet_create $block ${prefix}_low]
    set high ""
    set kinds [dict create]
    foreach master $masters {
        set name [$master getName]
        set kind [regsub {_\d+$} [regsub {^\w+?__} $name ""] ""]
        dict incr kinds $kind
        set inst_name ${prefix}_${kind}_[dict get $kinds $kind]
        lassign {0 0} left right
        if {[dict exists $padding $name]} {
            lassign [dict get $padding $name] left right
        }
        set place [free_place $box $x $y [$master getWidth] $left $right]
        if {![llength $place]} {
            error "no free place for $inst_name in its region"
        }
        lassign $place place_x place_y orient

        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus PLACED
        take_span [expr {$place_x - $left}] $place_y [expr {$place_x + [$master getWidth] + $right}] \
            [expr {$place_y + $row_height}]
        dict set spare_places $inst_name [list $place_x $place_y]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]

        # Inputs tie low, asynchronous resets and sets high.
        if {$master eq $tie_master} {
            [$inst findITerm LO] connect $low
            set tie $inst
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin [[$iterm getMTerm] getName]
                    if {$pin in {RESET_B SET_B}} {
                        if {$high eq ""} {
                            set high [odb::dbNet_create $block ${prefix}_high]
                            [$tie findITerm HI] connect $high
                        }
                        $iterm connect $high
                    } else {
                        $iterm connect $low
                    }
                }
            }
        }

        # A flop set dont_touch stops the clock tree builder, so
        # only the gates, buffers and tie cells are kept from optimization.
        if {![$master isSequential]} {
            lappend kept $inst_name
        }
        # A spare inside a fence joins its group, or legalization would push
        # it out of the fence.
        foreach fence $fences {
            lassign $fence group fence_x1 fence_y1 fence_x2 fence_y2
            if {$place_x >= $fence_x1 && $place_x < $fence_x2 && $place_y >= $fence_y1 && $place_y < $fence_y2} {
                $group addInst $inst
            }
        }
    }
}
global_connect
set_dont_touch [get_cells $kept]

# ---- Summary -----------------------------------------------------------------

set counts [dict create]
foreach name [dict keys $spare_places] {
    regexp {^spare_(\w+?)_\d+_} $name -> region
    dict incr counts $region
}
puts [format "spare cells %d in %d clusters, %.0f um2, %d kept from optimization" \
    [dict size $spare_places] [llength $clusters] $spare_area [llength $kept]]
dict for {region count} $counts {
    puts [format "  %-10s %4d" $region $count]
}
