# rdu_top post-route Vt pass: the last hold and setup misses mended by
# threshold-voltage swaps alone, on the rerouted database
#
# The ECO (eco.tcl) repairs hold and setup on the routed database and then
# reroutes every signal net, which moves the sequencer inputs by up to 15 ps:
# in run signoff_5 its hold repair left seq_mask[0] with 10 ps of margin, and
# sign-off then found -8.9 ps at FF there, and -1.1 ps of setup at SS at
# seq_mask[5], whose hold at FF had 17.7 ps to spare. Both windows had room.
#
# This pass reads the rerouted database and its extraction, then the SDC, in
# that order, as sign-off reads them (the port budgets' reference register is
# chosen when the SDC is read). On a data path that misses its target it swaps
# cells to a slower Vt for hold (SLVT to LVT to RVT) or to a faster one for
# setup (RVT to LVT to SLVT). A swap keeps the cell's footprint and pins, so
# no wire moves and the extraction stands. A swap is kept only if it improves
# its endpoint and the other check, over every path through the cell, stays
# at or above its target (or where it was, if it was already below).
#
# Clock gates and the clock network are left alone; a register swaps only as
# a failing path's launch or capture register. Hold is judged
# with scan_en free, so that the scan links of the shift mode are seen too;
# setup with scan_en at 0, as the functional mode has it.

source flow/platform.tcl
source flow/top/settings.tcl

# Targets in ps over both corners in one session. On signoff_5's database
# this session read hold at seq_mask[0] 1.4 ps worse and setup at
# seq_mask[5] 0.4 ps worse than sign-off's sessions of one corner each.
set vt_hold_target 2.0
set vt_setup_target 2.0
set vt_max_passes 6
set vt_paths 400

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports

read_corner_liberty $::env(TILE_VIEW_DIR)
read_db $top_dir/7_eco_route.odb
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/7_eco_route.spef
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1 > $reports/7_eco_vt_before.txt
report_worst_slack -min -digits 1 >> $reports/7_eco_vt_before.txt

set vt_order {SL L R}

# The cell's name without its Vt suffix, and the suffix
proc vt_split {master} {
  if {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

# A cell that may swap: in the data path, with a Vt twin, and no clock gate
# or clock buffer. A register swaps only as a path's capture register, where
# its Vt sets the check's own hold or setup time; the checks of the paths
# that it launches are held to their targets like any other.
proc vt_swappable {inst {capture 0}} {
  set master [get_property $inst ref_name]
  if {[vt_split $master] eq {}} { return 0 }
  if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $master]} { return 0 }
  if {!$capture && [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} { return 0 }
  set name [get_full_name $inst]
  if {[regexp {^(clkbuf_|clkload|clock_|band_clock|delaybuf_)} $name]} { return 0 }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {![catch {get_property $pin is_clock} clock] && $clock} { return 0 }
  }
  return 1
}

# The next Vt toward slower (hold) or faster (setup), or empty
proc vt_next {master direction} {
  global vt_order
  set split [vt_split $master]
  if {$split eq {}} { return {} }
  lassign $split base vt
  set index [lsearch $vt_order $vt]
  set index [expr {$direction eq "slower" ? $index + 1 : $index - 1}]
  if {$index < 0 || $index >= [llength $vt_order]} { return {} }
  return $base[lindex $vt_order $index]
}

# The combinational cells of a path, from its start to its end, once each,
# by name: a path found before a swap is stale after it.
proc path_cells {path_end} {
  set cells {}
  set seen [dict create]
  # The launch register: a slower one delays the path for hold, a faster one
  # speeds it for setup. A scan link from QN straight to SI has no other
  # cell (signoff_5: col_en[3]_reg to col_en[5]_reg/SI, and
  # access_row_mask[23]_reg to plane_row_en[15]_reg/SI, which an RVT launch
  # register takes from -1.1 and -0.5 ps to +7.1 and +10.5 ps at FF).
  set startpoint [get_property $path_end startpoint]
  if {![catch {get_cells -of_objects $startpoint} inst] && $inst ne {}} {
    set name [get_full_name $inst]
    dict set seen $name 1
    if {[vt_swappable $inst 1]} { lappend cells $name }
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[catch {set inst [get_cells -of_objects $pin]}] || $inst eq {}} { continue }
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} { continue }
    # The capture register is not marked here, so that it is offered below
    # as a register (signoff_5's pass marked it and never offered it).
    if {[vt_swappable $inst]} {
      dict set seen $name 1
      lappend cells $name
    }
  }
  set endpoint [get_property $path_end endpoint]
  if {![catch {get_cells -of_objects $endpoint} inst] && $inst ne {}} {
    set name [get_full_name $inst]
    if {![dict exists $seen $name] && [vt_swappable $inst 1]} { lappend cells $name }
  }
  return $cells
}

