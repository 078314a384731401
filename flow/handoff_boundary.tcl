# Slack at each port of one level, from its netlist and SPEF or from its Liberty view

source [file join [file dirname [file normalize [info script]]] platform.tcl]

# The ASAP7 Liberty files warn about a timing group on an output port.
suppress_msg 1212

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "missing input: $name is not set"
  }
  if {![file readable $::env($name)]} {
    error "missing input: $name ($::env($name))"
  }
  return $::env($name)
}

# Port declarations of the first module of a netlist
proc netlist_ports {path} {
  set handle [open $path]
  set ports {}
  set in_module 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      set in_module 1
      continue
    }
    if {!$in_module} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule)\b} $line] || [regexp {^\s*[A-Za-z_]\w*\s+[^\s(]+\s*\(} $line]} {
      break
    }
  }
  close $handle
  if {[llength $ports] == 0} {
    error "no ports found in $path"
  }
  return $ports
}

# A module with the level's ports that holds the view as its one cell, so that
# the level's SDC names the same ports in both sessions
proc write_wrapper {path level ports} {
  set handle [open $path w]
  set names [lmap port $ports {lindex $port 2}]
  puts $handle "module ${level}_wrapper ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $handle "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
  }
  set connections [lmap name $names {string cat "." $name "(" $name ")"}]
  puts $handle "  $level u_view ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
}

# Port budgets count from the clock at the register that at_mean_arrival
# chose, late for max delays and early for min delays. The wrapper has no
# register to measure, so its budgets are moved by those arrivals, which the
# netlist session writes.
proc shift_port_delays {references} {
  rename ::sta::set_input_delay_cmd ::handoff_input_delay
  rename ::sta::set_output_delay_cmd ::handoff_output_delay
  set ::handoff_references $references
  proc ::handoff_shift {command sign arguments} {
    set clock [sta::get_name [lindex $arguments 2]]
    if {![dict exists $::handoff_references $clock]} {
      error "no reference arrival for clock $clock"
    }
    set side [lindex $arguments 7]
    set delay [lindex $arguments end]
    foreach part {max min} {
      if {$side ne $part && $side ne "min_max"} {
        continue
      }
      set offset [expr {[dict get $::handoff_references $clock $part] * 1e-12}]
      $command {*}[lrange $arguments 0 6] $part [lindex $arguments 8] [expr {$delay + $sign * $offset}]
    }
  }
  proc ::sta::set_input_delay_cmd {args} {
    ::handoff_shift ::handoff_input_delay 1 $args
  }
  proc ::sta::set_output_delay_cmd {args} {
    ::handoff_shift ::handoff_output_delay -1 $args
  }
}

proc boundary {} {
  global macro_liberty

  set side $::env(BOUNDARY_SIDE)
  set level $::env(BOUNDARY_LEVEL)
  set corner $::env(BOUNDARY_CORNER)
  switch -- $corner {
    SS {set check setup; set property slack_max}
    FF {set check hold; set property slack_min}
    default {error "BOUNDARY_CORNER must be SS or FF, not $corner"}
  }
  set netlist [input_file BOUNDARY_NETLIST]
  set sdc [input_file BOUNDARY_SDC]
  set table $::env(BOUNDARY_TABLE)
  set references_file $::env(BOUNDARY_REFERENCES)

  # Liberty of the corner, the macro's only view and the views of the blocks
  # the level holds
  foreach vt {LVT RVT SLVT} {
    foreach library [liberty_files $corner $vt] {
      read_liberty $library
    }
  }
  read_liberty $macro_liberty
  if {[info exists ::env(BOUNDARY_BLOCK_VIEWS)]} {
    foreach library $::env(BOUNDARY_BLOCK_VIEWS) {
      read_liberty [input_file_path $library]
    }
  }

  # The views are written with this set: the tile's SDC then leaves the
  # driving cell off its clock port.
  set ::rdu_timing_view 1

  if {$side eq "netlist"} {
    # The SDC measures the registers' mean clock arrival, so it is read once
    # the parasitics are in. Its output loads are then timed only once the
    # SPEF is read again.
    read_verilog $netlist
    link_design -no_black_boxes $level
    set spef [input_file BOUNDARY_SPEF]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    # The views are written with a 50 ps edge at the clk pin.
    set_input_transition 50 [get_ports clk]
    read_spef $spef

    # Reference arrivals, one line a clock: name, late and early in ps
    set handle [open $references_file w]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock
      set pin $::clock_arrival::chosen($key)
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      puts $handle [list $clock $late $early [get_full_name $pin]]
      puts [format "reference %s: %s late %.1f ps, early %.1f ps" $clock [get_full_name $pin] $late $early]
    }
    close $handle
  } elseif {$side eq "view"} {
    read_liberty [input_file BOUNDARY_VIEW]
    set wrapper [file rootname $table].wrapper.v
    write_wrapper $wrapper $level [netlist_ports $netlist]
    read_verilog $wrapper
    link_design -no_black_boxes ${level}_wrapper
    set references {}
    set handle [open [input_file_path $references_file]]
    foreach line [split [string trim [read $handle]] "\n"] {
      lassign $line clock late early
      dict set references $clock max $late
      dict set references $clock min $early
    }
    close $handle
    shift_port_delays $references
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  } else {
    error "BOUNDARY_SIDE must be netlist or view, not $side"
  }

  # Worst slack through each port bit: inputs to the level's registers,
  # registers to outputs
  # A port held constant in this mode (scan_en), an input that drives
  # nothing and a port named in BOUNDARY_EXCLUDE are left out.
  set excluded {}
  if {[info exists ::env(BOUNDARY_EXCLUDE)]} {
    set excluded $::env(BOUNDARY_EXCLUDE)
  }
  set handle [open $table w]
  set ports 0
  set unloaded 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $excluded || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      continue
    }
    set net [get_nets -quiet $name]
    if {$side eq "netlist" && [get_property $port direction] eq "input" && $net ne ""
        && [llength [get_pins -quiet -of_objects $net]] == 0} {
      incr unloaded
      continue
    }
    set slack [get_property $port $property]
    puts $handle [list [get_full_name $port] [get_property $port direction] $slack]
    incr ports
  }
  close $handle
  puts "$level $side $corner $check: $ports ports written to $table, $unloaded inputs that drive nothing and [llength $excluded] named ports left out"
}

proc input_file_path {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

if {[catch {boundary} message]} {
  puts "error: $message"
  exit 1
}
