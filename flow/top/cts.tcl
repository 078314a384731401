# rdu_top clock trees and timing repair at SS and FF
source flow/platform.tcl
source flow/top/settings.tcl

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
set sdc $::env(TOP_SDC)

read_corner_liberty $::env(TILE_VIEW_DIR)
read_db $top_dir/3_place.odb
set_dont_use $dont_use_cells
read_sdc $sdc
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]

proc place_clock_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  # A net may not share its name with a cell in the netlist.
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Tiles off the register tree
# The builder would put the tiles on one tree with the plane store macros and
# delay the top's registers behind them. They get a tree of their own below.
set tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdu_tile"} {
    set iterm [$inst findITerm clk]
    lappend tile_clock_pins $iterm
    $iterm disconnect
  }
}

# Plane store read clocks behind a buffer each
# A buffer in front of each rclk makes it a register-like sink of the
# register tree, so that each macro is clocked with the registers that feed
# it and that it feeds. The wclk pins stay on the fab_clk tree.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  regexp {g_ram\\?\[(\d+)\\?\]} [$inst getName] -> index
  set iterm [$inst findITerm rclk]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set x [expr {$x < $macro_buffer_west_limit ? $x + $macro_buffer_offset : $x - $macro_buffer_offset}]
  set buffer [place_clock_buffer rclk_buffer_$index $rclk_buffer [expr {$x}] [expr {$y - $macro_buffer_offset}]]
  $iterm disconnect
  $iterm connect [$block findNet rclk_buffer_${index}_net]
  [$buffer findITerm A] connect $net
}
detailed_placement

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

# Clock gates beside their registers
# The placer puts a gate next to its enable logic, up to 200 um from the
# registers that it clocks, and the tree below the gate then crossed a band
# or a channel of the tile array. Each gate moves to the middle of its loads.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  lappend gated_nets [$gated_net getName]
  lassign [centroid $loads] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}
detailed_placement

# Band trees
# The top's own logic lies in three bands around the tile array. Each band
# gets a root buffer of its own, fed from the clk port along the band or down
# the middle column channel, and the builder's tree below it, so that no leaf
# reaches its registers through a channel between tiles.
set array_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdu_tile"} {
    set box [$inst getBBox]
    set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    if {$array_box eq {}} {
      set array_box $edges
    } else {
      set array_box [list [expr {min([lindex $array_box 0], [lindex $edges 0])}] [expr {min([lindex $array_box 1], [lindex $edges 1])}] \
        [expr {max([lindex $array_box 2], [lindex $edges 2])}] [expr {max([lindex $array_box 3], [lindex $edges 3])}]]
    }
  }
}
lassign $array_box array_x0 array_y0 array_x1 array_y1

proc band_of {x y} {
  global array_x0 array_y0 array_x1 array_y1
  set distances [dict create west [expr {$x - $array_x0}] north [expr {$array_y1 - $y}] south [expr {$y - $array_y0}]]
  set nearest west
  dict for {band distance} $distances {
    if {$distance < [dict get $distances $nearest]} {
      set nearest $band
    }
  }
  return $nearest
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set band_sinks [dict create west {} north {} south {}]
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    dict lappend band_sinks [band_of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] $iterm
  }
}

# Feed points, root last. The north band runs under the north macros, the
# west band between the west macros and the array, and the south feed goes
# down the channel between tile columns 1 and 2.
set middle_channel_x [expr {($array_x0 + $array_x1) / 2.0}]
set north_y [expr {$array_y1 + $band_north_offset}]
set west_x [expr {$array_x0 - $band_west_offset}]
set centre_y [expr {($array_y0 + $array_y1) / 2.0}]
set south_y [expr {$array_y0 / 2.0}]
set band_feeds [dict create \
  north [list [list $clock_port_x $north_y]] \
  west [list [list [expr {($clock_port_x + $west_x) / 2.0}] $north_y] [list $west_x $north_y] \
    [list $west_x [expr {($north_y + $centre_y) / 2.0}]] [list $west_x $centre_y]] \
  south [list [list $middle_channel_x [expr {$array_y1 - 100}]] [list $middle_channel_x [expr {$array_y1 - 200}]] \
    [list $middle_channel_x [expr {$array_y1 - 300}]] [list $middle_channel_x $south_y]]]
