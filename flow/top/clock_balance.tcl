# Latency balance of the top's clock trees, after the tree and again on
# global-route parasitics

proc mean_arrival {pins} {
  report_worst_slack -max > /dev/null
  set sum 0.0
  set count 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set sum [expr {$sum + [$path arrival]}]
    incr count
  }
  if {$count == 0} {
    error "no clock arrival at [llength $pins] pins"
  }
  return [expr {$sum / $count * 1e12}]
}

# The tile's mean register clock arrival at one library corner, written with
# its views
proc tile_insertion_delay {view_dir {corner SS}} {
  set stream [open $view_dir/rdu_tile_$corner.insertion]
  set line [read $stream]
  close $stream
  if {![regexp {mean_register_clock_arrival_ps ([0-9.]+)} $line -> insertion]} {
    error "no mean register clock arrival in $view_dir/rdu_tile_$corner.insertion"
  }
  return $insertion
}

# The top's own clk registers by band, from the band root that clocks them
proc band_register_pins {} {
  set bands [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rdu_tile"} {
      continue
    }
    dict lappend bands [clock_band_of [sta::sta_to_db_pin $pin]] $pin
  }
  return $bands
}

proc clock_band_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[regexp {^band_clock_(\w+)_root$} [$driver getName] -> band]} {
      return $band
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return none
    }
    set net [[$driver findITerm $input] getNet]
  }
  return none
}

# The middle of the given pins, in um
proc pins_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

# count delay buffers in series in front of the given load pins
# The chain stands at the middle of its loads. Placed at the first load, one
# chain drove registers up to 109 um away on the west band, and their clock
# pins broke the clock slew limit at TT (162.7 ps against 60 ps, run
# signoff_1 after its ECO).
set clock_balance_count 0
proc delay_loads {iterms count master} {
  global clock_balance_count
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set location [pins_centroid $iterms]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $master -load_pins $pins -location $location \
      -buffer_name clock_balance_$clock_balance_count -net_name clock_balance_net_$clock_balance_count
    incr clock_balance_count
  }
}

# Arrival of one pin, in ps, from the parasitics of the last estimate
proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc db_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Band roots
# The band roots are delayed so that the median register of each band is
# clocked with the latest band's, before the groups are balanced one by one.
proc balance_band_roots {master step estimate_command} {
  set block [ord::get_db_block]
  report_worst_slack -max > /dev/null
  set medians [dict create]
  dict for {band pins} [band_register_pins] {
    if {$band eq "none"} {
      continue
    }
    set arrivals [lsort -real [lmap pin $pins {pin_arrival $pin}]]
    dict set medians $band [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  }
  foreach band {west north south} {
    if {![dict exists $medians $band]} {
      error "no registers on the $band band's tree"
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $medians]]
  dict for {band median} $medians {
    set count [expr {round(($latest - $median) / $step)}]
    puts [format "balance: %s band median register at %.1f ps, %d delay buffers" $band $median $count]
    if {$count > 0} {
      delay_loads [list [[$block findInst band_clock_${band}_root] findITerm A]] $count $master
    }
  }
  eval $estimate_command
}

# Clock groups
# A group is the set of registers that one delay point moves together: the
# registers behind a clock gate (delayed at the gate's clock pin), the
# registers that hang on one net of a band tree without a gate (delayed as a
# set of load pins), or one plane store macro's read clock (delayed at its
# buffer, or its write clock). Returns {key {sinks pins}}, where sinks are the database pins to
# delay and pins the clock pins whose mean arrival the group has.
proc clock_groups {clock} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "rdu_tile"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$ref eq "fakeregfile_128x64"} {
      if {$driver eq "NULL" || ![string match rclk_buffer_* [$driver getName]]} {
        continue
      }
      set key "macro [$driver getName]"
      set sink [$driver findITerm A]
    } else {
      set gate [clock_gate_of $iterm]
      if {$gate ne "NULL"} {
        set key "gate [$gate getName]"
        set sink [$gate findITerm CLK]
      } else {
        # Registers on one net are grouped by square of the floorplan, so
        # that each square's chain stands beside its registers.
        lassign [$iterm getAvgXY] found x y
        set bin [ord::microns_to_dbu $::clock_group_square]
        set key [format "net %s @%d,%d" [$net getName] [expr {$x / $bin}] [expr {$y / $bin}]]
        set sink $iterm
      }
    }
    if {![dict exists $groups $key]} {
      dict set groups $key [list {} {}]
    }
    lassign [dict get $groups $key] sinks pins
    if {[lsearch -exact $sinks $sink] < 0} {
      lappend sinks $sink
    }
    lappend pins $pin
    dict set groups $key [list $sinks $pins]
  }
  # The write clocks are no register clock pins to the timer.
  if {$clock eq "fab_clk"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set iterm [$inst findITerm wclk]
        dict set groups "macro [$inst getName]" [list [list $iterm] [list [db_pin $iterm]]]
      }
    }
  }
  return $groups
}

