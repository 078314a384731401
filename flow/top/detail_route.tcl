# rdu_top detailed route and extraction
source flow/platform.tcl
source flow/top/settings.tcl

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports

read_corner_liberty $::env(TILE_VIEW_DIR)
read_db $top_dir/5_1_grt.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $rc_tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Antennas
# The technology LEF has no antenna rules and the kit no diode cell, so the
# check has nothing to find. It is run and reported all the same.
check_antennas -report_file $reports/5_antennas.txt

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/5_antennas.txt

set drc_report [open $reports/5_route_drc.rpt]
set router_violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
set drc_count [open $reports/5_route_drc_count.txt w]
puts $drc_count "router_violations $router_violations"
close $drc_count

write_db $top_dir/5_route.odb
