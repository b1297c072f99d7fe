# ==============================================================================
# 11_views.tcl  Timing model and parasitics of one corner
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl
source flow/scripts/route_lib.tcl

set views_dir   [setting_from_env VIEWS_DIR build/views]
set view_corner [setting_from_env VIEWS_CORNER ""]
if {$view_corner eq ""} {
    error "VIEWS_CORNER names no corner"
}
file mkdir $views_dir

load_stage 9_finish
set ::clock_tree_built 1

# ---- One corner --------------------------------------------------------------

# Only this corner's libraries are loaded, so that the fast view can never
# take the slow corner's clock-to-output and hide hold misses at the top.
set view_role [corner_role $view_corner]
set corners [list $view_corner $view_role]
set scene_modes [list $timing_mode]
set scene ${timing_mode}_$view_role

# ---- Constraints without the driver ------------------------------------------

# A driving cell on the ports can be counted into every arc of the model, so
# the model is made from a run-time copy of the constraints without it. The
# grade change is sourced from beside the copy, with the role that
# read_scene_constraints sets.
set source_dir $constraints_dir
set constraints_dir $flow_dir/views/constraints_$view_corner
file mkdir $constraints_dir
file copy -force $source_dir/grade_change.tcl $constraints_dir/grade_change.tcl

set input [open $source_dir/$timing_mode.sdc]
set output [open $constraints_dir/$timing_mode.sdc w]
set dropped 0
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
if {!$dropped} {
    error "$source_dir/$timing_mode.sdc has no set_driving_cell line to leave out"
}
puts "$dropped set_driving_cell lines left out of $constraints_dir/$timing_mode.sdc"

read_timing_scenes

# ---- Parasitics --------------------------------------------------------------

extract_scene_parasitics 11_views
file rename -force $flow_dir/spef/11_views_$view_corner.spef $views_dir/scd_$view_corner.spef

# ---- Timing model ------------------------------------------------------------

report_checks -scenes $scene -path_delay max -format end -group_path_count 5
report_checks -scenes $scene -path_delay min -format end -group_path_count 5
write_timing_model -scene $scene -library_name scd_$view_corner -cell_name scd \
    $views_dir/scd_$view_corner.lib
puts "timing model of $view_corner written to $views_dir/scd_$view_corner.lib"