proc output_slack {inst side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne {} && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Swaps one cell and keeps the swap if it improves the endpoint and holds
# the other check at its floor, over every path through the cell and at the
# endpoint; otherwise puts the old cell back.
proc vt_try {inst old new endpoint side other floor slack_var} {
  upvar $slack_var end_slack
  set other_before [output_slack $inst $other]
  set end_other_before [get_property $endpoint slack_$other]
  replace_cell $inst $new
  set end_after [get_property $endpoint slack_$side]
  set other_after [output_slack $inst $other]
  set end_other_after [get_property $endpoint slack_$other]
  if {$end_after > $end_slack + 0.05 && $other_after >= min($floor, $other_before)
      && $end_other_after >= min($floor, $end_other_before)} {
    set end_slack $end_after
    return 1
  }
  replace_cell $inst $old
  return 0
}

# One pass over the paths that miss a target; returns the swaps kept
proc vt_pass {check} {
  global vt_hold_target vt_setup_target vt_paths swaps
  if {$check eq "hold"} {
    set delay min; set side min; set other max; set direction slower
    set target $vt_hold_target; set floor $vt_setup_target
  } else {
    set delay max; set side max; set other min; set direction faster
    set target $vt_setup_target; set floor $vt_hold_target
  }
  set kept 0
  set candidates {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $vt_paths -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack] {
    if {[get_property $path_end slack] >= $target} { continue }
    lappend candidates [list [get_full_name [get_property $path_end endpoint]] [path_cells $path_end]]
  }
  foreach candidate $candidates {
    lassign $candidate endpoint_name cell_names
    if {[catch {get_pins $endpoint_name} endpoint] || $endpoint eq {}} {
      set endpoint [get_ports $endpoint_name]
    }
    set end_slack [get_property $endpoint slack_$side]
    if {$end_slack eq {} || $end_slack >= $target} { continue }
    foreach name $cell_names {
      set inst [get_cells $name]
      set old [get_property $inst ref_name]
      set slack_before $end_slack
      set new [vt_next $old $direction]
      # A capture register's own check time may fall either way with its Vt,
      # so the other way is tried where this one is barred; for a launch
      # register the other way is tried too, and kept only if it helps.
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $old]} {
        set tries [list $new [vt_next $old [expr {$direction eq "slower" ? "faster" : "slower"}]]]
      } else {
        set tries [list $new]
      }
      foreach new $tries {
        if {$new ne {} && [vt_try $inst $old $new $endpoint $side $other $floor end_slack]} {
          lappend swaps [format "%s %s %s %s %.1f %.1f" $check $name $old $new $slack_before $end_slack]
          incr kept
          break
        }
      }
      if {$end_slack >= $target} { break }
    }
  }
  return $kept
}

set swaps {}
for {set pass 1} {$pass <= $vt_max_passes} {incr pass} {
  unset_case_analysis [get_ports scan_en]
  set hold_kept [vt_pass hold]
  set_case_analysis 0 [get_ports scan_en]
  set setup_kept [vt_pass setup]
  puts "eco_vt: pass $pass, $hold_kept swaps for hold, $setup_kept for setup"
  if {$hold_kept == 0 && $setup_kept == 0} { break }
}
set table [open $reports/7_eco_vt_swaps.txt w]
puts $table "# check instance from to endpoint_slack_before endpoint_slack_after (ps)"
foreach line $swaps { puts $table $line }
close $table
puts "eco_vt: [llength $swaps] cells swapped"

report_worst_slack -max -digits 1
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]

write_db $top_dir/7_eco.odb
write_def $top_dir/7_eco.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $top_dir/7_eco.v

# The swaps move no wire; the extraction runs again so that the SPEF belongs
# to this database.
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
