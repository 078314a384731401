# rdu: receive-delay update engine

The receive-delay update engine advances the receive delays of a 32 x 32 matrix
probe for four beam slots of a volumetric ultrasound beamformer. Every cycle of
its 1.06 GHz clock one slot steps: 1,024 elements each add a row term and a
column term to a 16-bit fraction and send their carry as an advance flag to the
channel array. It is hardened on ASAP7 as one top partition (`rdu_top`) over
sixteen identical tiles (`rdu_tile`) of 8 x 8 elements, with a plane store of
16 two-clock SRAM macros written over AXI4-Stream and configured over AHB-Lite.

![rdu_top after routing, run signoff_1](doc/top_layout_small.png)

The specification is in `doc/plan.rst` (element, pipeline, clocking,
floorplan, budgets), `doc/interface.rst` (ports, registers and every rule at
the ports) and `doc/design_review.rst` (review findings and the runs that cover
them). `doc/verification.rst` describes the testbench and the project's own
checks. For chip integration, `doc/integration.rst` gives the outline, supply,
clocks, budgets, resets and scan, `doc/flag_pins.rst` the flag pin order and
`doc/power.rst` the power figures. Run records are in `runs/`.

## Status

The tile is signed off. The first `make signoff` from a clean checkout (run
signoff_1, commit `26235f8`) rebuilt it exactly as run tile_eco_2 and
`signoff run` gave SIGNOFF PASS at `rdu_tile` (27 checks, recorded in
`runs/signoff.csv`).

The top is not signed off, and `make signoff` does not yet pass. In
signoff_1 the top's new timing ECO stopped in detailed routing (DRT-1231),
which skipped the top's sign-off, the hand-off views and the project's
checks. The top's routed database before the ECO (`6_final`) was then signed
off from the same build with `signoff run --record` (the configuration's file
names pointed at it): SIGNOFF FAIL, with 26 checks passed (DRC, LVS, routing, IR drop, bench, gate simulation, equivalence and mutants among them), hold and clock slew failed, slew on four pins open, and the run recorded in `runs/signoff.csv`. The ECO has since been changed (every
signal net rerouted from the guides, the SDC read after the parasitics, one
more hold pass). Its trial on a copy of signoff_1's routed top, outside make
at 6 threads, saw the same reference register as sign-off (+19.9 ps setup and
-80.5 ps hold before the repair) and reached +0.2 ps setup and +5.0 ps hold
before rerouting. After the reroute (no router violation, no DRT-1231),
sign-off's slack, clock and electrical checks on it gave hold -3.1 ps at FF on
3 scan links and setup -11.3 ps at SS on 18 sequencer inputs, so the hold
buffers there took the setup window. Those inputs need their registers
clocked at the mean arrival at SS and FF alike, which the ECO cannot do.
Every open item, with its figure and
cause, is in `signoff/pending` and in the list below. The RTL is the one
frozen at commit `68e48bd` (see RTL freeze in `doc/plan.rst`).

Figures come from signoff_1 unless the table names another run. Checks that
signoff_1 did not reach (power, scan shift, shares and utilization of the
final databases) still give the figures of earlier runs, named in the last
column. Flat timing and the clock tree figures were run on its databases
afterwards.