# The nearest clock gate above a clock pin, or NULL where a band root comes
# first
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match band_clock_* [$driver getName]]} {
      return NULL
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# Distance from the sinks' middle to the driver of their net, in um
proc driver_distance {sinks} {
  set driver [net_driver [[lindex $sinks 0] getNet]]
  if {$driver eq "NULL"} {
    return 0.0
  }
  lassign [pins_centroid $sinks] x y
  set box [$driver getBBox]
  set driver_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set driver_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
}

# A buffer beside every register or gate clock pin that lies far from its
# driver. The tree builder hung col_en[5]_reg 85.6 um from the leaf buffer of
# its gate's tree, and its clock pin came out at 106.8 ps of slew at TT
# against 60 ps (run signoff_2).
proc buffer_far_clock_pins {master distance} {
  set far {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [driver_distance [list $clock_pin]] > $distance} {
      lappend far $clock_pin
    }
  }
  foreach clock_pin $far {
    insert_buffer -buffer_cell $master -load_pins [list [db_pin $clock_pin]] \
      -location [pins_centroid [list $clock_pin]] -buffer_name far_clock_buffer_ -net_name far_clock_net_
  }
  puts "clock: [llength $far] clock pins more than $distance um from their driver buffered"
}

# Move a late group one stage up its tree, off a tree or repair buffer that
# has other loads, onto the net that feeds it. Band roots, gates and the tile
# tree stay, and no cell is removed, since the parasitics estimate stopped
# (EST-0104) after buffers were taken out here. Returns 1 if the group moved.
proc advance_sinks {sinks} {
  set net [[lindex $sinks 0] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^(clkbuf_|wire|max_length|load_slew)} [$driver getName]]} {
    return 0
  }
  set upstream [[$driver findITerm A] getNet]
  if {$upstream eq "NULL" || [net_driver $upstream] eq "NULL"} {
    return 0
  }
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $sinks $iterm] < 0} {
      set others 1
    }
  }
  if {!$others} {
    return 0
  }
  set net_name [$net getName]
  set upstream_name [$upstream getName]
  foreach iterm $sinks {
    set pin [db_pin $iterm]
    disconnect_pin $net_name $pin
    connect_pin $upstream_name $pin
  }
  return 1
}

