# rdu_top global route
source flow/platform.tcl
source flow/top/settings.tcl

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports

read_corner_liberty $::env(TILE_VIEW_DIR)
read_db $top_dir/4_cts.odb
source flow/top/clock_balance.tcl
remove_unloaded_clock_buffers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Global route
# Overflow is allowed here, so that the congestion report and the picture
# show where it is.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_1_grt_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_before_repair.txt

# Latency balance on global-route parasitics
# The balance after the tree counts clock wires on M5, and the routed trees
# then left the tiles' registers 135 ps after the top's. It is taken again
# here, group by group, with the layers that the router chose.
# The buffer insertion legalises its cell, which crashes (SIGFPE) unless the
# detailed placer has run in this session.
detailed_placement
global_route -start_incremental
foreach clock {clk fab_clk} {
  balance_clock_groups $clock $::env(TILE_VIEW_DIR) $delay_buffer $delay_buffer_steps {
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
  } $reports/5_1_grt_${clock}_groups.txt
}
buffer_far_clock_pins $delay_buffer $far_clock_pin_distance
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
report_clock_skew -setup -scenes slow -digits 1 > $reports/5_1_grt_skew_balanced.txt

# Repair on global-route parasitics
# scan_en is freed for the electrical and hold repairs, as after the tree,
# since repair_design skips a constant net and left clock gate enables at up
# to 337 ps of slew. The clock trees are kept out of it, as after the tree.
set clock_nets [clock_tree_nets]
set_dont_touch $clock_nets
# The slew margin: four pins that met the limit here came out of detailed
# routing at up to 379 ps against 320 ps at SS (run signoff_1), among them a
# clock gate's enable. Repaired after detailed routing instead, in the ECO,
# repair_design left wire-load estimates in the session.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch $clock_nets
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt -allow_congestion
estimate_parasitics -global_routing

# Reports
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_hold_paths.txt
report_tns -digits 1 > $reports/5_1_grt_timing.txt
report_wns -digits 1 >> $reports/5_1_grt_timing.txt
report_worst_slack -max -digits 1 >> $reports/5_1_grt_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_timing.txt
report_clock_skew -setup -scenes slow -digits 1 > $reports/5_1_grt_skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/5_1_grt_skew.txt
report_wire_length -global_route -summary > $reports/5_1_grt_wire_length.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt

write_db $top_dir/5_1_grt.odb

# Congestion picture, from the router's grid in this session
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $reports/top_congestion.png
