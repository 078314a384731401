include = "signoff/rdu_tile.limits.toml"
design = "designs/rdu_tile.json"

[files]
synth = "build/rdu_tile/1_synth.v"
odb = "build/rdu_tile/7_eco.odb"
gds = "build/rdu_tile/7_eco.gds"

# power over the sustained stepping of the workload run, without its set-up
# (plane load and configuration), so that the static drop sees full load
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# the tile's own port budgets: every port is a register on both sides, 503 ps
# outside and 412 ps inside of the 915 ps left after setup uncertainty. For
# hold, the driving port register's clock-to-QN at FF (28 ps, early derate)
# less the 10 ps that the top's tree allows between tile clock pins.
[[timing.port]]
name = "*"
input_ns = [0.018, 0.503]
output_ns = [-0.028, 0.503]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/rdu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdu_tile.shift.sdc"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"
