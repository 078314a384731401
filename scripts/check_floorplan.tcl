# Floorplan and scan targets of a placed or routed level, against the level's table

set failures 0
set scan_through {}
set chains {}
set sided {}
set decoded_wires {}
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]

proc report {check ok detail} {
  global failures
  if {$ok} {
    puts "PASS $check $detail"
  } else {
    puts "FAIL $check $detail"
    incr failures
  }
}

proc some {items} {
  set shown [lrange $items 0 9]
  if {[llength $items] > 10} {
    lappend shown "and [expr {[llength $items] - 10}] more"
  }
  return [join $shown ", "]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc routing_level {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "unknown layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

proc bterm_name {bterm} {
  return [string map {\\ {}} [$bterm getName]]
}

proc bterm_boxes {bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  return $boxes
}

proc signal_bterms {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [bterm_name $bterm]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc buffer_like {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

# Scan inputs and ports reached from a net, through buffers and inverters.
# A block named in a scan_through row counts as a scan input at its chain's
# input pin.
proc scan_loads {net} {
  global scan_through
  set inputs {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [bterm_name $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend inputs $iterm
      } elseif {[dict exists $scan_through $master] && [regexp {^(.*)\[\d+\]$} $pin -> base] &&
                $base eq [lindex [dict get $scan_through $master] 0]} {
        lappend inputs $iterm
      } elseif {[buffer_like $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $inputs $ports]
}

# The port that drives a net, back through buffers and inverters
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [bterm_name $bterm]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [buffer_like [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Routed segments of a net as {layer xMin yMin xMax yMax}, vias left out,
# decoded once a net
proc wire_segments {net} {
  global decoded_wires wire_paths wire_path wire_path_shape
  if {[dict exists $decoded_wires $net]} {
    return [dict get $decoded_wires $net]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_path_shape]} {
      set shape [$wire_path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  dict set decoded_wires $net $segments
  return $segments
}

# Ports by glob pattern, or a bus range written base[first:last]
proc named_bterms {name} {
  global block
  if {![regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base first last]} {
    return [signal_bterms $name]
  }
  set found {}
  for {set index $first} {$index <= $last} {incr index} {
    set bterm [$block findBTerm "$base\[$index\]"]
    if {$bterm ne "NULL"} {
      lappend found $bterm
    }
  }
  return $found
}

proc pin_centre {bterm axis} {
  set box [lindex [bterm_boxes $bterm] 0]
  if {$axis eq "x"} {
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Table
set table {}
set table_file [open $::env(CHECK_TABLE)]
foreach line [split [read $table_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend table $line
}
close $table_file

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

foreach line $table {
  set key [lindex $line 0]
  set values [lrange $line 1 end]
  switch $key {
    level {
      report level [expr {[$block getName] eq [lindex $values 0]}] "[$block getName], expected [lindex $values 0]"
    }

    settings {
      namespace eval settings [list source [lindex $values 0]]
    }

    setting {
      lassign $values name expected
      set value [expr {[info exists settings::$name] ? [set settings::$name] : "(unset)"}]
      report "setting $name" [expr {$value eq $expected}] "$value, expected $expected"
    }

    utilization {
      lassign $values low high
      set area 0.0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
          continue
        }
        set box [$inst getBBox]
        set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
      }
      set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
      report utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.3f, expected %s to %s" $utilization $low $high]
    }

    aspect {
      lassign $values low high
      set aspect [expr {double([$die dx]) / [$die dy]}]
      report aspect [expr {$aspect >= $low && $aspect <= $high}] [format "%.3f, expected %s to %s" $aspect $low $high]
    }

    side {
      set side [lindex $values 0]
      set wrong {}
      set count 0
      foreach pattern [lrange $values 1 end] {
        set bterms [signal_bterms $pattern]
        if {![llength $bterms]} {
          lappend wrong "$pattern matches no port"
        }
        foreach bterm $bterms {
          incr count
          dict set sided [bterm_name $bterm] $side
          set boxes [bterm_boxes $bterm]
          if {![llength $boxes]} {
            lappend wrong "[bterm_name $bterm] has no pin"
            continue
          }
          foreach box $boxes {
            set direction [[$box getTechLayer] getDirection]
            switch $side {
              north {set ok [expr {[$box yMax] == [$die yMax] && $direction eq "VERTICAL"}]}
              south {set ok [expr {[$box yMin] == [$die yMin] && $direction eq "VERTICAL"}]}
              west {set ok [expr {[$box xMin] == [$die xMin] && $direction eq "HORIZONTAL"}]}
              east {set ok [expr {[$box xMax] == [$die xMax] && $direction eq "HORIZONTAL"}]}
              default {error "unknown side $side"}
            }
            if {!$ok} {
              lappend wrong "[bterm_name $bterm] on [[$box getTechLayer] getName] at [um [$box xMin]] [um [$box yMin]]"
            }
          }
        }
      }
      report "side $side" [expr {![llength $wrong]}] "$count ports [some $wrong]"
    }

    pair_x -
    pair_y {
      lassign $values first second shift distance
      set wrong {}
      set count 0
      foreach bterm [signal_bterms "${first}*"] {
        set name [bterm_name $bterm]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && $base eq $first} {
          set partner "$second\[[expr {$index + $shift}]\]"
        } elseif {$name eq $first} {
          set partner $second
        } else {
          continue
        }
        set other [$block findBTerm $partner]
        if {$other eq "NULL"} {
          continue
        }
        incr count
        set box [lindex [bterm_boxes $bterm] 0]
        set other_box [lindex [bterm_boxes $other] 0]
        if {$box eq "" || $other_box eq ""} {
          lappend wrong "$name or $partner has no pin"
          continue
        }
        if {$key eq "pair_x"} {
          set offset [um [expr {abs([$box xMin] + [$box xMax] - [$other_box xMin] - [$other_box xMax]) / 2}]]
        } else {
          set offset [um [expr {abs([$box yMin] + [$box yMax] - [$other_box yMin] - [$other_box yMax]) / 2}]]
        }
        if {abs($offset - $distance) > 0.001} {
          lappend wrong "$name and $partner $offset um apart"
        }
      }
      if {!$count} {
        lappend wrong "no pair of $first and $second"
      }
      report "$key $first $second" [expr {![llength $wrong]}] "$count pairs [some $wrong]"
    }

    top_layer {
      set top [routing_level [lindex $values 0]]
      set wrong {}
      foreach bterm [$block getBTerms] {
        foreach box [bterm_boxes $bterm] {
          if {[[$box getTechLayer] getRoutingLevel] > $top} {
            lappend wrong "pin [bterm_name $bterm] on [[$box getTechLayer] getName]"
          }
        }
      }
      foreach net [$block getNets] {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {![$box isVia] && [$layer getRoutingLevel] > $top} {
              lappend wrong "[$net getName] wire on [$layer getName]"
            }
          }
        }
        foreach layer_name [lsort -unique [lmap segment [wire_segments $net] {lindex $segment 0}]] {
          if {[routing_level $layer_name] > $top} {
            lappend wrong "[$net getName] routed on $layer_name"
          }
        }
      }
      report "top_layer [lindex $values 0]" [expr {![llength $wrong]}] [some [lsort -unique $wrong]]
    }

    supply_pins {
      set layer_name [lindex $values 0]
      set wrong {}
      set count 0
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
          continue
        }
        incr count
        set boxes [bterm_boxes $bterm]
        if {![llength $boxes]} {
          lappend wrong "[bterm_name $bterm] has no pin"
        }
        foreach box $boxes {
          if {[[$box getTechLayer] getName] ne $layer_name} {
            lappend wrong "[bterm_name $bterm] on [[$box getTechLayer] getName]"
          }
        }
      }
      if {$count < 2} {
        lappend wrong "$count supply ports"
      }
      report "supply_pins $layer_name" [expr {![llength $wrong]}] "$count supply ports [some [lsort -unique $wrong]]"
    }

    macro {
      set master_name [lindex $values 0]
      set orientations [lrange $values 1 end]
      set wrong {}
      set count 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
          continue
        }
        incr count
        if {[$inst getOrient] ni $orientations} {
          lappend wrong "[$inst getName] [$inst getOrient]"
        }
        if {![$inst isFixed]} {
          lappend wrong "[$inst getName] not fixed"
        }
      }
      if {!$count} {
        lappend wrong "no instance of $master_name"
      }
      report "macro $master_name" [expr {![llength $wrong]}] "$count instances [some $wrong]"
    }

    keepout {
      lassign $values distance_x distance_y master_name
      if {$distance_y eq ""} {
        set distance_y $distance_x
      }
      set distance_x [ord::microns_to_dbu $distance_x]
      set distance_y [ord::microns_to_dbu $distance_y]
      set macros {}
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ($master_name eq "" || [$master getName] eq $master_name)} {
          lappend macros $inst
        }
      }
      set wrong {}
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
          continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
          set halo [$macro getBBox]
          if {[$box xMax] > [$halo xMin] - $distance_x && [$box xMin] < [$halo xMax] + $distance_x &&
              [$box yMax] > [$halo yMin] - $distance_y && [$box yMin] < [$halo yMax] + $distance_y} {
            lappend wrong "[$inst getName] by [$macro getName]"
          }
        }
      }
      report "keepout $values" [expr {![llength $wrong]}] "[llength $macros] macros [some $wrong]"
    }

    scan {
      lassign $values chain_count input_name output_name enable_name
      set exempt [lrange $values 4 end]
      set in_chain {}
      set wrong {}
      for {set k 0} {$k < $chain_count} {incr k} {
        set input [$block findBTerm "$input_name\[$k\]"]
        if {$input eq "NULL"} {
          lappend wrong "no port $input_name\[$k\]"
          continue
        }
        set net [$input getNet]
        set length 0
        set blocks 0
        set entered {}
        while 1 {
          lassign [scan_loads $net] inputs ports
          if {[llength $inputs] == 0 && "$output_name\[$k\]" in $ports} {
            break
          }
          if {[llength $inputs] != 1} {
            lappend wrong "chain $k breaks after $length flops ([llength $inputs] scan inputs, ports $ports)"
            break
          }
          set scan_input [lindex $inputs 0]
          set flop [$scan_input getInst]
          if {[dict exists $in_chain $flop]} {
            lappend wrong "[$flop getName] in chains [dict get $in_chain $flop] and $k"
            break
          }

          # A block hands the chain on from its output pin of the same index.
          set master [[$flop getMaster] getName]
          if {[dict exists $scan_through $master]} {
            if {[dict exists $entered $scan_input]} {
              lappend wrong "chain $k enters [$flop getName] twice"
              break
            }
            dict set entered $scan_input 1
            regexp {\[(\d+)\]$} [[$scan_input getMTerm] getName] -> index
            set output [$flop findITerm "[lindex [dict get $scan_through $master] 1]\[$index\]"]
            if {$output eq "NULL"} {
              lappend wrong "chain $k enters [$flop getName] and has no way out"
              break
            }
            incr blocks
            set net [$output getNet]
            continue
          }
          dict set in_chain $flop $k
          incr length
          set net [[$flop findITerm QN] getNet]
        }
        dict set chains $k [list $length $blocks]
        if {$blocks} {
          puts "chain $k: $length flops and $blocks blocks"
        } else {
          puts "chain $k: $length flops"
        }
      }
      set flops 0
      foreach inst [$block getInsts] {
        if {![regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} {
          continue
        }
        incr flops
        set name [string map {\\ {}} [$inst getName]]
        set excused 0
        foreach pattern $exempt {
          if {[string match $pattern $name]} {
            set excused 1
          }
        }
        if {$excused} {
          continue
        }
        if {![dict exists $in_chain $inst]} {
          lappend wrong "$name in no chain"
        } elseif {[driving_port [[$inst findITerm SE] getNet]] ne $enable_name} {
          lappend wrong "$name has SE off $enable_name"
        }
      }
      report "scan $chain_count chains" [expr {![llength $wrong]}] "[dict size $in_chain] of $flops flops chained [some $wrong]"
    }

    outline {
      lassign $values width height tolerance
      set ok [expr {abs([um [$die xMin]]) <= $tolerance && abs([um [$die yMin]]) <= $tolerance &&
                    abs([um [$die dx]] - $width) <= $tolerance && abs([um [$die dy]] - $height) <= $tolerance}]
      report outline $ok [format "%.3f x %.3f um at %.3f %.3f, expected %s x %s at 0 0 within %s" \
        [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]] $width $height $tolerance]
    }

    instances {
      lassign $values master_name expected
      set count [llength [instances_of $master_name]]
      report "instances $master_name" [expr {$count == $expected}] "$count, expected $expected"
    }

    place {
      lassign $values name orientation x y tolerance
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        report "place $name" 0 "no such instance"
        continue
      }
      set box [$inst getBBox]
      set wrong {}
      if {[$inst getOrient] ne $orientation} {
        lappend wrong "orientation [$inst getOrient]"
      }
      if {![$inst isFixed]} {
        lappend wrong "not fixed"
      }
      if {abs([um [$box xMin]] - $x) > $tolerance || abs([um [$box yMin]] - $y) > $tolerance} {
        lappend wrong "off by more than $tolerance um"
      }
      report "place $name" [expr {![llength $wrong]}] [join [concat [list [format "%s at %.3f %.3f" \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]]] "expected $orientation at $x $y"] $wrong] ", "]
    }

    halo {
      set master_name [lindex $values 0]
      set expected [lrange $values 1 4]
      set wrong {}
      set insts [instances_of $master_name]
      foreach inst $insts {
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
          lappend wrong "[$inst getName] has no halo"
          continue
        }
        set sides [lmap dbu [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {um $dbu}]
        foreach side $sides target $expected {
          if {abs($side - $target) > 0.001} {
            lappend wrong "[$inst getName] halo $sides"
            break
          }
        }
      }
      if {![llength $insts]} {
        lappend wrong "no instance of $master_name"
      }
      report "halo $master_name" [expr {![llength $wrong]}] "[llength $insts] instances, expected $expected [some $wrong]"
    }

    channels {
      # Each block's nearest neighbour to the east and to the north, among
      # those that overlap it across the channel
      lassign $values master_name low high
      set insts [instances_of $master_name]
      set wrong {}
      set widths {}
      foreach inst $insts {
        set box [$inst getBBox]
        foreach direction {east north} {
          set nearest ""
          foreach other $insts {
            set other_box [$other getBBox]
            if {$direction eq "east"} {
              set gap [expr {[$other_box xMin] - [$box xMax]}]
              set overlap [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
              set aligned [expr {[$other_box yMin] == [$box yMin]}]
            } else {
              set gap [expr {[$other_box yMin] - [$box yMax]}]
              set overlap [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
              set aligned [expr {[$other_box xMin] == [$box xMin]}]
            }
            if {$overlap && $gap >= 0 && ($nearest eq "" || $gap < [lindex $nearest 0])} {
              set nearest [list $gap $other $aligned]
            }
          }
          if {$nearest eq ""} {
            continue
          }
          lassign $nearest gap other aligned
          set width [um $gap]
          lappend widths $width
          if {$width < $low || $width > $high} {
            lappend wrong [format "%s to %s %.3f um" [$inst getName] [$other getName] $width]
          }
          if {!$aligned} {
            lappend wrong "[$inst getName] and [$other getName] not aligned"
          }
        }
      }
      set widths [lsort -real -unique $widths]
      report "channels $master_name" [expr {[llength $widths] && ![llength $wrong]}] \
        "[llength $insts] instances, widths [join $widths {, }] um, expected $low to $high [some $wrong]"
    }

    span {
      # Pin centres along one axis
      lassign $values axis low high
      set wrong {}
      set count 0
      foreach name [lrange $values 3 end] {
        set bterms [named_bterms $name]
        if {![llength $bterms]} {
          lappend wrong "$name matches no port"
        }
        foreach bterm $bterms {
          incr count
          if {![llength [bterm_boxes $bterm]]} {
            lappend wrong "[bterm_name $bterm] has no pin"
            continue
          }
          set position [pin_centre $bterm $axis]
          if {$position < $low || $position > $high} {
            lappend wrong "[bterm_name $bterm] at $position"
          }
        }
      }
      report "span $axis $low $high [lrange $values 3 end]" [expr {![llength $wrong]}] "$count ports [some $wrong]"
    }

    order {
      # Pins in this exact order along one axis
      set axis [lindex $values 0]
      set expected {}
      foreach name [lrange $values 1 end] {
        lappend expected {*}[lmap bterm [named_bterms $name] {bterm_name $bterm}]
      }
      set placed {}
      foreach name $expected {
        set bterm [$block findBTerm $name]
        if {[llength [bterm_boxes $bterm]]} {
          lappend placed [list $name [pin_centre $bterm $axis]]
        }
      }
      set found [lmap entry [lsort -real -index 1 $placed] {lindex $entry 0}]
      set wrong {}
      foreach name $expected actual $found {
        if {$name ne $actual} {
          lappend wrong "$actual where $name is expected"
        }
      }
      report "order $axis [lrange $values 1 end]" [expr {[llength $expected] && ![llength $wrong]}] \
        "[llength $found] of [llength $expected] ports [some $wrong]"
    }

    all_sided {
      set wrong {}
      foreach bterm [signal_bterms *] {
        if {![dict exists $sided [bterm_name $bterm]]} {
          lappend wrong "[bterm_name $bterm] in no side row"
        }
      }
      report all_sided [expr {![llength $wrong]}] "[dict size $sided] ports in side rows [some $wrong]"
    }

    signal_layers {
      # Signal pins and routed signal wires
      lassign $values bottom_name top_name
      set bottom [routing_level $bottom_name]
      set top [routing_level $top_name]
      set wrong {}
      set routed 0
      foreach bterm [signal_bterms *] {
        foreach box [bterm_boxes $bterm] {
          set level [[$box getTechLayer] getRoutingLevel]
          if {$level < $bottom || $level > $top} {
            lappend wrong "pin [bterm_name $bterm] on [[$box getTechLayer] getName]"
          }
        }
      }
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
          continue
        }
        set segments [wire_segments $net]
        if {[llength $segments]} {
          incr routed
        }
        foreach layer_name [lsort -unique [lmap segment $segments {lindex $segment 0}]] {
          set level [routing_level $layer_name]
          if {$level < $bottom || $level > $top} {
            lappend wrong "[$net getName] routed on $layer_name"
          }
        }
      }
      report "signal_layers $bottom_name $top_name" [expr {![llength $wrong]}] "$routed routed nets [some $wrong]"
    }

    over_blocks {
      # Wires over a block, more than margin inside its edge, where the
      # block's pins end
      lassign $values master_name lowest_name margin
      set lowest [routing_level $lowest_name]
      set margin [ord::microns_to_dbu $margin]
      set areas {}
      foreach inst [instances_of $master_name] {
        set box [$inst getBBox]
        lappend areas [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
          [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
      }
      set low_layers {}
      foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest} {
          dict set low_layers [$layer getName] 1
        }
      }
      set wrong {}
      set routed 0
      foreach net [$block getNets] {
        set segments [wire_segments $net]
        if {[llength $segments]} {
          incr routed
        }
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia]} {
              lappend segments [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
        foreach segment $segments {
          lassign $segment layer_name x_min y_min x_max y_max
          if {![dict exists $low_layers $layer_name]} {
            continue
          }
          foreach area $areas {
            lassign $area area_x_min area_y_min area_x_max area_y_max
            if {$x_max > $area_x_min && $x_min < $area_x_max && $y_max > $area_y_min && $y_min < $area_y_max} {
              lappend wrong "[$net getName] on $layer_name"
            }
          }
        }
      }
      report "over_blocks $master_name $lowest_name" [expr {![llength $wrong]}] \
        "[llength $areas] blocks, $routed routed nets [some [lsort -unique $wrong]]"
    }

    scan_through {
      lassign $values master_name input_name output_name
      dict set scan_through $master_name [list $input_name $output_name]
    }

    chain_blocks -
    chain_flops -
    chain_spread {
      # Chains first to last, as the scan row traced them
      lassign $values first last low high
      set wrong {}
      set counts {}
      for {set k $first} {$k <= $last} {incr k} {
        if {![dict exists $chains $k]} {
          lappend wrong "chain $k not traced"
          continue
        }
        lassign [dict get $chains $k] length blocks
        lappend counts [expr {$key eq "chain_blocks" ? $blocks : $length}]
      }
      if {![llength $counts]} {
        report "$key $first $last" 0 "no chain traced"
        continue
      }
      set counts [lsort -integer $counts]
      switch $key {
        chain_blocks {
          set expected "$low each"
          set ok [expr {[lindex $counts 0] == $low && [lindex $counts end] == $low}]
        }
        chain_flops {
          set expected "$low to $high"
          set ok [expr {[lindex $counts 0] >= $low && [lindex $counts end] <= $high}]
        }
        chain_spread {
          set expected "at most $low apart"
          set ok [expr {[lindex $counts end] - [lindex $counts 0] <= $low}]
        }
      }
      report "$key $first $last" [expr {$ok && ![llength $wrong]}] \
        "[lindex $counts 0] to [lindex $counts end], expected $expected [some $wrong]"
    }

    default {
      error "unknown key $key in $::env(CHECK_TABLE)"
    }
  }
}

if {$failures} {
  puts "floorplan check: FAIL ($failures)"
  exit 1
}
puts "floorplan check: PASS"
