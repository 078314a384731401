# Standard-cell power of one level at the typical corner, for each run's activity

source flow/platform.tcl

set level $::env(POWER_LEVEL)
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set table_file $::env(POWER_TABLE)
foreach path [list $netlist $spef] {
  if {![file exists $path]} {
    error "missing $path"
  }
}

# Views
read_platform_lefs
read_lef $macro_lef
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach library [liberty_files TT $vt] {
    read_liberty $library
  }
}
read_liberty $macro_liberty
if {$level eq "rdu_top"} {
  read_lef $::env(POWER_TILE_LEF)
  read_liberty $::env(POWER_TILE_LIB)
}

read_verilog $netlist
link_design $level
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

if {[get_property [get_clocks clk] period] != 943.0} {
  error "clk is not at the functional period of 943 ps"
}

# Cells counted
# Standard cells are the kit's own, and everything else (plane store macros,
# tiles) is reported apart or comes from the tile's own figures.
set standard_cells {}
set macro_cells {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_* $master]} {
    lappend standard_cells $cell
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend macro_cells $cell
  }
}
puts "$level: [llength $standard_cells] standard cells, [llength $macro_cells] plane store macros"

proc power_sum {cells} {
  set scene [sta::cmd_scene]
  set sums {0.0 0.0 0.0 0.0}
  foreach cell $cells {
    set power [sta::instance_power $cell $scene]
    set next {}
    foreach sum $sums value $power {
      lappend next [expr {$sum + $value}]
    }
    set sums $next
  }
  return $sums
}

# Pins that take activity from the simulation, and how many of them the SAIF
# file annotated
proc annotation {} {
  sta::redirect_string_begin
  report_activity_annotation
  set report [sta::redirect_string_end]
  set annotated 0
  set unannotated 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*unannotated\s+([0-9]+)} $line -> count]} {
      set unannotated $count
    } elseif {[regexp {^\s*(saif|vcd)\s+([0-9]+)} $line -> origin count]} {
      set annotated $count
    }
  }
  return [list $annotated [expr {$annotated + $unannotated}]]
}

# Runs
# Every entry of POWER_ACTIVITY is a run, the instance scope in the
# simulation, and its SAIF file. A tile run has one entry for each of the
# sixteen tiles, and each one's activity replaces the last.
set table [open $table_file w]
puts $table "# level run instance internal_mw switching_mw leakage_mw total_mw macro_mw annotated_pins pins"
foreach {run scope saif} $::env(POWER_ACTIVITY) {
  if {![file exists $saif]} {
    error "missing $saif"
  }
  sta::redirect_string_begin
  set failed [catch {read_saif -scope $scope $saif} message]
  set read_report [sta::redirect_string_end]
  puts -nonewline $read_report
  if {$failed} {
    error "$run: reading $saif failed: $message"
  }
  # The annotation report counts every pin annotated since the first read,
  # and a pin that a file leaves out keeps the last file's activity. So each
  # run, and each tile, is also held to the pins that its own file annotated.
  if {![regexp {Annotated ([0-9]+) pin activities} $read_report -> read_pins]} {
    error "$run: no count of annotated pins from $saif"
  }
  lassign [annotation] annotated pins
  set annotated [expr {min($annotated, $read_pins)}]
  if {$annotated == 0 || $pins == 0} {
    error "$run: no pin of $scope annotated from $saif"
  }
  set power [power_sum $standard_cells]
  set macro_power [lindex [power_sum $macro_cells] 3]
  set instance [lindex [split $scope /] end]
  set figures {}
  foreach value [concat $power $macro_power] {
    lappend figures [format %.4f [expr {$value * 1e3}]]
  }
  puts $table "$level $run $instance [join $figures { }] $annotated $pins"
  puts "$level $run $instance: [lindex $figures 3] mW, $annotated of $pins pins annotated"
}
close $table
