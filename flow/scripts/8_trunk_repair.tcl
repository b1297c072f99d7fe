# ==============================================================================
# 8_trunk_repair.tcl  Detoured nets and clock trunks routed again
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl
source flow/scripts/route_lib.tcl

load_stage 8_route_eco
set ::clock_tree_built 1
read_timing_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
file mkdir $flow_dir/reports

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set rule  [$block findNonDefaultRule $clock_trunk_rule]
set reach [dbu $trunk_pin_reach]

# ---- Rule by layer -----------------------------------------------------------

# layer -> {width spacing} of the trunk rule, and the default spacing
set rule_size [dict create]
set default_spacing [dict create]
foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[$layer_rule getSpacing] > 0} {
        dict set rule_size [$layer getName] [list [$layer_rule getWidth] [$layer_rule getSpacing]]
        dict set default_spacing [$layer getName] [$layer getSpacing]
        puts [format "trunk rule on %s: width %.3f um, spacing %.3f um (default %.3f um)" [$layer getName] \
            [microns [$layer_rule getWidth]] [microns [$layer_rule getSpacing]] [microns [$layer getSpacing]]]
    }
}

# ---- Fixed shapes ------------------------------------------------------------

# Shapes that no reroute can move: supply wires and vias, routing
# obstructions and the pins and obstructions of the macros, binned by layer.
set bin_size [dbu 20.0]
set fixed_shapes [dict create]

proc add_fixed_shape {layer x1 y1 x2 y2} {
    if {![dict exists $::rule_size $layer]} {
        return
    }
    for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
        for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
            dict lappend ::fixed_shapes $layer,$bx,$by [list $x1 $y1 $x2 $y2]
        }
    }
}

