# rdu_tile clock tree and timing repair at SS and FF
source flow/platform.tcl
source flow/tile/settings.tcl
source flow/scan_stitch.tcl

set tile_dir $::env(TILE_DIR)
set reports $tile_dir/reports
set sdc $::env(TILE_SDC)

read_corner_liberty
read_db $tile_dir/3_place.odb
set_dont_use $dont_use_cells
read_sdc $sdc
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# Element clock gates
# Each element gate clocks 16 registers. Sized up, it drives them without a
# tree of its own. The builder gave each such net two or three BUFx12f, 900
# in all, which cost 7% of the tile's area. ICGx3 left 354 clock pins over
# 50 ps of slew at TT after the tree, ICGx5 none over 45 ps.
set element_gate_cell ICGx5_ASAP7_75t_R
set root_gates {u_root_gate.u_icg u_input_gate.u_icg}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [$inst getName] ni $root_gates} {
    $inst swapMaster [[ord::get_db] findMaster $element_gate_cell]
  }
}

# Trees below the two root gates only
set tree_nets {}
foreach name $root_gates {
  lappend tree_nets [[[[$block findInst $name] findITerm GCLK] getNet] getName]
}
repair_clock_inverters
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets
set_propagated_clock [all_clocks]

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc clock_sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

set buffer_count 0
proc put_behind_buffer {iterms master} {
  global buffer_count
  insert_buffer -buffer_cell $master -load_pins [sta_pins $iterms] -location [centroid $iterms] \
    -buffer_name clock_leaf_$buffer_count -net_name clock_leaf_net_$buffer_count
  incr buffer_count
}

# Every net of the trees below the root gates
proc tree_nets_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[tree_nets_below $output]
      }
    }
  }
  return $nets
}

# Sinks on a trunk
# The builder hangs some registers and gates straight on nets that also drive
# buffers. They are clocked a buffer early and see the trunk's slew at its far
# end, so each such group gets a leaf buffer of its own.
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set trunk_groups 0
foreach name $tree_nets {
  foreach net [tree_nets_below [$block findNet $name]] {
    set sinks [clock_sink_pins $net]
    if {[llength $sinks] > 0} {
      set buffers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
          incr buffers
        }
      }
      if {$buffers > 0} {
        put_behind_buffer $sinks $clock_leaf_buffer
        incr trunk_groups
      }
    }
  }
}
puts "clock: $trunk_groups sink groups taken off trunk nets"
detailed_placement
estimate_parasitics -placement

# Balance
# Registers are grouped by the net on their clock pin. The builder balances
# the gates' clock pins with the registers beside them, so registers behind a
# gate come a gate delay late, and the two root gates are not balanced with
# each other. The mean arrival at SS of the registers behind the root gate is
# the target. The input gate is delayed first, then every group more than
# half a buffer early gets one more buffer in front, round by round.
proc arrival_ps {iterm} {
  set pin [sta_pins [list $iterm]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc root_gate_of {iterm} {
  global root_gates
  set net [$iterm getNet]
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    if {[$driver getName] in $root_gates} {
      return [$driver getName]
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

proc register_clock_pins {} {
  # arrivals are read from the last timing update
  report_worst_slack -max > /dev/null
  set iterms {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend iterms [sta::sta_to_db_pin $pin]
  }
  return $iterms
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc branch_means {} {
  set arrivals [dict create]
  foreach iterm [register_clock_pins] {
    dict lappend arrivals [root_gate_of $iterm] [arrival_ps $iterm]
  }
  set means [dict create]
  dict for {branch values} $arrivals {
    dict set means $branch [mean $values]
  }
  return $means
}

set clock_delay_buffer BUFx4_ASAP7_75t_L
set balance_step 14.0
set means [branch_means]
puts "balance: branch means $means"
set target [dict get $means u_root_gate.u_icg]
for {set round 0} {$round < 12} {incr round} {
  set early [expr {$target - [dict get $means u_input_gate.u_icg]}]
  if {$early < $balance_step / 2} {
    break
  }
  set gate_clock [[$block findInst u_input_gate.u_icg] findITerm CLK]
  put_behind_buffer [list $gate_clock] $clock_delay_buffer
  estimate_parasitics -placement
  set means [branch_means]
}
puts [format "balance: target %.1f ps, branches %s after %d buffers at the input gate" $target $means $round]

for {set round 0} {$round < 12} {incr round} {
  set groups [dict create]
  foreach iterm [register_clock_pins] {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set delayed 0
  dict for {name iterms} $groups {
    set arrivals {}
    foreach iterm $iterms {
      lappend arrivals [arrival_ps $iterm]
    }
    if {$target - [mean $arrivals] > $balance_step / 2} {
      put_behind_buffer $iterms $clock_delay_buffer
      incr delayed
    }
  }
  puts "balance: round $round, $delayed of [dict size $groups] groups delayed"
  if {$delayed == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set late {}
foreach iterm [register_clock_pins] {
  lappend late [arrival_ps $iterm]
}
set late [lsort -real $late]
puts [format "balance: registers %.1f to %.1f ps, mean %.1f ps, %d buffers added" \
  [lindex $late 0] [lindex $late end] [mean $late] $buffer_count]

# Scan chains by clock net
restitch_by_clock_net $block $tile_dir/scan_chains.txt 1.08 10.8

# Port budgets against the built tree
# The SDC measures the registers' mean clock arrival only once this is set, so
# it is read again here, ahead of any repair.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree at each corner
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1 > $reports/4_cts_skew_$corner.txt
  report_clock_latency -scenes $corner -digits 1 > $reports/4_cts_latency_$corner.txt
}
report_worst_slack -max -digits 1 > $reports/4_cts_pre_repair.txt
report_worst_slack -min -digits 1 >> $reports/4_cts_pre_repair.txt

# Timing repair
# scan_en is freed for hold repair, so that the chains' hold paths, which
# only the shift mode times, are repaired in the same pass.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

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

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
tee -quiet -file $reports/4_cts_area.txt {report_design_area}
report_cell_usage -file $reports/4_cts_cells.txt

write_db $tile_dir/4_cts.odb
