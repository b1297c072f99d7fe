# ==============================================================================
# 11_abstract.tcl  Abstract and constraints of the finished block
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl
source flow/scripts/route_lib.tcl

set views_dir [setting_from_env VIEWS_DIR build/views]
file mkdir $views_dir

load_stage 9_finish
set ::clock_tree_built 1

# ---- Abstract ----------------------------------------------------------------

# Every layer in use is closed over the whole die, since met1 to met4 are
# full of signal wires and the met5 straps are the supply pins.
write_abstract_lef -bloat_occupied_layers $views_dir/scd.lef

# The met5 obstruction is taken out, since met5 holds only the supply straps,
# which are pins, and the chip reaches them on that layer.
set stream [open $views_dir/scd.lef]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set in_obstruction 0
set dropping 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set dropping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set dropping [expr {$layer eq $mesh_layer}]
    }
    if {$dropping} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    error "$views_dir/scd.lef has no $mesh_layer obstruction to take out"
}
set stream [open $views_dir/scd.lef w]
puts -nonewline $stream [join $kept "\n"]
close $stream

# ---- Netlist -----------------------------------------------------------------

# The antenna diodes stay in, since their pin loads belong with the
# parasitics; cells without signal pins are left out.
write_verilog -remove_cells [lsearch -all -inline -not $physical_cells *diode*] $views_dir/scd.v

# ---- Constraints -------------------------------------------------------------

# The constraints are written from the loaded design, one file a mode with
# the slow corner's derates, so that the port budgets name their reference
# pins and nothing is sourced from outside the file.
set timing_role [corner_role $timing_corner]
set corners [list $timing_corner $timing_role]
read_timing_scenes
foreach mode $scene_modes {
    set sdc [expr {$mode eq $timing_mode ? "scd.sdc" : "scd_$mode.sdc"}]
    write_sdc -mode ${mode}_$timing_role $views_dir/$sdc
    puts "constraints of mode $mode written to $views_dir/$sdc"
}