| target | limit | measured | run |
|---|---|---|---|
| element updates per cycle | at least 1,024 | 1,024 | bench `+test=workload` |
| command to flags | at most 14 cycles, equal for all elements | 13, equal | bench `+test=workload` |
| `make signoff` from a clean checkout | SIGNOFF PASS at both levels, under 5 hours | FAIL: tile flow 42 min, tile sign-off 21 min (PASS), top flow stopped in its ECO after 2 h 29 min; 3 h 12 min to the stop | signoff_1 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded | signoff_1 (as tile_eco_2) |
| tile setup (SS) and hold, sign-off | 0 | +16.4 ps, +4.9 ps | signoff_1 |
| tile clock skew, port register skew (SS), clock slew (TT) | port skew 47.15 ps, slew 60 ps | 43.9 ps, 22.4 ps, 48.4 ps; mean insertion 273 ps at SS, midway between early and late (269.5 ps in the tile's views, from the tile's pin) | tile_eco_2 |
| tile cells, utilization | estimate 26,000; 52% | 22,958 (567 hold cells); 49.9% in the locked outline of 89.2 x 89.6 um (`make check-utilization`) | signoff_1 cells, tile_eco_2 utilization |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, recorded: 26 checks passed, among them DRC (no violation in 396 windows), LVS, routing, IR drop, levels and goals; hold and clock slew failed, slew on four pins open | signoff_1 (`6_final`) |
| top setup (SS), sign-off | 0 | +19.9 ps, from the read data of plane store macro `g_ram[3]` (an estimate on its typical-only view) | signoff_1 (`6_final`) |
| top hold, sign-off | 0 | -83.0 ps at SS, -67.0 ps at TT, -59.2 ps at FF (14, 29 and 95 endpoints), at the `seq_mask` and `seq_slot` inputs | signoff_1 (`6_final`) |
| top port register skew, every corner | 47.15 ps | 41.2 ps; mean arrival of `clk` 581.6, 439.4 and 360.3 ps at SS, TT and FF | signoff_1 (`6_final`) |
| top clock slew (TT) | 60 ps | 146.1 ps, 15 of 6,748 clock pins (183 in top_route_2) | signoff_1 (`6_final`) |
| top slew on other pins (SS) | 320 ps | 378.9 ps, 4 pins | signoff_1 (`6_final`) |
| top cells of its own | sign-off's bar 32,000 | 29,380 routed, of them 6,827 hold buffers | signoff_1 (`6_final`) |
| clock insertion, mean (skew) | reported | late arrivals with the 5% derate, at SS: top's registers 625.2 ps (122.7 ps), tiles' registers 633.7 ps (56.7 ps), tile alone 299.2 ps (43.6 ps); at FF: 385.4 ps (71.6 ps), 397.1 ps (45.4 ps), 161.5 ps (34.0 ps) (`make clock-tree-figures`) | signoff_1 (`6_final`) |
| channels between tiles | at most 10 um | 8.05 and 8.09 um | top_place_6 |
| top outline | at most 195,000 um2 | 426.8 x 453.6 um (193,600 um2) | top_place_6 |
| static IR drop | tile 1%, top 2% | tile 0.10% (0.29% over the sustained window, see `signoff/pending`); top 1.12%, with each tile at 4.67 mW and each macro at 8.33 mW | signoff_1 |
| flat timing, both levels' netlists and SPEF | 0 | setup +19.9 ps at SS; hold -52.1 ps at FF inside the top (73 endpoints, the sequencer inputs), +0.7 ps across tile edges and +6.4 ps inside the tiles (`make flat-timing`) | signoff_1 (`6_final`) |
| SLVT share | at most 28% | 2.95% of 450,192 cells (`make check-slvt`) | tile_route_2, top_route_1 |
| clock-gated flops | at least 95% | 99.51% (`make check-gating`) | tile_route_2, top_route_1 |
| standard-cell power at TT, final netlists and SPEF, every pin annotated | | 267.1 mW full load, 5.2 mW idle, 85.5 mW partial load; plane store macros 69.2 mW apart, an estimate on their typical-only view (`doc/power.rst`) | tile_eco_2, top_route_2 |
| idle and partial power ratios | at most 15% and 40% | 2.0% and 32.0% (`make power-figures`) | tile_eco_2, top_route_2 |
| scan shift through every chain | all chains | tile 4 of 4 and top 18 of 18 on the routed databases | tile_eco_2, top_route_2 |

The bench covers 100% of the tile's lines and branches and 99.5% of the
top's lines and 99.3% of its branches (sign-off's coverage check, in CI).

Open, with the run that shows each (all listed in `signoff/pending`):

- `make signoff` from a clean checkout does not pass, and its wall time is
  not yet measured end to end (signoff_1 stopped after 3 h 12 min). From the
  stage times of signoff_1 and the top's sign-off, a full run is expected to
  take about 4 to 5 hours (tile flow 42 min, top flow about 2 h 50 min with its ECO, top sign-off 43 min at 10 jobs, with the hand-off views and the checks beside it).
- Top hold at the sequencer inputs, -83.0 ps at SS. The port budgets count
  from the register nearest the top's mean clock arrival, and the ECO read
  the SDC before the parasitics, so it picked a register 34 ps later than
  sign-off's and repaired against the wrong edge. Its hold repair also
  stopped at -11 ps on endpoints that kept 50 to 60 ps of setup. Both are
  changed in the ECO (see signoff_1), whose trial then left setup -11.3 ps
  and hold -3.1 ps: the `seq_mask` and `seq_slot` registers are clocked
  after the mean at FF (about 14 ps for `mask_in[1]`) and before it at SS, and
  the balance's delay buffers change less from SS to FF than the gated trees
  that set the mean. The next step is a balance of the port-register groups
  to the mean at both corners, with delay cells of two SS-to-FF ratios.
- Top clock slew at TT, 146.1 ps on 15 pins at the reset tree registers
  (`tile_rst_n`), and 4 pins over 320 ps of slew at SS, among them the enable
  of the slot control's tag gate.
- The top's 6,827 hold buffers: the flag aligner's stages each have their own
  gated tree, and those trees differ by up to 64 ps at FF, so almost every
  aligner flop and scan link gets a hold buffer.