# Late rising arrival of a pin at each timing corner, {corner ps}
proc pin_arrivals {pin} {
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock mark]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# Mean arrival of each group at each corner, {key {corner ps}}
proc group_means {groups corners} {
  report_worst_slack -max > /dev/null
  set means [dict create]
  dict for {key group} $groups {
    lassign $group sinks pins
    set sums [dict create]
    foreach corner $corners {
      dict set sums $corner 0.0
    }
    foreach pin $pins {
      set arrivals [pin_arrivals $pin]
      foreach corner $corners {
        if {![dict exists $arrivals $corner]} {
          error "no $corner clock arrival at [get_full_name $pin]"
        }
        dict set sums $corner [expr {[dict get $sums $corner] + [dict get $arrivals $corner]}]
      }
    }
    dict set means $key [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
  }
  return $means
}

# The tiles' registers are clocked at the tile pin's arrival plus the tile's
# own insertion delay, the mean that its views give, {corner ps}.
proc tile_register_arrival {view_dir corners} {
  global timing_corners
  set pins [get_pins u_tile_*/clk]
  set group_means [group_means [dict create tiles [list {} $pins]] $corners]
  return [dict map {corner mean} [dict get $group_means tiles] {
    expr {$mean + [tile_insertion_delay $view_dir [dict get $timing_corners $corner]]}
  }]
}

proc weighted_percentile {means groups corner fraction} {
  set weighted {}
  set total 0
  dict for {key mean} $means {
    set count [llength [lindex [dict get $groups $key] 1]]
    lappend weighted [list [dict get $mean $corner] $count]
    incr total $count
  }
  set seen 0
  foreach entry [lsort -real -index 0 $weighted] {
    incr seen [lindex $entry 1]
    if {$seen >= $fraction * $total} {
      return [lindex $entry 0]
    }
  }
  return [lindex [lsort -real -index 0 $weighted] end 0]
}

# The target at each corner is the later of the tiles' registers and the
# group mean below which 95% of the top's registers lie, so that one far
# group does not delay every other. A chain of delay buffers changes less from
# SS to FF than a tree with its gate and wires, so a group balanced at SS
# alone was 29 ps late at FF, and the sequencer inputs could then meet hold
# only by breaking setup. Each group is therefore given the mean of the
# buffer counts that the two corners ask for. An early group gets delay
# buffers at its sinks, a late group moves up its tree, and the tile tree is
# delayed at its root if the tiles are early. Three rounds to the first
# round's targets, each on the parasitics after the last.
proc balance_count {mean target steps} {
  set sum 0.0
  dict for {corner step} $steps {
    set sum [expr {$sum + ([dict get $target $corner] - [dict get $mean $corner]) / $step}]
  }
  return [expr {$sum / [dict size $steps]}]
}

proc format_corners {values} {
  return [join [lmap {corner value} $values {format "%s %.1f" $corner $value}] ", "]
}

proc balance_clock_groups {clock view_dir master steps estimate_command report_file} {
  set block [ord::get_db_block]
  set out [open $report_file w]
  set tiles [expr {$clock eq "clk"}]
  set corners [dict keys $steps]
  for {set round 1} {$round <= 3} {incr round} {
    set groups [clock_groups $clock]
    set means [group_means $groups $corners]
    set tile_arrival [expr {$tiles ? [tile_register_arrival $view_dir $corners] : {}}]
    if {$round == 1} {
      set target [dict create]
      foreach corner $corners {
        set percentile [weighted_percentile $means $groups $corner 0.95]
        dict set target $corner [expr {$tiles ? max([dict get $tile_arrival $corner], $percentile) : $percentile}]
      }
    }
    puts $out [format "%s round %d: target %s ps (tile registers %s ps), %d groups" \
      $clock $round [format_corners $target] [format_corners $tile_arrival] [dict size $groups]]
    set added 0
    set moved 0
    foreach key [lsort [dict keys $groups]] {
      lassign [dict get $groups $key] sinks pins
      set mean [dict get $means $key]
      # The first buffer of a chain adds more than a step, so the count is
      # rounded down a little, and a group late by two steps or more moves up
      # one tree stage in each of the first two rounds. A third move of two
      # lone registers in the north band stopped the estimate (EST-0104).
      set steps_early [balance_count $mean $target $steps]
      set count [expr {int(floor($steps_early + 0.3))}]
      set action ""
      if {$count > 0} {
        delay_loads $sinks $count $master
        incr added $count
        set action "+$count buffers"
      } elseif {$round == 1 && [driver_distance $sinks] > $::clock_group_square} {
        # A square of registers far from its net's driver gets one buffer
        # beside it for the slew, however late it is.
        delay_loads $sinks 1 $master
        incr added
        set action "+1 buffer beside it"
      } elseif {$round < 3 && $steps_early < -2 && [advance_sinks $sinks]} {
        incr moved
        set action "up one stage"
      }
      puts $out [format "  %-70s %4d registers  %s ps  %s" $key [llength $pins] [format_corners $mean] $action]
    }
    set tile_count 0
    if {$tiles} {
      set tile_count [expr {int(floor([balance_count $tile_arrival $target $steps] + 0.3))}]
      if {$tile_count > 0} {
        delay_loads [list [[$block findInst tile_clock_root] findITerm A]] $tile_count $master
      }
      puts $out [format "  tiles  %s ps  +%d buffers" [format_corners $tile_arrival] [expr {max($tile_count, 0)}]]
    }
    flush $out
    puts [format "balance %s round %d: target %s ps, %d delay buffers added, %d groups moved up, %d at the tile root" \
      $clock $round [format_corners $target] $added $moved [expr {max($tile_count, 0)}]]
    eval $estimate_command
  }
  set groups [clock_groups $clock]
  set means [group_means $groups $corners]
  foreach corner $corners {
    set values [lmap mean [dict values $means] {dict get $mean $corner}]
    puts $out [format "%s balanced at %s: group means %.1f to %.1f ps%s" $clock $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {$tiles ? [format ", tile registers %.1f ps" [dict get [tile_register_arrival $view_dir $corners] $corner]] : ""}]]
  }
  close $out
}

