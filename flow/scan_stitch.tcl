# Scan chains stitched by location after global placement

proc scan_flop_location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Chain k takes the k-th strip of scan flops from the west, equal in count, and
# runs from its scan_in on the north edge to its scan_out on the south edge in
# bands of band_height um, alternating east and west from band to band.
proc stitch_scan_chains {block chain_count band_height chain_file} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops [list $inst {*}[scan_flop_location $inst]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set band_dbu [expr {int($band_height * [$block getDbUnitsPerMicron])}]
  set out [open $chain_file w]
  puts $out "# chain position instance; the scan flops have QN only, so each stage inverts"
  for {set k 0} {$k < $chain_count} {incr k} {
    set strip [lrange $flops [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
    set ordered {}
    foreach flop $strip {
      lassign $flop inst x y
      set band [expr {-$y / $band_dbu}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend ordered [list $inst $band $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set previous [$scan_in getNet]
    set position 0
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      puts $out "$k $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    release_scan_output $block $scan_out
    $scan_out connect $previous
    puts "scan chain $k: $position flops"
  }
  close $out
}

# The RTL ties each scan_out low. The tie's net, and a buffer and tie cell left
# without loads, are removed.
proc release_scan_output {block scan_out} {
  set net [$scan_out getNet]
  $scan_out disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      break
    }
    set driver [[lindex $drivers 0] getInst]
    set input_net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Chains stitched again once the clock tree stands
# Each chain keeps its flops, its scan_in and its scan_out, but takes the
# flops of one clock net one after another, so that only the links between
# clock nets can see skew. Clock nets follow each other in bands of
# group_band_height um from north to south, and the flops on one net in bands
# of band_height um, alternating east and west. Buffers and delay cells left
# without loads are removed.
proc restitch_by_clock_net {block chain_file band_height group_band_height} {
  set by_name [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set chains [dict create]
  set chain_stream [open $chain_file]
  while {[gets $chain_stream line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 3} {
      continue
    }
    lassign $line chain position name
    if {![dict exists $by_name $name]} {
      error "scan flop $name of chain $chain is not in the design"
    }
    set inst [dict get $by_name $name]
    dict lappend chains $chain [list $position $inst]
  }
  close $chain_stream
  set dbu [$block getDbUnitsPerMicron]
  set band_dbu [expr {int($band_height * $dbu)}]
  set group_band_dbu [expr {int($group_band_height * $dbu)}]

  set out [open $chain_file w]
  puts $out "# chain position instance; the scan flops have QN only, so each stage inverts"
  foreach chain [lsort -integer [dict keys $chains]] {
    set flops {}
    foreach entry [lsort -integer -index 0 [dict get $chains $chain]] {
      lappend flops [lindex $entry 1]
    }
    set head [scan_head_net $block $chain]
    set tail_load [scan_tail_load $block $chain]

    # flops by clock net
    set groups [dict create]
    foreach inst $flops {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $groups {
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lassign [scan_flop_location $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $members]}]
      set band [expr {-($sum_y / [llength $members]) / $group_band_dbu}]
      lappend keyed [list $members $band [expr {$band % 2 ? -$x : $x}]]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    set ordered {}
    foreach group $keyed {
      set members {}
      foreach inst [lindex $group 0] {
        lassign [scan_flop_location $inst] x y
        set band [expr {-$y / $band_dbu}]
        lappend members [list $inst $band [expr {$band % 2 ? -$x : $x}]]
      }
      set members [lsort -integer -index 2 $members]
      foreach member [lsort -integer -index 1 $members] {
        lappend ordered [lindex $member 0]
      }
    }

    set previous $head
    set position 0
    foreach inst $ordered {
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $previous
      remove_unloaded_buffers $block $old
      set previous [[$inst findITerm QN] getNet]
      puts $out "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    set old [$tail_load getNet]
    $tail_load disconnect
    $tail_load connect $previous
    remove_unloaded_buffers $block $old
    puts "scan chain $chain: $position flops on [dict size $groups] clock nets"
  }
  close $out
}

# The net that reaches the chain's first flop from scan_in, through any
# buffers
proc scan_head_net {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[[$iterm getInst] findITerm Y] ne "NULL"} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "scan_in\[$chain\] reaches no scan flop through buffers"
}

# The pin on the way to scan_out that the chain's last flop drives, through
# any buffers
proc scan_tail_load {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set load $port
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[$driver findITerm QN] ne "NULL"} {
      return $load
    }
    if {[$driver findITerm A] eq "NULL"} {
      break
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  error "scan_out\[$chain\] is not reached from a flop through buffers"
}

proc remove_unloaded_buffers {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || [$driver findITerm A] eq "NULL" || [llength [$driver getITerms]] > 4} {
      return
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}