set band_nets {}
dict for {band feeds} $band_feeds {
  set driver_net $clock_port_net
  set index 0
  foreach location $feeds {
    set name [expr {$index == [llength $feeds] - 1 ? "band_clock_${band}_root" : "band_clock_${band}_$index"}]
    set buffer [place_clock_buffer $name $tile_tree_buffer {*}$location]
    [$buffer findITerm A] connect $driver_net
    set driver_net [$block findNet ${name}_net]
    incr index
  }
  foreach iterm [dict get $band_sinks $band] {
    $iterm disconnect
    $iterm connect $driver_net
  }
  lappend band_nets [$driver_net getName]
  puts "clock: [llength [dict get $band_sinks $band]] sinks in the $band band"
}
detailed_placement

# Register and macro trees
# Only the listed nets get a tree: the band roots, fab_clk and every gated net.
repair_clock_inverters
# The names go in as plain words, since a Tcl list braces those with brackets.
set tree_nets [concat $band_nets [[[$block findBTerm fab_clk] getNet] getName] $gated_nets]
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance

# Tree buffers beside their loads, then long clock wires repaired
# The wires are repaired only once the buffers stand where they drive.
source flow/top/clock_balance.tcl
recentre_clock_buffers
detailed_placement
repair_clock_nets
detailed_placement

# Tile tree
# An H-tree from the clk port to the sixteen tile clock pins, which sit at
# the middle of each tile's north edge. Its buffers stand in the channels
# between tile columns, since the channels between tile rows hold no rows:
# the trunk runs down the middle channel to the array's centre, one branch
# goes to each outer channel, splits there for the north and south halves
# and again for each tile row, and each last buffer drives the pins of the
# two tiles on either side of its channel, 48.6 um away each.
set tile_columns {}
set tile_rows {}
foreach iterm $tile_clock_pins {
  set inst [$iterm getInst]
  regexp {u_tile_r(\d)c(\d)$} [$inst getName] -> row column
  set box [$inst getBBox]
  dict set tile_columns $column [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  lassign [$iterm getAvgXY] found x y
  dict set tile_rows $row [ord::dbu_to_microns $y]
}
proc channel_x {tile_columns west} {
  set left [lindex [dict get $tile_columns $west] 1]
  set right [lindex [dict get $tile_columns [expr {$west + 1}]] 0]
  return [expr {($left + $right) / 2.0}]
}
set middle_x [channel_x $tile_columns 1]
set west_x [channel_x $tile_columns 0]
set east_x [channel_x $tile_columns 2]
set row_y [lmap row {0 1 2 3} {dict get $tile_rows $row}]
set north_y [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2.0}]
set south_y [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2.0}]
set centre_y [expr {($north_y + $south_y) / 2.0}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [ord::dbu_to_microns [$port_box yMin]]

set tile_tree [list \
  root [list $middle_x [expr {$port_y - $tile_tree_root_offset}]] port \
  trunk [list $middle_x [expr {($port_y + $centre_y) / 2.0}]] root \
  centre [list $middle_x $centre_y] trunk \
  west [list $west_x $centre_y] centre \
  east [list $east_x $centre_y] centre]
foreach side {west east} {
  set x [set ${side}_x]
  lappend tile_tree ${side}_north [list $x $north_y] $side ${side}_south [list $x $south_y] $side
  foreach row {0 1 2 3} {
    lappend tile_tree ${side}_row$row [list $x [lindex $row_y $row]] ${side}_[expr {$row < 2 ? "north" : "south"}]
  }
}
foreach {node location parent} $tile_tree {
  set buffer [place_clock_buffer tile_clock_$node $tile_tree_buffer {*}$location]
  if {$parent eq "port"} {
    [$buffer findITerm A] connect $clock_port_net
  } else {
    [$buffer findITerm A] connect [$block findNet tile_clock_${parent}_net]
  }
}
foreach iterm $tile_clock_pins {
  regexp {u_tile_r(\d)c(\d)$} [[$iterm getInst] getName] -> row column
  set side [expr {$column < 2 ? "west" : "east"}]
  $iterm connect [$block findNet tile_clock_${side}_row${row}_net]
}
detailed_placement

# Latency balance between the tiles and the top's registers
# The band roots are first brought level, and then each group of registers
# (behind one clock gate, or on one net of a band tree) and the tile tree
# are brought to one target with delay buffers, one for every 17 ps or so at
# SS. The groups' own trees differ by up to 90 ps, as the registers directly
# on a band tree have no gate and no tree below it, so a balance by band
# left the sequencer's registers up to 90 ps early.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1

balance_band_roots $delay_buffer $delay_buffer_step {
  detailed_placement
  estimate_parasitics -placement
}
balance_clock_groups clk $::env(TILE_VIEW_DIR) $delay_buffer $delay_buffer_steps {
  detailed_placement
  estimate_parasitics -placement
} $reports/4_cts_clock_groups.txt

# fab_clk, whose own builder's chain is tapped first
trim_delay_chain fab_clk $fab_chain_step
estimate_parasitics -placement
balance_clock_groups fab_clk $::env(TILE_VIEW_DIR) $delay_buffer $delay_buffer_steps {
  detailed_placement
  estimate_parasitics -placement
} $reports/4_cts_fab_clock_groups.txt

# Port budgets against the built trees
# The SDC measures the registers' mean clock arrival only once this is set, so
# it is read again here, ahead of any repair.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trees at each corner
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1 > $reports/4_cts_skew_$corner.txt
  report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1 >> $reports/4_cts_skew_$corner.txt
  report_clock_latency -scenes $corner -digits 1 > $reports/4_cts_latency_$corner.txt
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $reports/4_cts_latency_$corner.txt
}

