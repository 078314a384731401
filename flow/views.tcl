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

set view_liberty $view_dir/${design}_$corner.lib
set model_liberty $view_liberty.model
write_timing_model -library_name ${design}_$corner -cell_name $design $model_liberty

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

# Tables of the model
# Each values line is kept with its pin, related pin, timing type and table.
# A line of any other form, or a timing type not handled below, stops the view.
set handle [open $model_liberty]
set lines [split [read $handle] "\n"]
close $handle
set time_unit_line [lsearch -regexp $lines {^\s*time_unit\s*:\s*"1ps"\s*;}]
if {$time_unit_line < 0 || abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "$model_liberty: the model and this session must both count time in ps"
}

set tables {}
set group 0
set pin ""
set line_number 0
foreach line $lines {
  incr line_number
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> pin]} {
    set related ""
    set type ""
    set table ""
  } elseif {[regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
    incr group
    set related ""
    set type ""
    set table ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;\s*$} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{\s*$} $line -> table]} {
  } elseif {[regexp {^\s*values\(} $line]} {
    if {![regexp {^\s*values\("([^"]*)"\);\s*$} $line -> numbers] || $pin eq "" || $type eq "" || $table eq ""} {
      error "$model_liberty:$line_number: unparsed table: [string trim $line]"
    }
    foreach number [split $numbers ,] {
      if {![string is double -strict [string trim $number]]} {
        error "$model_liberty:$line_number: unparsed value '$number'"
      }
    }
    lappend tables [list [expr {$line_number - 1}] $pin $group $related $type $table]
  }
}
if {[llength $tables] == 0} {
  error "$model_liberty: no timing tables"
}

set clock_of_pin [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_pin [get_full_name $source] [get_name $clock]
  }
}
set ports [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] $port
}

set input_clocks [dict create]
set output_groups [dict create]
foreach entry $tables {
  lassign $entry index pin group related type table
  if {![dict exists $ports $pin]} {
    error "$model_liberty: $pin is no port of $design"
  }
  switch -- $type {
    setup_rising - hold_rising {
      if {$table ni {rise_constraint fall_constraint}} {
        error "$model_liberty:[expr {$index + 1}]: $table in a $type group of $pin"
      }
      if {![dict exists $clock_of_pin $related]} {
        error "$model_liberty: $pin is constrained against $related, which no clock starts from"
      }
      set clock [dict get $clock_of_pin $related]
      if {![dict exists $input_clocks $pin] || $clock ni [dict get $input_clocks $pin]} {
        dict lappend input_clocks $pin $clock
      }
    }
    rising_edge {
      if {$table ni {cell_rise cell_fall rise_transition fall_transition}} {
        error "$model_liberty:[expr {$index + 1}]: $table in a $type group of $pin"
      }
      dict set output_groups $pin $group 1
    }
    min_clock_tree_path - max_clock_tree_path {
    }
    default {
      error "$model_liberty: timing type $type on $pin is not handled"
    }
  }
}

# Worst slack of a port's rising or falling paths to the registers of one
# clock. A port that reaches the registers of two clocks (rst_n at the top)
# gets a path search for each.
proc input_slack {port clock min_max rf clock_count} {
  if {$clock_count == 1} {
    set slack [get_property $port slack_${min_max}_$rf]
  } else {
    set slack INF
    set path_ends [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay $min_max \
      -group_path_count 1]
    foreach path_end $path_ends {
      set slack [get_property $path_end slack]
    }
  }
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    error "no $min_max path from [get_full_name $port] ($rf) to the registers of $clock"
  }
  return $slack
}

proc shift_values {line offset} {
  regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail
  set shifted [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $offset}]}]
  return "$head[join $shifted ,]$tail"
}

proc report_offsets {design corner what offsets} {
  if {[llength $offsets] == 0} {
    return
  }
  set offsets [lsort -real $offsets]
  puts [format "%s %s: %d %s, %+.1f to %+.1f ps" $design $corner [llength $offsets] $what \
    [lindex $offsets 0] [lindex $offsets end]]
}

# OCV on the input constraints
# write_timing_model sets the SDC's derates aside, and the level above
# derates only its own side of a path, so the inputs would be timed without
# OCV. The tool's setup value is the period less the setup uncertainty and
# the port's slack at zero input delay, and its hold value is that slack
# negated less the hold uncertainty, both with derates off. Each value is
# therefore raised by the slack that the derates take from its port. The
# input delays are set again without the SDC's reference pin, whose clock
# arrival the derates would move as well.
dict for {name clocks} $input_clocks {
  set option {}
  foreach clock $clocks {
    set_input_delay 0 -clock [get_clocks $clock] {*}$option [dict get $ports $name]
    set option -add_delay
  }
}

set input_tables {}
foreach entry $tables {
  lassign $entry index pin group related type table
  if {$type in {setup_rising hold_rising}} {
    set min_max [expr {$type eq "setup_rising" ? "max" : "min"}]
    set rf [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
    lappend input_tables [list $index [dict get $ports $pin] [dict get $clock_of_pin $related] $min_max $rf \
      [llength [dict get $input_clocks $pin]]]
  }
}
set derated_slacks {}
foreach entry $input_tables {
  lassign $entry index port clock min_max rf clock_count
  lappend derated_slacks [input_slack $port $clock $min_max $rf $clock_count]
}

unset_timing_derate
set raised {max {} min {}}
foreach entry $input_tables derated $derated_slacks {
  lassign $entry index port clock min_max rf clock_count
  set offset [expr {[input_slack $port $clock $min_max $rf $clock_count] - $derated}]
  lset lines $index [shift_values [lindex $lines $index] $offset]
  dict lappend raised $min_max $offset
}
report_offsets $design $corner "setup values raised for OCV" [dict get $raised max]
report_offsets $design $corner "hold values raised for OCV" [dict get $raised min]

# Clock to output at FF
# The model writes only the late clock-to-output arc, so an output at FF
# would read its slowest register's path, which is optimistic for hold. The
# FF view serves hold, so its delays are moved to the earliest arrival at each
# output, with derates off since the level above applies them. That view is
# then optimistic for setup at FF by the same amount, which is accepted
# because setup is judged at SS.
if {$corner eq "FF"} {
  set shifts {}
  foreach entry $tables {
    lassign $entry index pin group related type table
    if {$type ne "rising_edge" || $table ni {cell_rise cell_fall}} {
      continue
    }
    if {[dict size [dict get $output_groups $pin]] != 1} {
      error "$model_liberty: $pin has more than one clock-to-output arc"
    }
    set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    set output [sta::get_port_pin [dict get $ports $pin]]
    set early [get_property $output arrival_min_$rf]
    set late [get_property $output arrival_max_$rf]
    foreach arrival [list $early $late] {
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        error "no $rf arrival at output $pin"
      }
    }
    lset lines $index [shift_values [lindex $lines $index] [expr {$early - $late}]]
    lappend shifts [expr {$early - $late}]
  }
  report_offsets $design $corner "clock-to-output tables moved to the earliest arrival" $shifts
}

set handle [open $view_liberty w]
puts -nonewline $handle [join $lines "\n"]
close $handle
file delete $model_liberty

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
