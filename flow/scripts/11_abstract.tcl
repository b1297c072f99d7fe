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