- The static drop counts each tile at the power of the whole workload run
  (4.67 mW) where the sustained window draws 14.9 mW. The configuration now
  measures power over that window (the tile's drop there is 0.29%); the
  top's drop at that power has not yet been run.
- The power, scan shift, utilization and share figures of the table come
  from earlier runs: signoff_1 did not reach those checks, and only flat
  timing and the clock tree figures were run on its databases afterwards.
- Release 1.0 has not been made, since `make signoff` has not passed.

## Build and test

### Requirements

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Icarus Verilog,
Verilator, Tcl and a Python with the `klayout` module, the ASAP7 platform of
OpenROAD-flow-scripts and the installed `signoff` command, which is the
project's sign-off. Three variables name where they lie, with these defaults
in `.ci/run`:

| variable | default | what |
|---|---|---|
| `FLOW_HOME` | `/opt/orfs/flow` | OpenROAD-flow-scripts' `flow` folder, whose `platforms/asap7` the flow reads in place |
| `PDK_ROOT` | `/opt/pdk` | PDK root |
| `PYTHON_EXE` | `/opt/eda/bin/python3` | Python with `klayout`, for GDS and pictures |

`signoff run` compares `signoff/*.limits.toml` with the locked limits kept
beside the checkout (`signoff lock`), so the checkout must sit where the lock
is. `build/` can be a link to a scratch disk.

### CI

The test command is `make ci` (called by `.ci/run`, which sets the variables
above). It runs, at both levels, `signoff run --only
lock,design,bench,mutants,coverage`, then takes the tile through synthesis,
scan insertion, floorplan and placement with the flow's own checks (an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply fail it), synthesizes the top, runs `signoff run
--early` on the placed tile and on the top's netlist, holds the placed tile to
its floorplan and scan targets (`scripts/check_floorplan.tcl`, also shown to
fail on a bad table) and checks that the reset synchronizers reach logic only
through a plain flop (`scripts/check_reset_sync.py`, with its bad case). On a
clean clone of `26235f8` it passed in 19 minutes at 6 threads, beside a run of
`make signoff`. The top's own floorplan check (`make top-check`, 68 targets)
needs the routed top, so it runs in `make signoff` and not in CI.

### Both levels and sign-off

`make -j signoff` builds both levels from a clean checkout to GDS, each with
its timing ECO on the routed database (`make tile-eco-gds`, `make
top-eco-gds`), signs off each level with `signoff run --record`, writes the
hand-off views and runs the project's checks on the final databases:
clock-gated and SLVT shares, utilization and channels, the top's floorplan
targets, the four-state reset simulation, the reset synchronizer check, flat
timing, clock tree figures, the scan shift simulations of both levels and the
power figures. Its stages run in two lanes with fixed thread counts: the
tile's flow (8 threads), then the tile's sign-off (5) beside the top's flow
(10), then the top's sign-off (9) beside the hand-off views and the checks (6).
A stage that fails stops only the stages that need its database, and
`build/signoff/summary.txt` gives each stage's times and result and both
verdicts. Commit `runs/signoff.csv` after it. `make release` then runs
`signoff run --release` at both levels on the routed databases without
rebuilding them. `make signoff-checks` runs the project's checks alone on the
final databases as they stand; each check target alone (`make check-gating`,
`make check-slvt`, `make check-utilization`) reads the synthesized or placed
database unless its variables name another, as `flow/signoff.mk` does.

The top is laid out only over views of the handed-off tile, so build the
tile first (`make tile-eco-gds`), then the top (`make top-eco-gds`), or both
with `make signoff`. On a clean tree `make top-eco-gds` alone stops before the
floorplan and says so; `TOP_ON_ANY_TILE=1` lets a trial go on over the views
as they stand.

### Hand-off views

`make handoff` writes the views for chip integration (`doc/integration.rst`)
into `build/handoff/` from the final databases, `build/rdu_tile/7_eco` and
`build/rdu_top/7_eco` (`HANDOFF_TILE` and `HANDOFF_TOP` name others, as a path
without extension that has `.odb`, `.v`, `.spef` and `.gds` beside it). On a
tree without them it builds both levels first. The views are the GDS of both
levels (the top with the tile's layout and the plane store macros as black
boxes), LEF abstracts with supply pins on M6 (tile) and M9 (top), Liberty
views at SS, TT and FF, netlists with and without supply pins, the SPEF of
the final extraction, and the SDC by level and mode. `make handoff-compare`
holds each Liberty view against its netlist and SPEF at the ports, within 5
ps. The views are written by `write_timing_model` and then corrected in the
same session, since the model leaves the derates out of the input checks and
writes only the late clock-to-output arc.

### Other targets

`make help` lists the stages of both levels, the checks and the hand-off
targets. Each check has a `-bad` twin that shows it failing on a bad input.
`THREADS` sets the thread count (default 8). Each stage leaves a checkpoint
in `build/LEVEL/` and runs again only when the content of its inputs changes.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation model of the plane store macro |
| `model/` | reference model used by the testbench |
| `tb/` | top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by level and stage, and the make fragments |
| `signoff/`, `designs/` | sign-off configuration and design descriptions of both levels, and `signoff/pending`, the open items |
| `scripts/`, `tests/sim/`, `tests/cases/` | the project's own checks, their simulation benches and their bad inputs |
| `runs/` | run table, run records and layout pictures |
