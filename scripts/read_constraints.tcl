# ===========================================================================
# read_constraints.tcl : record derates, limits and clocks an SDC sets
# ===========================================================================

# Run in sta with CHECK_NETLIST, CHECK_SDC, CHECK_LIBS, CHECK_OUT and the
# SIGNOFF_MODE, SIGNOFF_CORNER and SIGNOFF_ROLE variables in the environment.

foreach name {CHECK_NETLIST CHECK_SDC CHECK_LIBS CHECK_OUT SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    if {![info exists ::env($name)]} {
        puts stderr "read_constraints.tcl: $name is not set"
        exit 2
    }
}
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::$name $::env($name)
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

if {[catch {
    foreach library $::env(CHECK_LIBS) { read_liberty $library }
    read_verilog $::env(CHECK_NETLIST)
    link_design scd
} message]} {
    puts stderr "read_constraints.tcl: cannot load the design: $message"
    exit 2
}

# ---------------------------------------------------------------------------
# Recorders
# ---------------------------------------------------------------------------

# Each command that stores a derate, limit or uncertainty is renamed, and a
# procedure of the old name notes its arguments before it passes them on.
set records {}

proc record {kind args} {
    lappend ::records [list $kind {*}$args]
}

proc wrap {command recorder} {
    rename ::sta::$command ::sta::original_$command
    proc ::sta::$command {args} [format {
        %s {*}$args
        ::sta::original_%s {*}$args
    } $recorder $command]
}

proc object_name {object} { return [sta::get_full_name $object] }

wrap set_timing_derate_cmd       {apply {{type path edge side value} { record derate design "" $type $path $edge $side $value }}}
wrap set_timing_derate_cell_cmd  {apply {{cell type path edge side value} { record derate lib_cell [sta::get_name $cell] $type $path $edge $side $value }}}
wrap set_timing_derate_inst_cmd  {apply {{inst type path edge side value} {
    record instance [object_name $inst] [get_property $inst ref_name]
    record derate instance [object_name $inst] $type $path $edge $side $value
}}}
wrap set_timing_derate_net_cmd   {apply {{net path edge side value} { record derate net [object_name $net] net_delay $path $edge $side $value }}}
wrap unset_timing_derate_cmd     {apply {{} { record unset_derate }}}
wrap set_slew_limit_clk          {apply {{clock edge path side value} { record slew clock [sta::get_name $clock] $path $edge $side [sta::time_sta_ui $value] }}}
wrap set_slew_limit_cell         {apply {{cell side value} { record slew cell [sta::get_name $cell] "" rise_fall $side [sta::time_sta_ui $value] }}}
wrap set_slew_limit_port         {apply {{port side value} { record slew port [object_name $port] "" rise_fall $side [sta::time_sta_ui $value] }}}
wrap set_clock_uncertainty_clk   {apply {{clock side value} { record uncertainty clock [sta::get_name $clock] $side [sta::time_sta_ui $value] }}}
wrap set_clock_uncertainty_pin   {apply {{pin side value} { record uncertainty pin [object_name $pin] $side [sta::time_sta_ui $value] }}}
wrap set_inter_clock_uncertainty {apply {{from from_edge to to_edge side value} { record uncertainty between "[sta::get_name $from] [sta::get_name $to]" $side [sta::time_sta_ui $value] }}}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

if {[catch { read_sdc $::env(CHECK_SDC) } message]} {
    puts stderr "read_constraints.tcl: cannot read $::env(CHECK_SDC): $message"
    exit 2
}

foreach clock [all_clocks] {
    record clock [get_name $clock] [get_property $clock period]
}
set top_cell [[sta::top_instance] cell]
record design [sta::get_name $top_cell]
foreach instance [get_cells *] {
    set cell [get_property $instance ref_name]
    if {![info exists used($cell)]} {
        set used($cell) 1
        record used $cell
    }
    if {[string match sky130_sram_* $cell]} {
        record macro [object_name $instance] $cell
    }
}

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set stream [open $::env(CHECK_OUT) w]
puts $stream "\["
set separator " "
foreach entry $records {
    set words [lmap word $entry {
        expr {[string is double -strict $word] ? $word : [json_string $word]}
    }]
    puts $stream "$separator\[[join $words {, }]\]"
    set separator ","
}
puts $stream "\]"
close $stream
