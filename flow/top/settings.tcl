# rdu_top back-end settings

# Corners
# Setup is repaired at SS and hold at FF in one session. The plane store
# macros have only the typical view, which serves both.
set timing_corners {slow SS fast FF}

proc read_corner_liberty {tile_view_dir} {
  global platform_dir timing_corners macro_liberty
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $timing_corners]
  dict for {corner library_corner} $timing_corners {
    foreach vt {LVT RVT SLVT} {
      foreach library [liberty_files $library_corner $vt] {
        read_liberty -corner $corner $library
      }
    }
    read_liberty -corner $corner $macro_liberty
    read_liberty -corner $corner $tile_view_dir/rdu_tile_$library_corner.lib
  }
}

# Routing
# Top signals use M2 to M7, and only M7 crosses the tiles.
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.25

# Clock tree
# Clock wires are estimated on M5 (19 ohm/um), not at the platform's
# 51 ohm/um, and routed on M6 and M7.
set clock_wire_layer M5
set clock_routing_layers M6-M7
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 30
set clock_buffer_distance 40
# Plane store read clocks, each behind a buffer 3 um from its pin
set rclk_buffer BUFx4_ASAP7_75t_L
set macro_buffer_offset 3.0
set macro_buffer_west_limit 40.0

# Band trees
# Band roots stand in the middle of the north band (under the north macros)
# and of the west band (between the west macros and the array).
set band_north_offset 8.5
set band_west_offset 13.7

# Tile tree and latency balance
# The branches from the centre detour through a channel between tile rows
# (about 190 um), and BUFx12f left 354 ps of slew at their ends with
# global-route parasitics, so the tile tree uses BUFx24 throughout. A BUFx12f
# in a chain adds about 17 ps at SS.
set tile_tree_buffer BUFx24_ASAP7_75t_L
set tile_tree_root_offset 8.0
set delay_buffer BUFx12f_ASAP7_75t_L
set delay_buffer_step 17.0
# In a chain, each adds about 15 ps at SS and 10.3 ps at FF.
set delay_buffer_steps {slow 15.0 fast 10.3}
# The builder's own delay buffers on fab_clk add about 15 ps each at SS.
set fab_chain_step 15.0
# Registers on one tree net without a gate are balanced by square of this
# side (um), each square with its own chain.
set clock_group_square 40.0
# A clock pin farther than this (um) from its driver gets a buffer beside it.
set far_clock_pin_distance 60.0

# Electrical repair on global-route parasitics, in percent of each limit
set slew_margin 20
set cap_margin 10

# Timing repair after the tree
set setup_margin 5
set hold_margin 8
# Hold is repaired with plain buffers first. A hold cell adds about 2.7 times
# its FF delay at SS, so on the sequencer inputs, whose setup and hold both
# carry the derates of the whole tree, the repair gave up with them (-30 ps);
# plain buffers left -3.6 ps. The hold cells serve what is left.
set hold_cells {HB*xp67_ASAP7_75t_*}
set hold_buffer_percent 20