# The builder's delay chain on fab_clk
# The builder balances the registers without a gate against the plane
# store's write clocks and the gates, which it counts as macros, with a chain
# of delay buffers in front of the registers' tree. It made those registers
# 240 ps later than the gated ones, so the chain is tapped earlier, one
# buffer for each step of excess. The buffers left behind drive nothing and
# are removed when the next stage reads the database.
proc trim_delay_chain {port step} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set chain {}
  set net $port_net
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  if {[llength $chain] == 0} {
    puts "clock: no delay chain on $port"
    return
  }
  report_worst_slack -max > /dev/null
  set behind {}
  set others {}
  foreach pin [all_registers -clock $port -clock_pins] {
    if {[clock_gate_of [sta::sta_to_db_pin $pin]] eq "NULL"} {
      lappend behind [pin_arrival $pin]
    } else {
      lappend others [pin_arrival $pin]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend others [pin_arrival [db_pin [$inst findITerm wclk]]]
    }
  }
  set excess [expr {[tcl::mathop::+ {*}$behind] / [llength $behind] - [tcl::mathop::+ {*}$others] / [llength $others]}]
  set skip [expr {min([llength $chain], max(0, int(floor($excess / $step))))}]
  puts [format "clock: %s registers without a gate %.1f ps after the others, %d of %d chain buffers skipped" \
    $port $excess $skip [llength $chain]]
  if {$skip == 0} {
    return
  }
  set end_net [[[lindex $chain end] findITerm Y] getNet]
  set tap [expr {$skip == [llength $chain] ? $port_net : [[[lindex $chain end-$skip] findITerm Y] getNet]}]
  set end_name [$end_net getName]
  set tap_name [$tap getName]
  foreach iterm [$end_net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [db_pin $iterm]
      disconnect_pin $end_name $pin
      connect_pin $tap_name $pin
    }
  }
}

# Clock buffers left with no load, removed before any parasitics exist
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(delaybuf_|clock_balance_|clkbuf_)} [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      set loaded 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            set loaded 1
          }
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  puts "clock: $removed clock buffers without a load removed"
}

# Clock tree buffers and gates beside their loads
# On a band 128 um long and 13 um high, the builder's H-tree put leaf buffers
# up to 105 um from their registers, and those leaves broke the clock slew
# limit at TT. A gate whose registers lie in two bands stood 40 um from the
# root of its own tree, which its x1 output drove at 271 ps of slew. Each
# buffer that the builder placed, and each gate, moves to the middle of its
# loads, the leaves first and then each level above them.
proc clock_node_pins {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list CLK GCLK]
  }
  return [list A Y]
}

