# rdu_tile hold ECO on the routed database
source flow/platform.tcl
source flow/tile/settings.tcl

set eco_hold_margin 5

set tile_dir $::env(TILE_DIR)
set reports $tile_dir/reports

read_corner_liberty
read_db $tile_dir/6_final.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $rc_tcl
foreach corner {slow fast} {
  read_spef -corner $corner $tile_dir/6_final.spef
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

# Hold
# scan_en is freed, as in the flow, so that the chains' links are repaired too.
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement

global_route -end_incremental

# Detailed route from the guides
# Rerouting only the nets on new or moved cells stopped with DRT-1231 after
# 1.5 hours (run tile_eco_1): a new cell took the only access point of a pin
# whose net kept its wires. Every signal wire is rerouted from the global
# route's guides instead, which takes about as long as the first detailed
# route.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted"
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
set drc_report [open $reports/7_eco_drc.rpt]
set router_violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "eco: $router_violations router violations"

filler_placement $fill_cells
check_placement
global_connect
if {![design_is_routed -verbose]} {
  error "rdu_tile has unrouted nets after the ECO"
}

write_db $tile_dir/7_eco.odb
write_def $tile_dir/7_eco.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $tile_dir/7_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_dir/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $tile_dir/7_eco.spef
}
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $reports/7_eco_hold_paths.txt
report_tns -digits 1 > $reports/7_eco_timing.txt
report_worst_slack -max -digits 1 >> $reports/7_eco_timing.txt
report_worst_slack -min -digits 1 >> $reports/7_eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
report_cell_usage -file $reports/7_eco_cells.txt