# Rising clock arrival at the macro and tile clock pins, late (SS) and early (FF)
proc report_macro_clock_arrivals {file_name} {
  set out [open $file_name w]
  puts $out [format "%-48s %8s %8s" pin late_ps early_ps]
  foreach pin [get_pins -hierarchical {*/clk */rclk */wclk}] {
    set vertex [lindex [$pin vertices] 0]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    puts $out [format "%-48s %8.1f %8.1f" [get_full_name $pin] [expr {$late * 1e12}] [expr {$early * 1e12}]]
  }
  close $out
}
report_worst_slack -max -digits 1 > $reports/4_cts_pre_repair.txt
report_worst_slack -min -digits 1 >> $reports/4_cts_pre_repair.txt
report_tns -digits 1 >> $reports/4_cts_pre_repair.txt
report_macro_clock_arrivals $reports/4_cts_macro_clock_pins.txt

# Electrical repair
# After the tree, the enable and test-enable nets of clock gates had up to
# 1.7 ns of slew at SS. scan_en is freed here too, since repair skips a
# constant net.
# The trees are kept out of it: repair_design had put the registers of a
# band root's net behind its own buffers, 360 ps early.
set clock_nets [clock_tree_nets]
set_dont_touch $clock_nets
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# Timing repair
# scan_en is freed for hold repair, so that the chains' hold paths, which
# only the shift mode times, are repaired in the same pass. Gate cloning is
# off, because it cloned a band root buffer and took three registers off
# their tree, 360 ps early.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
unset_dont_touch $clock_nets

detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# Reports
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold_paths.txt
report_tns -digits 1 > $reports/4_cts_timing.txt
report_wns -digits 1 >> $reports/4_cts_timing.txt
report_worst_slack -max -digits 1 >> $reports/4_cts_timing.txt
report_worst_slack -min -digits 1 >> $reports/4_cts_timing.txt

# Hold with the chains timed
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1 > $reports/4_cts_scan_hold.txt
set_case_analysis 0 [get_ports scan_en]

report_clock_skew -setup -scenes slow -digits 1 > $reports/4_cts_skew_repaired.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/4_cts_skew_repaired.txt
report_macro_clock_arrivals $reports/4_cts_macro_clock_pins_repaired.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
tee -quiet -file $reports/4_cts_area.txt {report_design_area}
report_cell_usage -file $reports/4_cts_cells.txt

write_db $top_dir/4_cts.odb
