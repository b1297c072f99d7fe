# ==============================================================================
# clock_regions.tcl  Clock arrival at register clock pins by region
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl

set stage      [setting_from_env CLOCK_STAGE 9_finish]
set roles      [setting_from_env CLOCK_CORNERS slow]
set mode       func
set clock_name clk

# ---- Database ----------------------------------------------------------------

if {![regexp {^(\d+)_\w+$} $stage -> stage_number]} {
    error "stage '$stage' is not a flow stage name such as 9_finish"
}
if {$stage_number < 6} {
    error "stage $stage comes before the clock tree"
}
if {![file exists $flow_dir/$stage.odb]} {
    error "no database $flow_dir/$stage.odb"
}
load_stage $stage
if {[ord::get_db_block] eq "NULL"} {
    error "$flow_dir/$stage.odb holds no block"
}

# ---- Regions -----------------------------------------------------------------

set plan_file $flow_dir/floorplan.json
if {![file exists $plan_file]} {
    error "no floorplan record $plan_file"
}

# The place-and-route program has no JSON package, so Python flattens the
# record into a Tcl dictionary.
set reader {
import json, sys
plan = json.load(open(sys.argv[1]))
def bands(key):
    return " ".join("{{%s} %r %r}" % (band["name"], band["from"], band["to"]) for band in plan[key])
print("core {%s}" % " ".join(map(repr, plan["core"])))
print("court {%s}" % " ".join(map(repr, plan["court"])))
print("channels {%s}" % bands("channels"))
print("gaps {%s}" % bands("gaps"))
print("slots {%s}" % " ".join(plan["slots"]))
}
if {[catch {exec [setting_from_env PYTHON python3] -c $reader $plan_file} plan]} {
    error "cannot read $plan_file: $plan"
}
lassign [dict get $plan core] core_x1 core_y1 core_x2 core_y2
set gaps     [lsort -real -index 1 [dict get $plan gaps]]
set channels [dict get $plan channels]
if {![llength $gaps] || ![llength $channels]} {
    error "$plan_file lists no gaps or no channels"
}

# Region boxes in order of precedence. The east gap holds the queue band,
# which runs the full core height, so it takes the corners of the edge
# channels. The other channels run the full width and the other gaps fill
# the rows between them.
set band [lindex $gaps end]
set regions [list [list court {*}[dict get $plan court]]]
lappend regions [list "[lindex $band 0] (band)" [lindex $band 1] $core_y1 [lindex $band 2] $core_y2]
foreach channel $channels {
    lassign $channel name from to
    lappend regions [list $name $core_x1 $from [lindex $band 1] $to]
}
foreach gap [lrange $gaps 0 end-1] {
    lassign $gap name from to
    lappend regions [list $name $from $core_y1 $to $core_y2]
}

proc region_of {x y} {
    foreach region $::regions {
        lassign $region name x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return $name
        }
    }
    return ""
}

# ---- Timing ------------------------------------------------------------------

set scenes {}
foreach role $roles {
    set corner ""
    foreach {name corner_role} $corners {
        if {$corner_role eq $role} {
            set corner $name
        }
    }
    if {$corner eq ""} {
        error "corner role '$role' is not in the corners table"
    }
    dict set scenes ${mode}_$role [list $corner $role]
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__${corner}.lib
}
read_liberty $sram_lib

dict for {scene corner_and_role} $scenes {
    set corner [lindex $corner_and_role 0]
    set_mode $scene
    define_scene $scene -mode $scene \
        -liberty [list $cell_lib_dir/sky130_fd_sc_hd__${corner}.lib $sram_lib]
}
set ::clock_tree_built 1
dict for {scene corner_and_role} $scenes {
    lassign $corner_and_role ::SIGNOFF_CORNER ::SIGNOFF_ROLE
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $scene $constraints_dir/$mode.sdc
}

# ---- Clock pins --------------------------------------------------------------

