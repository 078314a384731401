# Abstract LEF and Liberty timing model of a hardened level, one corner a session
source [file join [file dirname [file normalize [info script]]] platform.tcl]
set_thread_count $::env(THREADS)

set design $::env(VIEW_DESIGN)
set view_clock_slew 50
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Only this corner's Liberty is loaded. With a second corner in the session,
# write_timing_model gives every view the slow clock-to-output, which hides
# hold misses at the level above.
read_platform_liberty $corner
read_liberty $macro_liberty
read_db $::env(VIEW_DB)

# The level's functional SDC. It must set no driving cell on the clock port,
# since the model would count that cell's delay into every arc, and the tile's
# SDC leaves it out when rdu_timing_view is set.
set ::rdu_timing_view 1
if {[info exists ::env(VIEW_CLOCK_TREE)] && $::env(VIEW_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Port drive
# The model counts an input's driving cell into every arc, and the level
# above counts its own driver again, so the inputs get an ideal edge here.
# The clock pin gets the slew that the top's tile tree gives it (38 to 61 ps
# at SS in run top_route_1), since the model's clock tree paths and the
# registers' mean arrival depend on it.
set_input_transition 0 [all_inputs -no_clocks]
set_input_transition $view_clock_slew [get_ports clk]

# Parasitics: extracted when the level is routed, else estimated from placement
source $rc_tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# Mean clock arrival at the registers
# The model gives only the earliest and the latest clock tree path, and their
# middle is not the registers' mean when a few registers sit far from the rest.
# The top balances its registers against this mean, which only a level with
# its clock tree has.
if {[info exists ::clock_tree_built]} {
  report_worst_slack -max > /dev/null
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      lappend arrivals [expr {[$path arrival] * 1e12}]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clock arrival at the registers of $design"
  }
  set insertion [open $view_dir/${design}_$corner.insertion w]
  puts $insertion [format "mean_register_clock_arrival_ps %.1f registers %d" \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  close $insertion
}

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
