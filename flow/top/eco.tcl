# rdu_top timing ECO on the routed database
source flow/platform.tcl
source flow/top/settings.tcl
source flow/top/clock_balance.tcl

# The margin: three scan links repaired to +5 ps here came out of the
# reroute at -3.1 ps at FF (ECO trial on signoff_1's routed top).
set eco_hold_margin 10
set eco_setup_margin 20

# Hold is repaired with SLVT buffers. On a sequencer input the window is
# narrow: at SS the port budget counts from the reference register's late
# clock and the capture register's early clock, about 90 ps apart on 580 ps
# of tree, and at FF the other way round. A buffer's fall delay at FF against
# its fall at SS is 0.455 for BUFx2 RVT and 0.556 for SLVT (Liberty, chain
# of six, 20 ps in), so each ps of hold bought at FF costs 2.2 ps of setup at
# SS in RVT and 1.8 in SLVT. The ECO trial's six RVT buffers on seq_mask[21]
# left hold at FF +21 ps (a session on sign-off's parasitics) and setup at
# SS -11.3 ps (sign-off's slack check).
# No hold cell is used: an HB4xp67 adds 63 ps at SS, and one on seq_mask[11]
# took setup to -23.3 ps after the reroute (ECO trial with hold cells).
set eco_hold_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports

read_corner_liberty $::env(TILE_VIEW_DIR)
read_db $top_dir/6_final.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
source $rc_tcl
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/6_final.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds when it is read. Read before the parasitics, it picked
# a register 34 ps later at SS than sign-off did, so the sequencer inputs were
# repaired against the wrong edge (run signoff_1).
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]

report_worst_slack -max -digits 1 > $reports/7_eco_before.txt
report_worst_slack -min -digits 1 >> $reports/7_eco_before.txt

remove_fillers
global_route -start_incremental

# Setup by Vt swaps and sizing, without new buffers
set clock_nets [clock_tree_nets]
set_dont_touch $clock_nets
repair_timing -setup -setup_margin 0 -match_cell_footprint -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal

# Hold with SLVT buffers
# scan_en is freed, so that the chains' links are repaired too.
unset_case_analysis [get_ports scan_en]
set_dont_use {BUF*_ASAP7_75t_* HB*_ASAP7_75t_*}
unset_dont_use $eco_hold_buffers
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2

# The repair above stopped at -11 ps on sequencer inputs whose endpoints
# still had 50 to 60 ps of setup. One more pass may take setup, and sizing
# gives it back below.
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 -allow_setup_violations
unset_dont_use {BUF*_ASAP7_75t_* HB*_ASAP7_75t_*}
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports scan_en]

# The reroute below took 14 to 23 ps of setup from the sequencer inputs in
# the ECO trials, so the sizing after the hold passes keeps a margin.
repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal
unset_dont_touch $clock_nets

# With every routed cell locked, the legaliser found no room for 56 new and
# resized cells, so their neighbours may move.
detailed_placement
check_placement
global_route -end_incremental

# Detailed route from the guides
# Rerouting only the nets on new or moved cells stopped with DRT-1231 (a
# scan enable pin without an access point) in the second iteration, as in the
# tile's first ECO, so every signal wire is rerouted from the global route's
# guides, as the tile's ECO does.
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
  error "rdu_top has unrouted nets after the ECO"
}

write_db $top_dir/7_eco.odb
write_def $top_dir/7_eco.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $top_dir/7_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/7_eco.spef
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/7_eco_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $reports/7_eco_hold_paths.txt
report_tns -digits 1 > $reports/7_eco_timing.txt
report_worst_slack -max -digits 1 >> $reports/7_eco_timing.txt
report_worst_slack -min -digits 1 >> $reports/7_eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
report_cell_usage -file $reports/7_eco_cells.txt
