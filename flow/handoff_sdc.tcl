# The top's functional SDC without a driving cell on its clock ports, for its timing views
#
# Usage: tclsh flow/handoff_sdc.tcl SOURCE TARGET
#
# write_timing_model counts a clock port's driving cell into every arc. The
# tile's SDC leaves that driver out when rdu_timing_view is set, but the top's
# drives all of its inputs from one line, which is narrowed here to the inputs
# that are not clocks. Any other form of that line stops the hand-off, so that
# a change to the SDC is seen.

lassign $argv source target
set handle [open $source]
set lines [split [read $handle] "\n"]
close $handle

set pattern {^(\s*set_driving_cell\s.*)\[all_inputs\](\s*)$}
set narrowed 0
set output {}
foreach line $lines {
  if {[regexp $pattern $line -> head tail]} {
    set line "$head\[all_inputs -no_clocks\]$tail"
    incr narrowed
  } elseif {[regexp {^\s*set_driving_cell\s} $line] && ![string match {*-no_clocks*} $line]} {
    puts stderr "error: $source: a driving cell this script does not recognize: $line"
    exit 1
  }
  lappend output $line
}
if {$narrowed != 1} {
  puts stderr "error: $source: expected one set_driving_cell on \[all_inputs\], found $narrowed"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "$target: driving cell narrowed to the inputs that are not clocks"
