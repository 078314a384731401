# Boundary slack of one level from its netlist against its Liberty view
#
# Reads the port tables that flow/handoff_boundary.tcl wrote for SS (setup)
# and FF (hold) and fails when the worst slack of the paths from the inputs
# or of those to the outputs differs by more than COMPARE_TOLERANCE ps, or
# when a port is timed on one side only.

set level $::env(COMPARE_LEVEL)
set dir $::env(COMPARE_DIR)
set tolerance $::env(COMPARE_TOLERANCE)

# A slack beyond this is no path (OpenSTA reports 1e30).
set no_path 1e9

proc read_table {path} {
  if {![file readable $path]} {
    puts "error: missing table $path"
    puts "handoff compare $::level: FAIL"
    exit 1
  }
  set handle [open $path]
  set table [dict create]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line port direction slack
    dict set table $port [list $direction $slack]
  }
  close $handle
  return $table
}

set failures 0
set rows {}
set details {}
foreach {corner check} {SS setup FF hold} {
  set netlist [read_table $dir/${level}_netlist_$corner.txt]
  set view [read_table $dir/${level}_view_$corner.txt]

  foreach class {input output} {
    dict set worst $class netlist {}
    dict set worst $class view {}
    dict set largest $class {}
    dict set count $class 0
  }
  foreach port [lsort -dictionary [dict keys $netlist]] {
    lassign [dict get $netlist $port] direction netlist_slack
    if {![dict exists $view $port]} {
      lappend details "$corner $check: $port is not in the view's table"
      incr failures
      continue
    }
    set view_slack [lindex [dict get $view $port] 1]
    set netlist_path [expr {[string is double -strict $netlist_slack] && abs($netlist_slack) < $no_path}]
    set view_path [expr {[string is double -strict $view_slack] && abs($view_slack) < $no_path}]
    if {!$netlist_path && !$view_path} {
      continue
    }
    if {$netlist_path != $view_path} {
      lappend details "$corner $check: $port is timed only [expr {$netlist_path ? "from the netlist" : "through the view"}]"
      incr failures
      continue
    }
    dict incr count $direction
    foreach side {netlist view} slack [list $netlist_slack $view_slack] {
      set current [dict get $worst $direction $side]
      if {$current eq "" || $slack < [lindex $current 0]} {
        dict set worst $direction $side [list $slack $port]
      }
    }
    set difference [expr {$view_slack - $netlist_slack}]
    set current [dict get $largest $direction]
    if {$current eq "" || abs($difference) > abs([lindex $current 0])} {
      dict set largest $direction [list $difference $port]
    }
  }

  foreach class {input output} name {inputs outputs} {
    if {[dict get $count $class] == 0} {
      lappend rows [format "%-6s %-6s %-8s %10s %10s %13s  %s" $corner $check $name - - - "FAIL, no path"]
      incr failures
      continue
    }
    lassign [dict get $worst $class netlist] netlist_worst netlist_port
    lassign [dict get $worst $class view] view_worst view_port
    set difference [expr {$view_worst - $netlist_worst}]
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    lappend rows [format "%-6s %-6s %-8s %10.1f %10.1f %+13.1f  %s" $corner $check $name $netlist_worst $view_worst \
      $difference $verdict]
    lassign [dict get $largest $class] largest_difference largest_port
    lappend details [format "%s %s %s, %d ports: worst at %s (netlist) and %s (view), largest difference %+.1f ps at %s" \
      $corner $check $name [dict get $count $class] $netlist_port $view_port $largest_difference $largest_port]
  }
}

puts "$level boundary: worst slack from the netlist with SPEF and through the Liberty view, tolerance $tolerance ps"
puts [format "%-6s %-6s %-8s %10s %10s %13s  %s" corner check paths netlist view "view-netlist" verdict]
puts [join $rows "\n"]
puts [join $details "\n"]
if {$failures} {
  puts "handoff compare $level: FAIL"
  exit 1
}
puts "handoff compare $level: PASS"
