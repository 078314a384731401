# Netlist and placement-estimated parasitics of one level from a database
# before routing, for trying out the power figures only

source flow/platform.tcl

set database $::env(POWER_DB)
set out $::env(POWER_OUT)

# Liberty is needed for the parasitic estimate. The top reads the tile's
# typical timing view as well.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach library [liberty_files TT $vt] {
    read_liberty $library
  }
}
read_liberty $macro_liberty
if {[info exists ::env(POWER_TILE_LIB)]} {
  read_liberty $::env(POWER_TILE_LIB)
}

read_db $database
source $rc_tcl

write_verilog -remove_cells [concat $fill_cells $tap_cell] $out.v
estimate_parasitics -placement -spef_file $out.spef
