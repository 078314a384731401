# rdu_top fill, final checks and views
source flow/platform.tcl
source flow/top/settings.tcl

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports

read_corner_liberty $::env(TILE_VIEW_DIR)
read_db $top_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $rc_tcl

# Fill
filler_placement $fill_cells
check_placement
global_connect

# Final checks
check_antennas -report_file $reports/6_antennas.txt
if {![design_is_routed -verbose]} {
  error "rdu_top has unrouted nets"
}

# Views
# The database and DEF are written before extraction, which drops the
# router's patches from the session.
write_db $top_dir/6_final.odb
write_def $top_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $top_dir/6_final.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/6_final.spef
}

foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1 > $reports/6_final_skew_$corner.txt
  report_clock_latency -scenes $corner -digits 1 > $reports/6_final_latency_$corner.txt
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_final_hold_paths.txt
report_tns -digits 1 > $reports/6_final_timing.txt
report_worst_slack -max -digits 1 >> $reports/6_final_timing.txt
report_worst_slack -min -digits 1 >> $reports/6_final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
tee -quiet -file $reports/6_final_area.txt {report_design_area}
report_cell_usage -file $reports/6_final_cells.txt
