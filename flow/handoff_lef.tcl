# Holds a level's abstract LEF to what integration needs
#
# Usage: tclsh flow/handoff_lef.tcl LEF MACRO SUPPLY_LAYER NETLIST LAYER...
#
# The macro must have VDD and VSS pins on SUPPLY_LAYER, a pin for every port
# of NETLIST, and an obstruction on each LAYER that the level uses.

lassign $argv lef macro supply_layer netlist
set layers [lrange $argv 4 end]
set failures {}

# Pins, with their use and layers, and the obstruction layers, line by line
set handle [open $lef]
set in_macro 0
set section ""
set pins [dict create]
set obstruction_layers {}
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "MACRO $macro"} {
    set in_macro 1
    continue
  }
  if {!$in_macro} {
    continue
  }
  if {$line eq "END $macro"} {
    break
  }
  if {[regexp {^PIN (\S+)$} $line -> pin]} {
    set section pin
    dict set pins $pin use ""
    dict set pins $pin layers {}
  } elseif {$line eq "OBS"} {
    set section obs
  } elseif {$section eq "pin" && [regexp {^USE (\w+)} $line -> use]} {
    dict set pins $pin use $use
  } elseif {[regexp {^LAYER (\S+)} $line -> layer]} {
    if {$section eq "pin" && $layer ni [dict get $pins $pin layers]} {
      dict lappend pins $pin layers $layer
    } elseif {$section eq "obs"} {
      set obstruction_layer $layer
    }
  } elseif {$section eq "obs" && [string match RECT* $line] && [info exists obstruction_layer]} {
    lappend obstruction_layers $obstruction_layer
  }
}
close $handle
if {!$in_macro} {
  puts "error: $lef has no macro $macro"
  exit 1
}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    lappend failures "no supply pin $name"
  } elseif {[dict get $pins $name use] ne $use} {
    lappend failures "$name is used as [dict get $pins $name use], not $use"
  } elseif {[dict get $pins $name layers] ne [list $supply_layer]} {
    lappend failures "$name is on [dict get $pins $name layers], not on $supply_layer alone"
  }
}

# A signal pin for every port bit of the netlist
set handle [open $netlist]
set ports {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[([0-9]+):([0-9]+)\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction range high low name]} {
    if {$range eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*(wire|endmodule)\b} $line]} {
    break
  }
}
close $handle
set missing {}
foreach port $ports {
  if {![dict exists $pins $port] || [dict get $pins $port use] ne "SIGNAL"} {
    lappend missing $port
  }
}
if {[llength $ports] == 0} {
  lappend failures "no ports read from $netlist"
} elseif {[llength $missing]} {
  lappend failures "[llength $missing] of [llength $ports] ports have no signal pin, [lrange $missing 0 4] among them"
}

# Obstructions
foreach layer $layers {
  if {$layer ni $obstruction_layers} {
    lappend failures "no obstruction on $layer"
  }
}

set signal_pins [llength [lsearch -all [lmap name [dict keys $pins] {dict get $pins $name use}] SIGNAL]]
if {[llength $failures]} {
  foreach failure $failures {
    puts "error: $lef: $failure"
  }
  exit 1
}
puts "$lef: $macro, $signal_pins signal pins for [llength $ports] ports, VDD and VSS on $supply_layer, obstructions on [join $layers {, }]"
