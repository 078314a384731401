include = "signoff/rdu_top.limits.toml"
design = "designs/rdu_top.json"
patience = 4

[files]
synth = "build/rdu_top/1_synth.v"
odb = "build/rdu_top/6_final.odb"
gds = "build/rdu_top/6_final.gds"

# clocks, resets and scan enable, driven like the data ports
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fab_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fab_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# scan chains: a tenth of the period outside in the functional mode, half in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the functional ports keep their budgets in shift
[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flag_*"
modes = ["shift"]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "plane_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/rdu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdu_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "rdu_tile"
lef = "build/rdu_top/views/rdu_tile.lef"
gds = "build/rdu_tile/7_eco.gds"
lib = { slow = "build/rdu_top/views/rdu_tile_SS.lib", fast = "build/rdu_top/views/rdu_tile_FF.lib", typical = "build/rdu_top/views/rdu_tile_TT.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"

# asynchronous inputs and the crossings between clk and fab_clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
reason = "both resets are asserted asynchronously and released through a synchronizer in their domain"
