# Flat timing of rdu_top with its sixteen tiles as netlists, one corner a session

source [file join [file dirname [file normalize [info script]]] .. flow platform.tcl]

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

# A pin's tile, or "top" for the top's own cells and ports
proc pin_level {name} {
  if {[regexp {^(u_tile_r[0-9]+c[0-9]+)/} $name -> tile]} {
    return $tile
  }
  return top
}

proc path_class {start end} {
  set start_level [pin_level $start]
  set end_level [pin_level $end]
  if {$start_level eq "top" && $end_level eq "top"} {
    return top
  }
  if {$start_level eq $end_level} {
    return tile
  }
  return crossing
}

# A path that starts and ends in one tile but passes a cell outside it crosses
# the boundary twice.
proc path_leaves_tile {path_end tile} {
  foreach point [get_property $path_end points] {
    if {[pin_level [get_full_name [get_property $point pin]]] ne $tile} {
      return 1
    }
  }
  return 0
}

# Messages of a command, kept in a file so that they can be counted
proc run_quietly {file command} {
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $command} message options]
  sta::redirect_file_end
  if {$failed} {
    return -options $options $message
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

# The tile's SPEF names its own nets, so it is read once for every copy under
# that copy's path.
proc read_parasitics {top_spef tile_spef tiles reports} {
  set messages [run_quietly $reports/spef_top.log [list read_spef $top_spef]]
  foreach tile $tiles {
    lappend messages {*}[run_quietly $reports/spef_$tile.log [list read_spef -path $tile $tile_spef]]
  }
  return $messages
}

proc flat_timing {} {
  global macro_liberty

  set corner $::env(FLAT_CORNER)
  switch -- $corner {
    SS {set check setup; set delay max}
    FF {set check hold; set delay min}
    default {error "FLAT_CORNER must be SS or FF, not $corner"}
  }
  set reports $::env(FLAT_REPORTS)
  file mkdir $reports
  set tile_netlist [input_file FLAT_TILE_NETLIST]
  set tile_spef [input_file FLAT_TILE_SPEF]
  set top_netlist [input_file FLAT_TOP_NETLIST]
  set top_spef [input_file FLAT_TOP_SPEF]
  set sdc [input_file FLAT_SDC]
  set started [clock seconds]

  # Liberty of the corner, and the macro's only view
  foreach vt {LVT RVT SLVT} {
    foreach library [liberty_files $corner $vt] {
      if {![file readable $library]} {
        error "missing input: $library"
      }
      read_liberty $library
    }
  }
  read_liberty $macro_liberty

  # Both netlists, the tile by its own module
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes rdu_top
  set tiles {}
  foreach instance [get_cells -filter "ref_name == rdu_tile" *] {
    lappend tiles [get_full_name $instance]
  }
  set tiles [lsort $tiles]
  if {[llength $tiles] != 16} {
    error "rdu_top holds [llength $tiles] tiles, not 16"
  }
  set annotated_tiles $tiles
  if {[info exists ::env(FLAT_ANNOTATED_TILES)] && $::env(FLAT_ANNOTATED_TILES) ne ""} {
    set annotated_tiles $::env(FLAT_ANNOTATED_TILES)
  }

  foreach tile $annotated_tiles {
    if {$tile ni $tiles} {
      error "no tile $tile in rdu_top"
    }
  }

  # Parasitics and constraints
  # The SDC measures the mean clock arrival over every register, the tiles'
  # included, so it is read once the tree is taken as built and the
  # parasitics are in. Its set_load then comes after the SPEF, and ports are
  # timed with the old load until the SPEF is read again. Reading the top's
  # SPEF alone again leaves every net across a tile edge partly annotated, so
  # all of them are read again.
  read_parasitics $top_spef $tile_spef $annotated_tiles $reports
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set spef_messages [read_parasitics $top_spef $tile_spef $annotated_tiles $reports]

  # A name that is not found fails the run. The row outputs of the east
  # column are left open at the top and only give warning 1655.
  set unmatched 0
  set open_outputs 0
  foreach line $spef_messages {
    if {[regexp {^Warning 1655: .*, row_\w+_out not connected to net u_tile_r[0-9]+c3/} $line]} {
      incr open_outputs
    } elseif {[regexp {^(Warning|Error)} $line]} {
      incr unmatched
    }
  }
  puts "parasitics: top, and tiles [llength $annotated_tiles] of [llength $tiles], $unmatched unmatched names, $open_outputs open tile outputs"

  # Annotation
  # A driver without a load (the tree's dummy loads, unused inputs) has no
  # net to annotate and is left out of the count.
  set annotation [run_quietly $reports/annotation.txt {report_parasitic_annotation -report_unannotated}]
  set unannotated 0
  set unloaded 0
  set partial 0
  set section ""
  foreach line $annotation {
    if {[regexp {^Found [0-9]+ unannotated} $line]} {
      set section unannotated
      continue
    }
    if {[regexp {^Found [0-9]+ partially} $line]} {
      set section partial
      continue
    }
    if {$section eq "partial" && [regexp {^ (\S+)$} $line]} {
      incr partial
      continue
    }
    if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    # A name that cannot be looked up again counts as unannotated.
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      incr unannotated
      continue
    }
    set others {}
    if {$net ne "" && $net ne "NULL"} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_full_name $pin] ne $name} {
          lappend others $pin
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_full_name $port] ne $name} {
          lappend others $port
        }
      }
    }
    if {[llength $others]} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
  puts "annotation: $unannotated unannotated nets, $partial partially annotated, $unloaded drivers without a load left out"

  # Paths, the worst one to each endpoint
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst_by_endpoint [dict create]
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set end [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $worst_by_endpoint $end] || $slack < [lindex [dict get $worst_by_endpoint $end] 0]} {
      dict set worst_by_endpoint $end [list $slack $path_end]
    }
  }
  if {[dict size $worst_by_endpoint] == 0} {
    error "no constrained path"
  }

  # Figures by class
  set names {tile "inside a tile" top "inside the top" crossing "crossing a tile boundary"}
  foreach class {all tile top crossing} {
    dict set worst $class {}
    dict set violating $class 0
    dict set total $class 0.0
    dict set listed $class {}
  }
  set seen [dict create]
  foreach entry [lsort -real -index 0 [dict values $worst_by_endpoint]] {
    lassign $entry slack path_end
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set class [path_class $start $end]
    if {$class eq "tile" && ($slack < 0 || [llength [dict get $listed tile]] < 5)
        && [path_leaves_tile $path_end [pin_level $start]]} {
      set class crossing
    }
    foreach group [list all $class] {
      if {[dict get $worst $group] eq ""} {
        dict set worst $group $slack
      }
      if {$slack < 0} {
        dict incr violating $group
        dict set total $group [expr {[dict get $total $group] + $slack}]
      }
    }

    # The sixteen tiles repeat each path, so a tile path is listed once,
    # from its worst copy.
    if {[llength [dict get $listed $class]] >= 5} {
      continue
    }
    if {$class eq "tile"} {
      set path_name [regsub {^u_tile_r[0-9]+c[0-9]+/} $start ""]->[regsub {^u_tile_r[0-9]+c[0-9]+/} $end ""]
      if {[dict exists $seen $path_name]} {
        continue
      }
      dict set seen $path_name 1
    }
    dict lappend listed $class [list $slack $start_pin $end_pin]
  }

  set worst_slack [dict get $worst all]
  puts "flat timing $corner $check: worst slack [format %.1f $worst_slack] ps"
  puts "flat timing $corner $check: TNS [format %.1f [dict get $total all]] ps"
  puts "flat timing $corner $check: [dict get $violating all] violating endpoints of [dict size $worst_by_endpoint]"
  foreach class {tile top crossing} {
    set name [dict get $names $class]
    if {[dict get $worst $class] eq ""} {
      puts "$name: no path"
      continue
    }
    puts "$name: worst [format %.1f [dict get $worst $class]] ps, TNS [format %.1f [dict get $total $class]] ps,\
      [dict get $violating $class] violating endpoints"
  }

  # Five worst paths of each class
  set paths_file $reports/worst_paths.txt
  sta::redirect_file_begin $paths_file
  report_worst_slack -$delay -digits 1
  report_tns -$delay -digits 1
  sta::redirect_file_end
  foreach class {tile top crossing} {
    puts "five worst paths [dict get $names $class]:"
    foreach item [dict get $listed $class] {
      lassign $item slack start_pin end_pin
      puts "  [format %7.1f $slack] ps  [get_full_name $start_pin] -> [get_full_name $end_pin]"
      set handle [open $paths_file a]
      puts $handle "\n[dict get $names $class]"
      close $handle
      sta::redirect_file_append_begin $paths_file
      report_checks -path_delay $delay -from $start_pin -to $end_pin \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
      sta::redirect_file_end
    }
  }

  puts "run time [expr {[clock seconds] - $started}] s"

  set failures {}
  if {$unmatched} {
    lappend failures "$unmatched SPEF names not found"
  }
  if {[llength $annotated_tiles] != [llength $tiles]} {
    lappend failures "[expr {[llength $tiles] - [llength $annotated_tiles]}] tiles without parasitics"
  }
  if {$unannotated || $partial} {
    lappend failures "[expr {$unannotated + $partial}] nets not annotated"
  }
  if {$worst_slack < 0} {
    lappend failures "$check slack [format %.1f $worst_slack] ps"
  }
  return $failures
}

if {[catch {flat_timing} failures]} {
  puts "error: $failures"
  puts "flat timing: FAIL"
  exit 1
}
if {[llength $failures]} {
  puts "failed: [join $failures {, }]"
  puts "flat timing: FAIL"
  exit 1
}
puts "flat timing: PASS"
