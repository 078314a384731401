# Standard-cell power of the top's own cells by class, for each run's activity
#
# A report beside the power figures (scripts/power_figures.tcl), with the same
# views, parasitics and activity: it says where the top's own power goes. The
# classes follow the cell names that the flow gives and the cells' masters:
# clock gates (ICG), registers, the tree builder's buffers and loads (clkbuf_,
# clkload, clock_), the balance stage's delay chains and buffers
# (clock_balance_, delaybuf_), cells named hold* by the hold repairs, and the
# rest. A cell that no class takes counts as logic.

source flow/platform.tcl

set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set table_file $::env(POWER_TABLE)
foreach path [list $netlist $spef $::env(POWER_TILE_LEF) $::env(POWER_TILE_LIB)] {
  if {![file exists $path]} {
    error "missing $path"
  }
}

read_platform_lefs
read_lef $macro_lef
read_lef $::env(POWER_TILE_LEF)
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach library [liberty_files TT $vt] {
    read_liberty $library
  }
}
read_liberty $macro_liberty
read_liberty $::env(POWER_TILE_LIB)
read_verilog $netlist
link_design rdu_top
read_sdc constraints/rdu_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc cell_class {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} { return clock_gate }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} { return register }
  if {[regexp {^(clock_balance_|delaybuf_)} $name]} { return clock_balance }
  if {[regexp {^(clkbuf_|clkload|clock_)} $name]} { return clock_tree }
  if {[string match hold* $name]} { return hold_buffer }
  return logic
}

set classes {clock_gate register clock_tree clock_balance hold_buffer logic}
set members [dict create]
foreach class $classes { dict set members $class {} }
foreach cell [get_cells *] {
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    dict lappend members [cell_class $cell] $cell
  }
}

set scene [sta::cmd_scene]
set table [open $table_file w]
puts $table "# run class cells internal_mw switching_mw leakage_mw total_mw"
foreach {run scope saif} $::env(POWER_ACTIVITY) {
  if {![file exists $saif]} {
    error "missing $saif"
  }
  if {[catch {read_saif -scope $scope $saif} message]} {
    error "$run: reading $saif failed: $message"
  }
  set all {0.0 0.0 0.0 0.0}
  foreach class $classes {
    set sums {0.0 0.0 0.0 0.0}
    foreach cell [dict get $members $class] {
      set next {}
      foreach sum $sums value [sta::instance_power $cell $scene] {
        lappend next [expr {$sum + $value}]
      }
      set sums $next
    }
    set figures {}
    foreach value $sums total $all {
      lappend figures [format %.4f [expr {$value * 1e3}]]
    }
    set next {}
    foreach sum $all value $sums { lappend next [expr {$sum + $value}] }
    set all $next
    puts $table "$run $class [llength [dict get $members $class]] [join $figures { }]"
  }
  set figures {}
  foreach value $all { lappend figures [format %.4f [expr {$value * 1e3}]] }
  set count 0
  foreach class $classes { incr count [llength [dict get $members $class]] }
  puts $table "$run all $count [join $figures { }]"
}
close $table
