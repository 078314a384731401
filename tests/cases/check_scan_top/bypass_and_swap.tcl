# Tile r1c1 left out of top chain 6, and two top flops of chain 17 swapped

set block [ord::get_db_block]

# Chain 6 runs through chain 2 of the tiles of column 1. Tile r2c1 takes the
# net that feeds tile r1c1, so the chain is one tile chain short.
set skipped [$block findInst u_tile_r1c1]
set next [$block findInst u_tile_r2c1]
set bypass [[$skipped findITerm "scan_in\[2\]"] getNet]
set next_in [$next findITerm "scan_in\[2\]"]
$next_in disconnect
$next_in connect $bypass

# Positions 100 and 101 of chain 17
set inst_named {}
foreach inst [$block getInsts] {
  dict set inst_named [string map {\\ {}} [$inst getName]] $inst
}
set chain_file [open $chain_list]
foreach line [split [read $chain_file] "\n"] {
  if {[llength $line] == 3 && [string index $line 0] ne "#"} {
    lassign $line chain position name
    if {$chain == 17} {
      dict set flop_at $position [dict get $inst_named $name]
    }
  }
}
close $chain_file

set first [dict get $flop_at 100]
set second [dict get $flop_at 101]
set first_in [[$first findITerm SI] getNet]
set first_out [[$first findITerm QN] getNet]
set second_in [[$second findITerm SI] getNet]
set second_out [[$second findITerm QN] getNet]
foreach inst [list $first $second] {
  [$inst findITerm SI] disconnect
  [$inst findITerm QN] disconnect
}
[$second findITerm SI] connect $first_in
[$second findITerm QN] connect $first_out
[$first findITerm SI] connect $second_in
[$first findITerm QN] connect $second_out