# Master box in the placed orientation of an instance
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    switch [$inst getOrient] {
        R0   { set box [list $x1 $y1 $x2 $y2] }
        MX   { set box [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
        MY   { set box [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
        R180 { set box [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
        default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
    }
    lassign $box x1 y1 x2 y2
    set x [$origin xMin]
    set y [$origin yMin]
    return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach shape [$sbox getViaBoxes] {
                    add_fixed_shape [[$shape getTechLayer] getName] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            } else {
                add_fixed_shape [[$sbox getTechLayer] getName] \
                    [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    add_fixed_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[$box getTechLayer] ne "NULL"} {
            add_fixed_shape [[$box getTechLayer] getName] {*}[placed_box $inst $box]
        }
    }
}

# ---- Wires -------------------------------------------------------------------

# A wire as a list of paths, each a head {op layer type junction rule} and
# its items in order, so that it can be written back with other rules.
proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT} {
            if {[llength $path]} {
                lappend paths $path
            }
            set junction [expr {$op == $odb::dbWireDecoder_PATH ? "" : [$decoder getJunctionValue]}]
            set path [list [list $op [$decoder getLayer] [$decoder getWireType] $junction NULL]]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            if {[lindex $path 0 4] eq "NULL"} {
                lset path 0 4 [$decoder getRule]
            }
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lappend path [list point [$decoder getPoint] [$decoder getJunctionId]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend path [list via [$decoder getTechVia] [$decoder getJunctionId]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend path [list block_via [$decoder getVia] [$decoder getJunctionId]]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            lappend path [list iterm [$decoder getITerm]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            lappend path [list bterm [$decoder getBTerm]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend path [list rect [$decoder getRect]]
        } else {
            error "wire of [[$wire getNet] getName]: opcode $op is not handled"
        }
    }
    if {[llength $path]} {
        lappend paths $path
    }
    return $paths
}

# The encoder carries a path's rule over its vias to the next layer.
proc write_wire_paths {wire paths} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    foreach path $paths {
        lassign [lindex $path 0] op layer type junction rule
        set options [expr {$rule eq "NULL" ? {} : [list $rule]}]
        if {$op == $odb::dbWireDecoder_PATH} {
            $encoder newPath $layer $type {*}$options
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            $encoder newPath [dict get $junctions $junction] $type {*}$options
        } else {
            $encoder newPathShort [dict get $junctions $junction] $layer $type {*}$options
        }
        foreach item [lrange $path 1 end] {
            lassign $item kind value junction
            switch $kind {
                point     { dict set junctions $junction [$encoder addPoint {*}$value] }
                via       { dict set junctions $junction [$encoder addTechVia $value] }
                block_via { dict set junctions $junction [$encoder addVia $value] }
                iterm     { $encoder addITerm $value }
                bterm     { $encoder addBTerm $value }
                rect      { $encoder addRect {*}$value }
            }
        }
    }
    $encoder end
}

# Layer after a via, from the layer before it
proc via_exit_layer {via layer} {
    set bottom [$via getBottomLayer]
    return [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
}

# Segments of each path: path index, layer name, ruled, x1 y1 x2 y2
proc path_segments {paths} {
    set segments {}
    set index 0
    foreach path $paths {
        lassign [lindex $path 0] op layer type junction rule
        set last {}
        foreach item [lrange $path 1 end] {
            lassign $item kind value
            if {$kind eq "point"} {
                set point [lrange $value 0 1]
                if {[llength $last] && $point ne $last} {
                    lappend segments [list $index [$layer getName] [expr {$rule ne "NULL"}] {*}$last {*}$point]
                }
                set last $point
            } elseif {$kind in {via block_via}} {
                set layer [via_exit_layer $value $layer]
            }
        }
        incr index
    }
    return $segments
}

# ---- Narrowed segments -------------------------------------------------------

proc pin_shapes {net} {
    set shapes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [placed_box $inst $box]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc at_pin {x1 y1 x2 y2 shapes} {
    foreach shape $shapes {
        lassign $shape px1 py1 px2 py2
        if {min($x1, $x2) >= $px1 - $::reach && max($x1, $x2) <= $px2 + $::reach
                && min($y1, $y2) >= $py1 - $::reach && max($y1, $y2) <= $py2 + $::reach} {
            return 1
        }
    }
    return 0
}

# Segments of a trunk net that the router wrote without the rule (as
# taper) or off the trunk layers, other than pin access
proc narrowed_segments {net paths} {
    set pins [pin_shapes $net]
    set narrowed {}
    foreach segment [path_segments $paths] {
        lassign $segment index layer ruled x1 y1 x2 y2
        if {(!$ruled || ![dict exists $::rule_size $layer]) && ![at_pin $x1 $y1 $x2 $y2 $pins]} {
            lappend narrowed $segment
        }
    }
    return $narrowed
}

proc narrowed_nets {} {
    set nets [dict create]
    foreach name [trunk_net_names] {
        set net [$::block findNet $name]
        if {[$net getWire] eq "NULL"} {
            error "trunk net $name has no wire"
        }
        set segments [narrowed_segments $net [wire_paths [$net getWire]]]
        if {[llength $segments]} {
            dict set nets $name $segments
        }
    }
    return $nets
}

proc segment_length {segments} {
    set length 0
    foreach segment $segments {
        lassign $segment index layer ruled x1 y1 x2 y2
        incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    return $length
}

proc report_narrowed {nets} {
    dict for {name segments} $nets {
        foreach segment $segments {
            lassign $segment index layer ruled x1 y1 x2 y2
            puts [format "  %s %s (%.3f %.3f) (%.3f %.3f)" $name $layer \
                [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
        }
    }
}

# ---- Shapes in the way -------------------------------------------------------

# Area within the rule's spacing of a segment drawn at the rule's width
proc spacing_area {segment} {
    lassign $segment index layer ruled x1 y1 x2 y2
    lassign [dict get $::rule_size $layer] width spacing
    set reach [expr {$width / 2 + $spacing}]
    return [list [expr {min($x1, $x2) - $reach}] [expr {min($y1, $y2) - $reach}] \
        [expr {max($x1, $x2) + $reach}] [expr {max($y1, $y2) + $reach}]]
}

proc shapes_in {shapes layer area} {
    lassign $area ax1 ay1 ax2 ay2
    set found {}
    for {set bx [expr {$ax1 / $::bin_size}]} {$bx <= $ax2 / $::bin_size} {incr bx} {
        for {set by [expr {$ay1 / $::bin_size}]} {$by <= $ay2 / $::bin_size} {incr by} {
            if {![dict exists $shapes $layer,$bx,$by]} {
                continue
            }
            foreach box [dict get $shapes $layer,$bx,$by] {
                lassign $box sx1 sy1 sx2 sy2
                if {$sx1 < $ax2 && $sx2 > $ax1 && $sy1 < $ay2 && $sy2 > $ay1 && $box ni $found} {
                    lappend found $box
                }
            }
        }
    }
    return $found
}

# Routed shapes of every signal net on the trunk layers, binned by layer,
# each tagged with its net
proc wire_shapes {} {
    set shapes [dict create]
    set via_boxes [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set owner [$net getName]
        foreach path [wire_paths [$net getWire]] {
            lassign [lindex $path 0] op layer type junction rule
            set last {}
            foreach item [lrange $path 1 end] {
                lassign $item kind value
                set boxes {}
                if {$kind eq "point"} {
                    set point [lrange $value 0 1]
                    if {[llength $last] && $point ne $last} {
                        set half [expr {($rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]) / 2}]
                        lassign $last x1 y1
                        lassign $point x2 y2
                        lappend boxes [list [$layer getName] [expr {min($x1, $x2) - $half}] \
                            [expr {min($y1, $y2) - $half}] [expr {max($x1, $x2) + $half}] \
                            [expr {max($y1, $y2) + $half}]]
                    }
                    set last $point
                } elseif {$kind in {via block_via}} {
                    if {![dict exists $via_boxes $value]} {
                        set list {}
                        foreach box [$value getBoxes] {
                            if {[$box getTechLayer] ne "NULL"} {
                                lappend list [list [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                            }
                        }
                        dict set via_boxes $value $list
                    }
                    lassign $last x y
                    foreach box [dict get $via_boxes $value] {
                        lassign $box box_layer bx1 by1 bx2 by2
                        lappend boxes [list $box_layer [expr {$x + $bx1}] [expr {$y + $by1}] \
                            [expr {$x + $bx2}] [expr {$y + $by2}]]
                    }
                    set layer [via_exit_layer $value $layer]
                } elseif {$kind eq "rect"} {
                    lassign $last x y
                    lassign $value rx1 ry1 rx2 ry2
                    lappend boxes [list [$layer getName] [expr {$x + $rx1}] [expr {$y + $ry1}] \
                        [expr {$x + $rx2}] [expr {$y + $ry2}]]
                }
                foreach box $boxes {
                    lassign $box box_layer x1 y1 x2 y2
                    if {![dict exists $::rule_size $box_layer]} {
                        continue
                    }
                    for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
                        for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
                            dict lappend shapes $box_layer,$bx,$by [list $x1 $y1 $x2 $y2 $owner]
                        }
                    }
                }
            }
        }
    }
    return $shapes
}

# ---- Local reroute -----------------------------------------------------------

proc boxes_touch {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Takes the paths of a wire that come within the given areas off it, so that
# the router joins the pieces again there and leaves the rest as it was. A
# path that starts on a junction of a removed path starts on its point.
proc remove_paths_near {net areas} {
    set paths [wire_paths [$net getWire]]
    set points [dict create]
    set removed {}
    set index 0
    foreach path $paths {
        set box {}
        foreach item [lrange $path 1 end] {
            lassign $item kind value junction
            if {$kind in {point via block_via}} {
                if {$kind eq "point"} {
                    set last [lrange $value 0 1]
                }
                dict set points $junction [list $last $index]
                lassign $last x y
                if {![llength $box]} {
                    set box [list $x $y $x $y]
                }
                lassign $box x1 y1 x2 y2
                set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
            }
        }
        foreach area $areas {
            if {[llength $box] && [boxes_touch $box $area]} {
                lappend removed $index
                break
            }
        }
        incr index
    }
    set kept {}
    set index 0
    foreach path $paths {
        lassign [lindex $path 0] op layer type junction rule
        if {$index ni $removed} {
            if {$op != $odb::dbWireDecoder_PATH && [lindex [dict get $points $junction] 1] in $removed} {
                set path [lreplace $path 0 0 [list $odb::dbWireDecoder_PATH $layer $type {} $rule]]
                if {[lindex $path 1 0] ne "point"} {
                    set path [linsert $path 1 [list point [lindex [dict get $points $junction] 0] root$index]]
                }
            }
            lappend kept $path
        }
        incr index
    }
    write_wire_paths [$net getWire] $kept
    return [llength $removed]
}

# ---- Redraw ------------------------------------------------------------------

# A narrowed path whose segments all have the rule's spacing free of fixed
# shapes and of the wires of other nets is given the rule again.
proc redraw_free_paths {narrowed} {
    set wires [wire_shapes]
    set redrawn 0
    dict for {name segments} $narrowed {
        set net [$::block findNet $name]
        set paths [wire_paths [$net getWire]]
        set blocked {}
        foreach segment $segments {
            lassign $segment index layer
            if {![dict exists $::rule_size $layer]} {
                lappend blocked $index
                continue
            }
            set area [spacing_area $segment]
            set others {}
            foreach box [shapes_in $wires $layer $area] {
                if {[lindex $box 4] ne $name && [lindex $box 4] ni $others} {
                    lappend others [lindex $box 4]
                }
            }
            set fixed [llength [shapes_in $::fixed_shapes $layer $area]]
            if {[llength $others] || $fixed} {
                lappend blocked $index
                puts [format "  %s %s (%.3f %.3f) (%.3f %.3f) is in the spacing of %d fixed shapes and nets {%s}" \
                    $name $layer {*}[lmap value [lrange $segment 3 end] {microns $value}] $fixed [join $others]]
            }
        }
        set changed 0
        foreach segment $segments {
            set index [lindex $segment 0]
            if {$index in $blocked || [lindex $paths $index 0 4] ne "NULL"} {
                continue
            }
            lset paths $index 0 4 [$::rule getLayerRule [lindex $paths $index 0 1]]
            incr changed
        }
        if {$changed} {
            write_wire_paths [$net getWire] $paths
            incr redrawn $changed
        }
    }
    return $redrawn
}

# ---- Timing before -----------------------------------------------------------

extract_scene_parasitics 8_trunk_repair
set before [dict create]
foreach scene [scene_names] {
    dict set before $scene [list [lindex [scene_slack $scene max] 0] [lindex [scene_slack $scene min] 0]]
}
log_slack "routed repair"
set sram_misses_before [report_sram_clocks 8_trunk_before]
drt::check_drc -output_file $flow_dir/reports/8_trunk_check_before.rpt
set faults_before [router_markers $flow_dir/reports/8_trunk_check_before.rpt]

# ---- Detoured nets ------------------------------------------------------------

# The router can take a net far round the crowded court when its guides run
# out of room there: one net of run R18X, 178 um between its pins, was routed
# 2,483 um round the die's north edge and read 0.997 ns of slew at sign-off.
# A net more than four times as long as its pins' half perimeter, and over a
# millimetre longer, is routed again from a new global route.
set detour_ratio     4.0
set detour_excess    [dbu 1000.0]

proc pin_span {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    set x1 [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
    set y1 [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
    set x2 [lindex [lsort -integer [lmap box $boxes {$box xMax}]] end]
    set y2 [lindex [lsort -integer [lmap box $boxes {$box yMax}]] end]
    return [expr {($x2 - $x1) + ($y2 - $y1)}]
}

set trunk_names [trunk_net_names]

# Routes again every detoured net, and returns how many there were.
proc reroute_detoured {} {
    set detoured {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $::trunk_names} {
            continue
        }
        set length [[$net getWire] getLength]
        if {$length < $::detour_excess} {
            continue
        }
        set span [pin_span $net]
        if {$length > $::detour_ratio * $span && $length - $span > $::detour_excess} {
            lappend detoured $net
            puts [format "detoured net %s: %.1f um of wire for %.1f um between its pins" \
                [$net getName] [microns $length] [microns $span]]
        }
    }
    puts "[llength $detoured] detoured nets"
    if {[llength $detoured]} {
        global_route -start_incremental
        foreach net $detoured {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        hold_trunk_layers
        set drc_report $::flow_dir/reports/8_trunk_drc.rpt
        route_detail $drc_report
        foreach net $detoured {
            puts [format "detoured net %s routed again: %.1f um of wire" [$net getName] \
                [microns [[$net getWire] getLength]]]
        }
    }
    return [llength $detoured]
}
reroute_detoured

# ---- Redraw and reroute rounds -----------------------------------------------

# The router narrows a trunk to the default width where it cannot keep the
# rule's spacing, mostly where a trunk turns or reaches a buffer
# pin beside the met3 pads of the via stacks under a power strap. Narrowed
# paths with the spacing free are given the rule again. Each net with others
# has its wire near them taken off and routed again, with a temporary
# obstruction over each fixed shape in the way. It is grown by the rule's
# extra spacing and half its extra width, so that wire narrowed beside it
# can still be redrawn in the next round.
set narrowed [narrowed_nets]
set start_nets [dict size $narrowed]
set start_length 0
dict for {name segments} $narrowed {
    incr start_length [segment_length $segments]
}
puts [format "narrowed trunk segments on %d nets, %.1f um" $start_nets [microns $start_length]]
report_narrowed $narrowed

set window [dbu $trunk_repair_window]

# Data nets that the rounds took off and routed again can come back over the
# slew limit: one net of run R27's layout, 1,043 um between its pins, read
# 0.83 ns after a round that took off the wires near a trunk. Once no trunk
# is narrowed, a net over the data limit less half the routed repair's
# margin is repaired as in the routed repair's later rounds, its changes
# routed, and the trunks checked again in the next round. Returns the count
# of violations found.
proc repair_slow_nets {round} {
    extract_scene_parasitics 8_trunk_repair
    free_scan_ports
    set_clock_slew_limit 10.0
    set_data_slew_limit [expr {$::data_slew_limit * (1.0 - $::eco_slew_margin / 200.0)}]
    set violations [slew_violations]
    puts "trunk repair round $round: $violations slew and load violations on data nets"
    if {$violations} {
        global_route -start_incremental
        set_data_slew_limit $::data_slew_limit
        repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
        set_cell_padding
        detailed_placement
        global_route -end_incremental
        hold_trunk_layers
        set drc_report $::flow_dir/reports/8_trunk_drc.rpt
        route_detail $drc_report
    }
    set_data_slew_limit $::data_slew_limit
    set_clock_slew_limit $::clock_slew_limit
    restore_scan_port_cases
    return $violations
}

# Each net's narrowed segments in every earlier round, by their layer, rule
# and ends, since a segment's path index can change when the net is routed again
set seen [dict create]
proc narrowed_key {segments} {
    return [lsort [lmap segment $segments {lrange $segment 1 end}]]
}
set round 0
set last_round $trunk_repair_rounds
set moved {}
while {1} {
    while {1} {
        set redrawn [redraw_free_paths $narrowed]
        set narrowed [narrowed_nets]
        puts "trunk repair round $round: $redrawn paths redrawn at the rule width,\
            [dict size $narrowed] nets left narrowed"
        if {![dict size $narrowed] && $round < $last_round && [repair_slow_nets [expr {$round + 1}]]} {
            incr round
            set narrowed [narrowed_nets]
            continue
        }
        if {![dict size $narrowed] || $round == $last_round} {
            break
        }
        incr round

        # Every narrowed net of the round is routed again in one pass of the
        # router. With a pass for each net, rounds of 15 to 24 nets on a tree
        # of about 190 trunk nets took about 10 minutes (runs CK35 and CK35S2).
        set temporary {}
        set first {}
        dict for {name segments} $narrowed {
            set areas {}
            foreach segment $segments {
                lassign $segment index layer ruled x1 y1 x2 y2
                # Wire that left the trunk layers is checked as if drawn on them.
                set layers [expr {[dict exists $rule_size $layer] ? $layer : [dict keys $rule_size]}]
                foreach layer $layers {
                    lassign [dict get $rule_size $layer] width spacing
                    set grow [expr {$spacing - [dict get $default_spacing $layer] \
                        + ($width - [[$tech findLayer $layer] getWidth]) / 2}]
                    set area [spacing_area [lreplace $segment 1 1 $layer]]
                    lassign $area ax1 ay1 ax2 ay2
                    foreach box [shapes_in $fixed_shapes $layer $area] {
                        lassign $box bx1 by1 bx2 by2
                        # Only the part of a strap or band near the segment is covered.
                        lappend temporary [odb::dbObstruction_create $block [$tech findLayer $layer] \
                            [expr {max($bx1, $ax1) - $grow}] [expr {max($by1, $ay1) - $grow}] \
                            [expr {min($bx2, $ax2) + $grow}] [expr {min($by2, $ay2) + $grow}]]
                    }
                }
                lappend areas [list [expr {$ax1 - $window}] [expr {$ay1 - $window}] \
                    [expr {$ax2 + $window}] [expr {$ay2 + $window}]]
            }
            set removed [remove_paths_near [$block findNet $name] $areas]
            puts "trunk repair round $round: $name routed again in [llength $areas] places,\
                $removed paths taken off"

            # Where an earlier round left the net as it is now, the wires of the
            # other nets there are taken off too, and the router draws with
            # another seed. Any earlier round counts, not only the last, and the
            # segments are compared by their ends: one trunk of run R27 went back
            # and forth between two narrowed states from its third round to its
            # twelfth and was never drawn with another seed.
            # Taking off the wires in a trunk's spacing whenever it stayed
            # narrowed (run R19) left two of those nets drawn far round the court
            # and over the slew limit. The other trunks keep their wires: taken
            # off with the rest, a sibling trunk came back narrowed beside the
            # supply straps (run K7), and two data pins went over the slew limit (run K16).
            if {[dict exists $seen $name] && [narrowed_key $segments] in [dict get $seen $name]} {
                set neighbours 0
                foreach net [$block getNets] {
                    if {[$net isSpecial] || [$net getName] eq $name || [$net getWire] eq "NULL"
                            || [$net getName] in $trunk_names} {
                        continue
                    }
                    set box [[$net getWire] getBBox]
                    set near 0
                    foreach area $areas {
                        if {[boxes_touch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $area]} {
                            set near 1
                        }
                    }
                    if {$near && [remove_paths_near $net $areas]} {
                        incr neighbours
                    }
                }
                set first [list -or_seed $round]
                puts "trunk repair round $round: wires of $neighbours nets near $name taken off"
            }
        }
        puts "trunk repair round $round: [llength $temporary] temporary obstructions"
        hold_trunk_layers
        set drc_report $flow_dir/reports/8_trunk_drc.rpt
        route_detail $drc_report {*}$first
        foreach obstruction $temporary {
            odb::dbObstruction_destroy $obstruction
        }
        # Data wires taken off near a trunk can come back drawn far round the
        # crowded edge channels: in run R27's layout, repaired with the nets near
        # a trunk taken off in its fourth and fifth rounds, one net of 1,043 um
        # between its pins came back with 4,590 um of wire and 3.81 ns of slew.
        reroute_detoured
        dict for {name segments} $narrowed {
            dict lappend seen $name [narrowed_key $segments]
        }
        set narrowed [narrowed_nets]
    }

    # A trunk that stays narrowed beside a cell of its own, where the supply
    # vias of a met4 strap stand in the rule's spacing, has that cell moved
    # clear of the strap if it stands under it, and every net of the cell
    # routed again from global routes. Sixteen rounds of local reroutes left
    # one such trunk beside its driver next to the strap pair of gap 2/3
    # (run R37), which this freed. It is done once, and a few more rounds
    # follow.
    if {![dict size $narrowed] || [llength $moved]} {
        break
    }
    global_route -start_incremental
    set shifted {}
    dict for {name segments} $narrowed {
        set net [$block findNet $name]
        foreach segment $segments {
            lassign $segment index layer ruled x1 y1 x2 y2
            set near [list [expr {min($x1, $x2) - [dbu 10.0]}] [expr {min($y1, $y2) - [dbu 10.0]}] \
                [expr {max($x1, $x2) + [dbu 10.0]}] [expr {max($y1, $y2) + [dbu 10.0]}]]
            set straps [shapes_in $fixed_shapes met4 $near]
            if {![llength $straps]} {
                continue
            }
            set strap_x1 [tcl::mathfunc::min {*}[lmap box $straps {lindex $box 0}]]
            set strap_x2 [tcl::mathfunc::max {*}[lmap box $straps {lindex $box 2}]]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[[$inst getMaster] isBlock] || [$inst getName] in $moved || ![boxes_touch $cell $near]} {
                    continue
                }
                set clear [dbu 2.0]
                if {([$box xMin] + [$box xMax]) / 2 < ($strap_x1 + $strap_x2) / 2} {
                    set x [expr {$strap_x1 - $clear - ([$box xMax] - [$box xMin])}]
                } else {
                    set x [expr {$strap_x2 + $clear}]
                }
                if {$x != [$box xMin]} {
                    $inst setLocation $x [$box yMin]
                    $inst setPlacementStatus PLACED
                    puts [format "trunk repair: %s of %s moved from x %.2f to %.2f um, clear of the strap" \
                        [$inst getName] $name [microns [$box xMin]] [microns $x]]
                } else {
                    puts "trunk repair: [$inst getName] of $name stands clear of the strap"
                }
                lappend moved [$inst getName]
                lappend shifted $inst
            }
        }
    }
    if {![llength $shifted]} {
        global_route -end_incremental
        break
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $shifted && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_cell_padding
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $shifted {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "trunk repair: [$net getName] routed again from global routes"
            }
        }
    }
    global_route -end_incremental
    hold_trunk_layers
    route_detail $flow_dir/reports/8_trunk_drc.rpt
    set last_round [expr {$round + 4}]
    set narrowed [narrowed_nets]
}

# ---- Checks ------------------------------------------------------------------

# The temporary obstructions are gone, so the router checks the wiring as it
# stands. The full check also lists faults among cells, supplies and
# blockages that the router does not count, and must find no more of them.
set drc_report $flow_dir/reports/8_trunk_drc.rpt
route_detail $drc_report
set markers [router_markers $drc_report]

set narrowed [narrowed_nets]
set left_length 0
dict for {name segments} $narrowed {
    incr left_length [segment_length $segments]
}
puts [format "narrowed trunk segments after %d rounds: %d nets, %.1f um (from %d nets, %.1f um)" \
    $round [dict size $narrowed] [microns $left_length] $start_nets [microns $start_length]]
report_narrowed $narrowed

drt::check_drc -output_file $flow_dir/reports/8_trunk_check_after.rpt
set faults_after [router_markers $flow_dir/reports/8_trunk_check_after.rpt]
set antennas [check_antennas -report_file $flow_dir/reports/8_trunk_antennas.txt]
puts "router markers $markers, antenna violations $antennas,\
    design rule faults $faults_before before and $faults_after after"
if {$faults_after > $faults_before} {
    incr markers [expr {$faults_after - $faults_before}]
}

# ---- Timing ------------------------------------------------------------------

extract_scene_parasitics 8_trunk_repair
report_scene_timing 8_trunk "Timing after the trunk repair: extracted parasitics, clocks propagated"
report_clock_slews 8_trunk
report_clock_pins 8_trunk $clock_eco_aim
# An SRAM clock pin already outside its window before the stage is judged
# by setup and hold at sign-off, so the stage fails only on a new miss.
set keys_before [lmap miss $sram_misses_before {lindex [split $miss :] 0}]
set misses {}
foreach miss [report_sram_clocks 8_trunk] {
    if {[lindex [split $miss :] 0] in $keys_before} {
        puts "SRAM clock outside its window before the stage too: $miss"
    } else {
        lappend misses $miss
    }
}

# Slew and load after the reroutes, against the limits, for the log
set report $flow_dir/reports/8_trunk_violators.txt
file delete -force $report
foreach scene [scene_names] {
    set_mode $scene
    set file [open $report a]
    puts $file "scene $scene"
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

foreach scene [scene_names] {
    lassign [dict get $before $scene] setup_before hold_before
    set setup_after [lindex [scene_slack $scene max] 0]
    set hold_after  [lindex [scene_slack $scene min] 0]
    puts [format "%-14s setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" $scene \
        $setup_before $setup_after $hold_before $hold_after]
    # The reroutes move clock arrivals by a few picoseconds either way (7 ps
    # of setup at the slow corner on run R18's layout), so a loss fails the
    # stage only where it leaves the scene with negative slack.
    foreach side {setup hold} {
        set loss [expr {[set ${side}_before] - [set ${side}_after]}]
        if {$loss > $trunk_slack_tolerance && [set ${side}_after] < 0.0} {
            lappend misses [format "%s %s slack fell by %.3f ns" $scene $side $loss]
        }
    }
}

# Segments still narrowed are left to the trunk listing, which fails on
# them, so that the layout goes on to the finish and sign-off.
if {$markers || $antennas || [llength $misses]} {
    write_db $flow_dir/8_trunk_repair_failed.odb
    error "the trunk repair left $markers router markers, $antennas antenna violations\
        and these timing misses:\n[join $misses \n]"
}
save_stage 8_trunk_repair
