# Clock insertion delay and skew of one level at one corner

source [file join [file dirname [file normalize [info script]]] .. flow platform.tcl]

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

proc input_file_path {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

proc sink_group {name} {
  if {[regexp {^u_tile_r[0-9]+c[0-9]+/} $name]} {
    return "tile registers"
  }
  return "top registers"
}

proc figures {values} {
  set count [llength $values]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

proc clock_tree_figures {} {
  global macro_liberty

  # Limits
  # Neither the specification nor its limits files give a number for clock
  # skew or insertion delay, so the figures are reported and only missing
  # data fails. A limit added to those files stops this script until it
  # holds that limit as well.
  foreach limits_file $::env(CLOCK_LIMITS) {
    set handle [open [input_file_path $limits_file]]
    set number 0
    foreach line [split [read $handle] "\n"] {
      incr number
      if {[regexp {^[^#]*(clock_skew|clock_latency|port_skew|skew_ns|latency_ns)} $line]} {
        close $handle
        error "$limits_file line $number states a clock limit that this script does not hold: $line"
      }
    }
    close $handle
  }

  set level $::env(CLOCK_LEVEL)
  set corner $::env(FLAT_CORNER)
  if {$corner ni {SS FF}} {
    error "FLAT_CORNER must be SS or FF, not $corner"
  }
  if {$level ni {rdu_tile rdu_top}} {
    error "CLOCK_LEVEL must be rdu_tile or rdu_top, not $level"
  }
  set tile_netlist [input_file FLAT_TILE_NETLIST]
  set tile_spef [input_file FLAT_TILE_SPEF]
  if {$level eq "rdu_top"} {
    set top_netlist [input_file FLAT_TOP_NETLIST]
    set top_spef [input_file FLAT_TOP_SPEF]
  }
  set sdc [input_file CLOCK_SDC]
  set table $::env(CLOCK_TABLE)

  # Liberty of the corner
  foreach vt {LVT RVT SLVT} {
    foreach library [liberty_files $corner $vt] {
      if {![file readable $library]} {
        error "missing input: $library"
      }
      read_liberty $library
    }
  }
  read_liberty $macro_liberty

  # Netlists and parasitics
  read_verilog $tile_netlist
  if {$level eq "rdu_tile"} {
    link_design -no_black_boxes rdu_tile
    read_spef $tile_spef
  } else {
    read_verilog $top_netlist
    link_design -no_black_boxes rdu_top
    read_spef $top_spef
    set tiles [get_cells -filter "ref_name == rdu_tile" *]
    if {[llength $tiles] == 0} {
      error "rdu_top holds no rdu_tile"
    }
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $tile_spef
    }
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Arrival of the rising edge at each clock pin, late, with the SDC's derates
  set macro_name [file rootname [file tail $macro_liberty]]
  set sinks [dict create]
  set registers [dict create]
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_clock_gate]} {
      continue
    }
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      incr unclocked
      continue
    }
    if {[get_property $instance ref_name] eq $macro_name} {
      continue
    }
    if {$level eq "rdu_tile"} {
      set group registers
    } else {
      set group [sink_group $name]
    }
    # The tree may hold the sinks for most of a period (the top delays its
    # own to the tiles' insertion), so an inverted branch is found by a
    # rising edge that arrives after the falling one.
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > [get_property $pin arrival_max_fall]} {
      error "$name is clocked through an inverted branch, which these figures do not allow for"
    }
    foreach clock $clocks {
      dict lappend sinks [get_name $clock] $group $arrival
      dict incr registers [get_name $clock]
    }
  }

  # Both clock pins of each plane store macro, which is not a register to
  # the timer on its write side
  foreach instance [get_cells -quiet -filter "ref_name == $macro_name" *] {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      foreach clock $clocks {
        dict lappend sinks [get_name $clock] "macro [get_property $pin name]" $arrival
      }
    }
  }

  # Table of this level and corner
  set handle [open $table w]
  puts $handle [format "%-8s %-6s %-7s %-16s %6s %7s %7s %7s %7s" level corner clock sinks count min mean max skew]
  foreach clock [lsort [dict keys $sinks]] {
    set groups [dict create]
    foreach {group arrival} [dict get $sinks $clock] {
      dict lappend groups $group $arrival
      if {$group in {"top registers" "tile registers"}} {
        dict lappend groups "all registers" $arrival
      }
    }
    if {![dict exists $groups "top registers"] || ![dict exists $groups "tile registers"]} {
      dict unset groups "all registers"
    }
    set order {registers "top registers" "tile registers" "all registers"}
    foreach group [dict keys $groups] {
      if {$group ni $order} {
        lappend order $group
      }
    }
    foreach group $order {
      if {![dict exists $groups $group]} {
        continue
      }
      lassign [figures [dict get $groups $group]] count minimum mean maximum skew
      set row [format "%-8s %-6s %-7s %-16s %6d %7.1f %7.1f %7.1f %7.1f" \
        $level $corner $clock $group $count $minimum $mean $maximum $skew]
      puts $handle $row
      puts $row
    }
  }
  close $handle

  # Every clock of the SDC must reach registers at this level, and at the top
  # the tiles' registers must be seen through the hierarchy.
  if {[dict size $registers] == 0} {
    error "no register found"
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $registers $clock_name]} {
      error "$clock_name reaches no register"
    }
  }
  if {$level eq "rdu_top" && [lsearch -exact [dict get $sinks clk] "tile registers"] < 0} {
    error "no tile register found on clk"
  }
  if {$unclocked} {
    puts "$unclocked register clock pins see no clock"
  }
  puts "no numeric limit on clock skew or insertion delay is stated, so only missing data fails"
}

if {[catch {clock_tree_figures} message]} {
  puts "error: $message"
  puts "clock tree figures: FAIL"
  exit 1
}
puts "clock tree figures: PASS"
