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

# The tile's mean register clock arrival at SS, written with its views
proc tile_insertion_delay {view_dir} {
  set stream [open $view_dir/rdu_tile_SS.insertion]
  set line [read $stream]
  close $stream
  if {![regexp {mean_register_clock_arrival_ps ([0-9.]+)} $line -> insertion]} {
    error "no mean register clock arrival in $view_dir/rdu_tile_SS.insertion"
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

# count delay buffers in series in front of the given load pins
set clock_balance_count 0
proc delay_loads {iterms count master} {
  global clock_balance_count
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $master -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_$clock_balance_count -net_name clock_balance_net_$clock_balance_count
    incr clock_balance_count
  }
}

# Each band is brought to the latest band, then the registers and the tiles
# to each other. Arrivals come from the parasitics that the caller estimated,
# and estimate_command is run again after each change.
proc balance_clock_trees {view_dir master step estimate_command} {
  set block [ord::get_db_block]
  set bands [band_register_pins]
  set means [dict create]
  dict for {band pins} $bands {
    if {$band ne "none"} {
      dict set means $band [mean_arrival $pins]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {band mean} $means {
    set count [expr {round(($latest - $mean) / $step)}]
    puts [format "balance: %s band registers %.1f ps, %d delay buffers" $band $mean $count]
    if {$count > 0} {
      delay_loads [list [[$block findInst band_clock_${band}_root] findITerm A]] $count $master
    }
  }
  eval $estimate_command

  set register_pins {}
  dict for {band pins} [band_register_pins] {
    lappend register_pins {*}$pins
  }
  set register_arrival [mean_arrival $register_pins]
  set tile_pin_arrival [mean_arrival [get_pins u_tile_*/clk]]
  set tile_insertion [tile_insertion_delay $view_dir]
  set imbalance [expr {$tile_pin_arrival + $tile_insertion - $register_arrival}]
  set count [expr {round(abs($imbalance) / $step)}]
  puts [format "balance: registers %.1f ps, tile pins %.1f ps + tile insertion %.1f ps, %d delay buffers on the %s side" \
    $register_arrival $tile_pin_arrival $tile_insertion $count [expr {$imbalance > 0 ? "register" : "tile"}]]
  if {$count > 0} {
    set clock_port_net [[$block findBTerm clk] getNet]
    set loads {}
    foreach iterm [$clock_port_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set on_tile_tree [string match tile_clock_* [[$iterm getInst] getName]]
      if {$on_tile_tree == ($imbalance < 0)} {
        lappend loads $iterm
      }
    }
    delay_loads $loads $count $master
    eval $estimate_command
  }
  set register_pins {}
  dict for {band pins} [band_register_pins] {
    lappend register_pins {*}$pins
  }
  puts [format "balanced: registers %.1f ps, tile pins %.1f ps + %.1f ps" \
    [mean_arrival $register_pins] [mean_arrival [get_pins u_tile_*/clk]] $tile_insertion]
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