# Late arrival at a pin from the rising clock edge, rising or falling with the
# inverters on the way, or "" if the clock does not reach it
proc late_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set pattern "\\($::clock_name \\^\\) r \\S+:(\\S+) f \\S+:(\\S+)"
    if {![regexp $pattern $text -> rise fall]} {
        return ""
    }
    foreach time [list $rise $fall] {
        if {[string is double -strict $time]} {
            return $time
        }
    }
    return ""
}

# Buffers, inverters and clock gates between the clock port and a net
set net_levels [dict create]
proc clock_levels {net} {
    set chain {}
    set level ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::net_levels $name]} {
            set level [dict get $::net_levels $name]
            break
        }
        if {[llength [$net getBTerms]]} {
            set level 0
            dict set ::net_levels $name 0
            break
        }
        lappend chain $name
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp -- $::clock_gate_pattern $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp -- $::clock_pass_pattern $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    if {$level eq ""} {
        return ""
    }
    foreach name [lreverse $chain] {
        incr level
        dict set ::net_levels $name $level
    }
    return $level
}

set sinks {}
set srams {}
set other_clock 0
foreach pin [all_registers -clock_pins] {
    set iterm  [sta::sta_to_db_pin $pin]
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set level  [clock_levels [$iterm getNet]]
    if {$master eq $sram_master} {
        if {[[$iterm getMTerm] getName] eq "clk0"} {
            set slot [sram_slot [$inst getName]]
            if {$slot eq ""} {
                error "SRAM [$inst getName] has no slot in its name"
            }
            lappend srams [list $slot $pin $level]
        }
        continue
    }
    if {[clock_root $inst] ne $clock_name} {
        incr other_clock
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend sinks [list [region_of $x $y] $pin $level]
}
if {![llength $sinks]} {
    error "no register clock pin is driven from $clock_name"
}
if {[llength $srams] != [llength [dict get $plan slots]]} {
    error "[llength $srams] SRAM clk0 pins for [llength [dict get $plan slots]] slots in $plan_file"
}

# ---- Parasitics --------------------------------------------------------------

# A stage without a SPEF of its own takes the last one written before it,
# since the finish stage adds fill and no wires. Stage names sort in flow
# order.
proc spef_stage {corner} {
    set found ""
    foreach path [lsort -dictionary [glob -nocomplain $::flow_dir/spef/*_$corner.spef]] {
        set name [string range [file tail $path] 0 end-[string length "_$corner.spef"]]
        if {[lindex [lsort -dictionary [list $name $::stage]] 0] eq $name} {
            set found $name
        }
    }
    return $found
}

set sources {}
set estimated 0
dict for {scene corner_and_role} $scenes {
    set corner [lindex $corner_and_role 0]
    set spef_from [spef_stage $corner]
    if {$spef_from eq ""} {
        lappend sources "$scene estimated from placement"
        set estimated 1
        continue
    }
    set spef $flow_dir/spef/${spef_from}_$corner.spef
    if {[catch {read_spef -corner $scene $spef} message]} {
        error "cannot read $spef: $message"
    }
    lappend sources "$scene from [file tail $spef]"
}
if {$estimated} {
    source $rc_script
    estimate_parasitics -placement
}

# Drivers left without parasitics would time as bare pins, so any on a clock
# net stops the report.
set clock_drivers {}
dict for {name level} $net_levels {
    set net [[ord::get_db_block] findNet $name]
    if {$level == 0} {
        foreach bterm [$net getBTerms] {
            lappend clock_drivers [$bterm getName]
        }
    } else {
        set driver [net_driver $net]
        lappend clock_drivers [[$driver getInst] getName]/[[$driver getMTerm] getName]
    }
}
dict for {scene corner_and_role} $scenes {
    set_mode $scene
    with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        error "the parasitic annotation report of $scene cannot be read"
    }
    set bare {}
    foreach {-> name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
        if {[string map {\\ {}} $name] in $clock_drivers} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] clock drivers have no parasitics in $scene, as [lrange $bare 0 4]"
    }
}

# ---- Arrival by region -------------------------------------------------------

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc offset_from_court {time} {
    if {$::court_mean eq ""} {
        return "-"
    }
    return [format %+.3f [expr {$time - $::court_mean}]]
}

set row_format "%-22s %9s %8s %8s %8s %8s %7s"
set header [format $row_format region registers min mean max "vs court" levels]
set lines {}
set empty {}
set failures {}

dict for {scene corner_and_role} $scenes {
    set arrivals [dict create]
    set levels   [dict create]
    set unclocked {}
    foreach sink $sinks {
        lassign $sink region pin level
        set time [late_arrival $pin $scene]
        if {$time eq ""} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        if {$region eq ""} {
            set region "outside every region"
        }
        dict lappend arrivals $region $time
        dict lappend levels $region $level
    }
    if {[llength $unclocked]} {
        lappend failures "$scene: [llength $unclocked] register clock pins of $clock_name have no arrival, as [lrange $unclocked 0 2]"
    }

    if {![dict exists $arrivals court]} {
        lappend failures "$scene: the court holds no register of $clock_name"
        set court_mean ""
    } else {
        set court_mean [lindex [summary [dict get $arrivals court]] 1]
    }

    lappend lines "" "$scene, late arrival from the rising edge of $clock_name (ns)" "" $header
    set names [lmap region $regions { lindex $region 0 }]
    if {[dict exists $arrivals "outside every region"]} {
        lappend names "outside every region"
        lappend failures "$scene: [llength [dict get $arrivals {outside every region}]] registers lie outside every region of $plan_file"
    }
    foreach name $names {
        if {![dict exists $arrivals $name]} {
            lappend lines [format "%-22s %9s" $name "none"]
            lappend empty $name
            continue
        }
        set values [dict get $arrivals $name]
        lassign [summary $values] low mean high
        set offset [offset_from_court $mean]
        set depth [lsort -integer -unique [lsearch -all -inline -not [dict get $levels $name] {}]]
        set depth_range [lindex $depth 0]
        if {[llength $depth] > 1} {
            set depth_range [lindex $depth 0]-[lindex $depth end]
        }
        lappend lines [format $row_format $name [llength $values] \
            [format %.3f $low] [format %.3f $mean] [format %.3f $high] $offset $depth_range]
    }

    lappend lines "" [format "%-22s %9s %8s %8s %7s" "SRAM clk0" "" arrival "vs court" levels]
    foreach sram [lsort -index 0 $srams] {
        lassign $sram slot pin level
        set time [late_arrival $pin $scene]
        if {$time eq ""} {
            lappend failures "$scene: $clock_name does not reach [get_full_name $pin]"
            lappend lines [format "%-22s %9s %8s" $slot "" "none"]
            continue
        }
        set offset [offset_from_court $time]
        lappend lines [format "%-22s %9s %8.3f %8s %7s" $slot "" $time $offset [expr {$level eq "" ? "-" : $level}]]
    }
}

# ---- Report ------------------------------------------------------------------

set title "Clock arrival at the register clock pins of $clock_name by region, $stage"
set notes [list \
    "parasitics: [join $sources {, }]" \
    "left out: $other_clock registers of other clocks" \
    "Each register counts in the region that holds the centre of its cell. Levels are the buffers, inverters and clock gates between the port and the pin."]
if {[llength $empty]} {
    lappend notes "regions with no register: [join [lsort -unique $empty] {, }]"
}

file mkdir $flow_dir/reports
set report $flow_dir/reports/${stage}_clock_regions.txt
set file [open $report w]
puts $file [join [concat [list $title] $notes $lines] "\n"]
if {[llength $failures]} {
    puts $file "\nFAILED\n[join $failures "\n"]"
}
close $file
puts [join [concat [list $title] $notes $lines] "\n"]
puts "report: $report"

if {[llength $failures]} {
    error "clock regions: [join $failures {; }]"
}
