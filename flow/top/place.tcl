# rdu_top repair and detailed placement
source flow/platform.tcl

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports

read_platform_liberty SS
read_liberty $macro_liberty
read_liberty $::env(TILE_LIBERTY)
read_db $top_dir/3_1_global_place.odb
set_dont_use $dont_use_cells
read_sdc $::env(TOP_SDC)

# The functional mode holds scan_en at 0, and repair skips a constant net.
# Freed here with no input delay, its 6,700 loads are buffered for slew only.
unset_case_analysis [get_ports scan_en]

source $rc_tcl
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These values of the extraction rules are kept in the database.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Electrical repair
# SLVT stays out until timing repair, which alone may use it.
set_dont_use {*_ASAP7_75t_SL}
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 2 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# One tie cell a block
# Tie fanout repair gave each of the 1,024 write-mask pins of the plane store
# macros and each of the 768 flag inputs of the north tile row a cell of its
# own. A tie output has no slew and a block's pins lie along one edge, so one
# tie cell of each value serves a macro or a tile.
set block [ord::get_db_block]
set tie_masters [list [lindex $tie_low_cell 0] [lindex $tie_high_cell 0]]
set removed_ties 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ni [list [file rootname [file tail $macro_lef]] rdu_tile]} {
    continue
  }
  set kept [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set tie NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [[[$candidate getInst] getMaster] getName] in $tie_masters} {
        set tie [$candidate getInst]
      }
    }
    if {$tie eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set value [[$tie getMaster] getName]
    if {![dict exists $kept $value]} {
      dict set kept $value $net
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $kept $value]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed_ties
  }
}
puts "ties: $removed_ties tie cells on macro and tile pins removed"
detailed_placement
estimate_parasitics -placement

# Timing repair
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100

# Timing repair leaves a few long nets over the tiles beyond the slew limit,
# where no buffer can stand, so a second electrical pass sizes their drivers.
repair_design
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# Reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $reports/3_place_endpoints.txt
report_tns -digits 1 > $reports/3_place_timing.txt
report_wns -digits 1 >> $reports/3_place_timing.txt
report_worst_slack -max -digits 1 >> $reports/3_place_timing.txt
report_worst_slack -min -digits 1 >> $reports/3_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_design_area > $reports/3_place_area.txt
report_cell_usage -file $reports/3_place_cells.txt

write_db $top_dir/3_place.odb
