# Final netlists of one level, without and with supply pins, from its database

source [file join [file dirname [file normalize [info script]]] platform.tcl]

set db $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)
set power_netlist $::env(NETLIST_POWER_OUT)
read_db $db

# Without supply pins, as the flow writes its final netlist: fill and taps
# carry no logic. With them, every cell stays, as LVS sees the layout.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $netlist
write_verilog -include_pwr_gnd $power_netlist

# The flow's own netlist (NETLIST_SOURCE) is what sign-off and flat timing
# read, so the one written here must be the same apart from its header.
proc body {path} {
  set handle [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*//}]
  close $handle
  return $lines
}
if {[info exists ::env(NETLIST_SOURCE)]} {
  if {[body $netlist] ne [body $::env(NETLIST_SOURCE)]} {
    puts "error: $netlist differs from $::env(NETLIST_SOURCE), so the database and the netlist are not of one run"
    exit 1
  }
  puts "$netlist equals $::env(NETLIST_SOURCE)"
}

# Every supply pin of the power netlist must be connected.
set handle [open $power_netlist]
set text [read $handle]
close $handle
set supply_pins [regexp -all {\.(VDD|VSS)\(} $text]
set open_supplies [regexp -all {\.(VDD|VSS)\(\s*\)} $text]
if {$supply_pins == 0 || $open_supplies > 0} {
  puts "error: $power_netlist has $supply_pins supply pins, $open_supplies of them open"
  exit 1
}
puts "$power_netlist: $supply_pins supply pins, all connected"
