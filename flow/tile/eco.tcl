# rdu_tile timing ECO on the routed database
source flow/platform.tcl
source flow/tile/settings.tcl

set eco_leaf_buffer BUFx4_ASAP7_75t_L
set eco_hold_margin 2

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

# Nets whose wires are rebuilt
proc touched_nets {iterms} {
  set nets {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

remove_fillers
global_route -start_incremental
set placed_at {}
foreach inst [$block getInsts] {
  dict set placed_at [$inst getName] [$inst getLocation]
}

# Registers on a clock trunk
# The tree builder hung a few registers straight on nets that drive leaf
# buffers. They are clocked a leaf buffer early, which breaks the port
# register skew, and see the trunk's slew at its far end. Each gets a leaf
# buffer of its own next to its clock pin.
set trunk_registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set drives_buffers 0
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    # clock tree dummy loads drive nothing
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      set drives_buffers 1
    }
  }
  if {$drives_buffers} {
    lappend trunk_registers $clock_pin
  }
}
set changed [touched_nets $trunk_registers]
foreach clock_pin $trunk_registers {
  set name [[$clock_pin getInst] getName]
  lassign [$clock_pin getAvgXY] found x y
  insert_buffer -buffer_cell $eco_leaf_buffer -load_pins [get_pins "[string map {[ \\[ ] \\]} $name]/CLK"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_leaf_[llength $changed] -net_name eco_leaf_clk
  lappend changed [$clock_pin getNet]
  puts "eco: leaf buffer for $name"
}

# Hold
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
set_dont_use $dont_use_cells

detailed_placement
check_placement

# Wires of every net on a new or moved cell are rebuilt.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_at $name] && [dict get $placed_at $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1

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
