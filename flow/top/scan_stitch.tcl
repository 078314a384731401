# Top scan chains, stitched by location after global placement

# The two plain flops after each reset synchronizer were swapped with the
# rest. They go back to plain flops here, so that shift never drives a reset.
proc is_reset_sync_flop {name} {
  foreach pattern {*reset_sync* *u_fabric_reset* *u_compute_reset*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc unswap_scan_flop {block inst} {
  global scan_flop_of
  set plain_of [lreverse $scan_flop_of]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set master [dict get $plain_of [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
}

# Flops whose D comes from the output of a reset synchronizer's pipe1 flop,
# directly or through one inverter or buffer
proc reset_pipe_successors {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![is_reset_sync_flop [$inst getName]] || ![string match *pipe1* [$inst getName]]} {
      continue
    }
    set nets [list [[$inst findITerm QN] getNet]]
    foreach iterm [[lindex $nets 0] getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [$cell getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found [[$iterm getInst] getName]
        }
      }
    }
  }
  return $found
}

# Order a group of flops in bands of band_height um, alternating east and west
# from band to band, north to south or south to north.
proc order_by_bands {block flops band_height direction} {
  set band_dbu [expr {int($band_height * [$block getDbUnitsPerMicron])}]
  set ordered {}
  foreach inst $flops {
    lassign [scan_flop_location $inst] x y
    set band [expr {$direction eq "north" ? $y / $band_dbu : -$y / $band_dbu}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $inst $band $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lmap entry $ordered {lindex $entry 0}]

  # No chain may end on a synchronizer's first stage, because its value is
  # not defined at capture. The last other flop is moved to the end instead.
  for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match *stage1* [[lindex $ordered $last] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "chain holds only synchronizer first stages"
  }
  set flop [lindex $ordered $last]
  return [concat [lreplace $ordered $last $last] [list $flop]]
}

# Split flops into count strips of equal size from west to east.
proc strips_from_west {flops count} {
  set located [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[scan_flop_location $inst]}]]
  set total [llength $located]
  set strips {}
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $located [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    lappend strips [lmap entry $strip {lindex $entry 0}]
  }
  return $strips
}

# Buffers between a tile's scan output and the top's scan_out port
# Timing-driven global placement buffers the net from a tile's chain end to
# its port at the north edge before the chains are stitched. Those buffers are
# removed, so that the chain leaves the tile straight for the nearest top flop
# and not by way of the north edge.
proc remove_port_buffers {block tile_net} {
  set net $tile_net
  set buffers {}
  while {[llength [$net getBTerms]] == 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "net [$net getName] from a tile's scan output reaches no port through buffers"
    }
    set buffer [[lindex $loads 0] getInst]
    lappend buffers $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  if {$net eq $tile_net} {
    return
  }
  set port [lindex [$net getBTerms] 0]
  $port disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $port connect $tile_net
}

# Connect flops in order from a start net to a scan_out port.
proc stitch_segment {block start_net flops scan_out} {
  set previous $start_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  release_scan_output $block $scan_out
  $scan_out connect $previous
}

proc stitch_top_scan_chains {block band_height chain_file} {
  # Reset synchronizers out of the chains
  set reset_flops [reset_pipe_successors $block]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ([is_reset_sync_flop [$inst getName]] || [$inst getName] in $reset_flops)} {
      unswap_scan_flop $block $inst
    }
  }

  # Scan flops by clock
  set compute_names {}
  foreach inst [all_registers -clock clk -cells] {
    dict set compute_names [string map {\\ {}} [get_full_name $inst]] 1
  }
  set fabric_names {}
  foreach inst [all_registers -clock fab_clk -cells] {
    dict set fabric_names [string map {\\ {}} [get_full_name $inst]] 1
  }
  set compute {}
  set fabric {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $compute_names $name]} {
      lappend compute $inst
    } elseif {[dict exists $fabric_names $name]} {
      lappend fabric $inst
    } else {
      error "scan flop $name has no clock"
    }
  }

  set out [open $chain_file w]
  puts $out "# chain position instance; the scan flops have QN only, so each stage inverts"
  puts $out "# a tile stands for its own chain k, where k is the top chain modulo 4"

  # Compute chains 0 to 15
  # Top chain 4C + k runs through chain k of the four tiles of column C, which
  # the RTL joins, and then through the top flops of strip 4C + k from the
  # west, from south to north and out at the north edge. The tiles and these
  # flops are all on clk, so the chains need no lockup latch.
  set strips [strips_from_west $compute 16]
  for {set chain 0} {$chain < 16} {incr chain} {
    set column [expr {$chain / 4}]
    set k [expr {$chain % 4}]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tile_net [[[$block findInst u_tile_r3c$column] findITerm "scan_out\[$k\]"] getNet]
    remove_port_buffers $block $tile_net
    $scan_out disconnect
    $tile_net rename "u_tile_r3c${column}_scan_out_$k"
    set flops [order_by_bands $block [lindex $strips $chain] $band_height north]
    stitch_segment $block $tile_net $flops $scan_out

    set position 0
    for {set row 0} {$row < 4} {incr row} {
      puts $out "$chain $position u_tile_r${row}c$column"
      incr position
    }
    foreach inst $flops {
      puts $out "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    puts "scan chain $chain: 4 tile chains and [llength $flops] top flops"
  }

  # Fabric chains 16 and 17, both from and to the north-west corner
  set strips [strips_from_west $fabric 2]
  foreach chain {16 17} strip $strips {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set start_net [$scan_in getNet]
    if {$start_net eq "NULL"} {
      set start_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $start_net
    }
    set flops [order_by_bands $block $strip $band_height south]
    stitch_segment $block $start_net $flops [$block findBTerm "scan_out\[$chain\]"]
    set position 0
    foreach inst $flops {
      puts $out "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    puts "scan chain $chain: [llength $flops] top flops"
  }
  close $out
}
