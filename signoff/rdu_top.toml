include = "signoff/rdu_top.limits.toml"
design = "designs/rdu_top.json"
patience = 4

# the database as handed off; -D final=6_final signs the routed database
# before its ECO
[vars]
final = "7_eco"

[files]
synth = "build/rdu_top/1_synth.v"
odb = "build/rdu_top/$final.odb"
gds = "build/rdu_top/$final.gds"

# power over the sustained stepping of the workload run, without its set-up
# (plane load and configuration), so that the static drop sees full load
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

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

# AHB-Lite bits that no register uses
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "only ID has bits above 15, and its value 0x52445504 is 0 in these eleven, so they read 0 from every register as the interface specification gives"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the writable bits are CTRL bit 0 and ERROR bits 0 to 3 and 8, so other write data bits are ignored; HTRANS bit 1 alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

# asynchronous inputs and the crossings between clk and fab_clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
reason = "both resets are asserted asynchronously and released through a synchronizer in their domain"

# status, handshake and count bits between the compute side and the fabric
[[crossing]]
scheme = "synchroniser"
from = ["comp_armed_reg", "comp_clear_ack_reg", "comp_error[*]_reg", "comp_lines_gray[*]_reg", "fab_clear_req_reg", "fab_full[*]_reg", "fab_live_reg", "u_slot_ctrl.g_slot[*].g_used.u_state.current_reg", "u_slot_ctrl.g_slot[*].g_used.u_state.next_ready_reg", "u_slot_ctrl.g_slot[*].g_used.u_state.started_reg", "u_slot_ctrl.g_slot[*].g_used.u_state.taken_reg"]
reason = "each is a level held for many cycles of the receiving clock and goes through a two-flop synchronizer there; the line count crosses in Gray code, one bit changing a line, and its one-step clear in a compute reset is never read, because the fabric reads LINES as 0 from the edge after its copy of that reset falls, before any sample of the clear leaves the synchronizer, until two edges after the copy rises"

[[crossing]]
scheme = "qualified"
from = ["fab_clear_mask[*]_reg"]
to = ["comp_error[*]_reg"]
reason = "the ERROR clear mask changes only at a fab_clk edge where the handshake is idle: with a toggle of the clear request once the previous toggle is acknowledged, or, after the fabric reset has held for five fab_clk edges, together with the request returning to 0, by which time the compute side has acknowledged any request sent before the reset; a reset of either side keeps the request and the mask otherwise, and the compute side takes the mask only in the clk cycle after its synchronized request differs from its acknowledge"
