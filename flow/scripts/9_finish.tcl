# ==============================================================================
# 9_finish.tcl  Fill, supply connections and the final views
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl

load_stage 8_trunk_repair
read_timing_views $timing_corner

# ---- Fill --------------------------------------------------------------------

filler_placement $fill_cells
add_global_connection -net $power_net -pin_pattern $power_pins -power
add_global_connection -net $ground_net -pin_pattern $ground_pins -ground
global_connect
file mkdir $flow_dir/reports
check_placement -verbose -report_file_name $flow_dir/reports/9_check_placement.txt

# ---- Views -------------------------------------------------------------------

save_stage 9_finish
write_def $flow_dir/final.def
write_verilog -remove_cells $physical_cells $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_physical.v
