# Top power grid, rails to M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# M9 carries the block pins that the chip's bumps feed. M8 and M9 carry no
# signals, so their straps come every 10 um at no cost to routing.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.0

# The first M9 pair stands over the row macros. With the first VDD strap
# east of them, each macro's 12 mA crossed 10 um of M8 to reach it.
set row_macro_x $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set row_macro_x [expr {min($row_macro_x, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  }
}
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 \
  -offset [expr {$row_macro_x + $macro_width / 4 - $core_x}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default cut pitches put V6 and V8 cuts closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 supply pins meet the M7 straps above them.
define_pdn_grid -name tiles -macro -cells rdu_tile -halo $tile_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Plane store macros: M5 straps across the M4 supply stripes, M7 straps over
# them.
# The core's M7 gives a macro one strap of each net at most, so its current
# ran along the M6 straps and down that one M7 strap. Two pairs over each macro
# halve those runs, and M7 signals cross the macros between them.
define_pdn_grid -name plane_store -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_stripe -grid plane_store -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid plane_store -layer M7 -width 0.544 -spacing 0.48 -pitch 4.32 -offset 1.0
add_pdn_connect -grid plane_store -layers {M4 M5}
add_pdn_connect -grid plane_store -layers {M5 M6}
add_pdn_connect -grid plane_store -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid plane_store -layers {M7 M8}

pdngen

# Connectivity of both nets, written for the reports
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}