# Buffers, inverters and gates of one clock port's trees
proc clock_tree_instances {port} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen [dict create]
  set instances {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend instances $inst
      foreach output {Y GCLK} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $instances
}

# A tree node over the tile array whose loads do not share one channel would
# need a clock wire across a tile, and the clock layers have no track across a
# tile in the direction of its row. The router then cannot leave the net's box
# for the detour (GRT-0183 in signoff_8). Such a node goes to the band beside
# the nearest edge of the array, along which its wires can run, and reaches
# channel loads up their channel.
proc array_side_point {x y loads} {
  global array_x0 array_y0 array_x1 array_y1 band_north_offset band_west_offset
  # loads closer together in x than this share one column channel (8 um wide)
  set channel_load_span 12.0
  if {$x <= $array_x0 || $x >= $array_x1 || $y <= $array_y0 || $y >= $array_y1} {
    return [list $x $y]
  }
  set load_xs [lmap iterm $loads {ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]}]
  if {[tcl::mathfunc::max {*}$load_xs] - [tcl::mathfunc::min {*}$load_xs] <= $channel_load_span} {
    return [list $x $y]
  }
  puts [format "clock: tree node at (%.1f, %.1f) over the array moved to its band" $x $y]
  set west [expr {$x - $array_x0}]
  set south [expr {$y - $array_y0}]
  set north [expr {$array_y1 - $y}]
  if {$west <= $south && $west <= $north} {
    return [list [expr {$array_x0 - $band_west_offset}] $y]
  } elseif {$south <= $north} {
    return [list $x [expr {$array_y0 / 2.0}]]
  }
  return [list $x [expr {$array_y1 + $band_north_offset}]]
}

proc recentre_clock_buffers {} {
  set block [ord::get_db_block]
  # Only the clk trees move. On fab_clk the builder balanced the registers
  # against the plane store's write clocks with its own delay buffers.
  set nodes [dict create]
  foreach inst [clock_tree_instances clk] {
    if {[string match clkbuf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      dict set nodes [$inst getName] $inst
    }
  }
  # height above the sinks: 0 for a node that drives no other node
  set height [dict create]
  set pending [dict values $nodes]
  while {[llength $pending] > 0} {
    set next {}
    foreach inst $pending {
      set level 0
      set ready 1
      set output [$inst findITerm [lindex [clock_node_pins $inst] 1]]
      if {[$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [[$iterm getInst] getName]
          if {[dict exists $nodes $load]} {
            if {![dict exists $height $load]} {
              set ready 0
              break
            }
            set level [expr {max($level, [dict get $height $load] + 1)}]
          }
        }
      }
      if {$ready} {
        dict set height [$inst getName] $level
      } else {
        lappend next $inst
      }
    }
    if {[llength $next] == [llength $pending]} {
      error "clock tree buffers form a loop"
    }
    set pending $next
  }
  set moved 0
  foreach entry [lsort -integer -index 1 [lmap inst [dict values $nodes] {list $inst [dict get $height [$inst getName]]}]] {
    set inst [lindex $entry 0]
    set output [$inst findITerm [lindex [clock_node_pins $inst] 1]]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    # The builder's dummy loads go with their driver.
    set loads {}
    set dummies {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    lassign [centroid $loads] x y
    lassign [array_side_point $x $y $loads] x y
    foreach cell [concat [list $inst] $dummies] {
      set master [$cell getMaster]
      $cell setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    }
    incr moved
  }
  puts "clock: $moved tree buffers and gates moved beside their loads"
}

# Every net of the clock trees, from the clock ports through buffers,
# inverters and clock gates, as STA nets
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk fab_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  set nets {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      foreach output {Y GCLK} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && [regexp {^(BUF|INV|CKINV|ICG)} $master]} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $nets
}
