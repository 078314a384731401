# rdu: receive-delay update engine

The receive-delay update engine advances the receive delays of a 32 x 32 matrix
probe for four beam slots of a volumetric ultrasound beamformer. Every cycle of
its 1.06 GHz clock one slot steps: 1,024 elements each add a row term and a
column term to a 16-bit fraction and send their carry as an advance flag to the
channel array. It is hardened on ASAP7 as one top partition (`rdu_top`) over
sixteen identical tiles (`rdu_tile`) of 8 x 8 elements, with a plane store of
16 two-clock SRAM macros written over AXI4-Stream and configured over AHB-Lite.

![rdu_top after routing and its ECO, run signoff_2](doc/top_layout_small.png)

The specification is in `doc/plan.rst` (element, pipeline, clocking,
floorplan, budgets), `doc/interface.rst` (ports, registers and every rule at
the ports) and `doc/design_review.rst` (review findings and the runs that cover
them). `doc/verification.rst` describes the testbench and the project's own
checks. For chip integration, `doc/integration.rst` gives the outline, supply,
clocks, budgets, resets and scan, `doc/flag_pins.rst` the flag pin order and
`doc/power.rst` the power figures. Run records are in `runs/`.

## Status

The tile is signed off and the top is not. The latest `make signoff` (run
signoff_2, commit `4c04d34`) gave SIGNOFF PASS at `rdu_tile` and SIGNOFF
FAIL at `rdu_top`. At the top, setup, hold and every electrical limit were
met at every corner, and DRC, LVS, IR drop, power, the bench, gate
simulation, equivalence and mutants passed. Two checks failed only on
pending rows that named their old misses, and one clock pin is over the
clock slew limit (106.8 ps at TT against 60 ps). Every project check passed
on the final databases of both levels. Release 1.0 (below) was made from
those databases with the clock pin open, so the block as released is **not
signed off**.

signoff_2 ran on a build whose tile was built just before by `make
signoff-tile-flow` (no tile input changed between the two commits), so a
single `make signoff` from a clean checkout has not yet passed. The RTL is the
one frozen at commit `68e48bd` (see RTL freeze in `doc/plan.rst`).

Figures come from signoff_2 unless the table names another run.

| target | limit | measured | run |
|---|---|---|---|
| element updates per cycle | at least 1,024 | 1,024 | bench `+test=workload` |
| command to flags | at most 14 cycles, equal for all elements | 13, equal | bench `+test=workload` |
| `make signoff` from a clean checkout | SIGNOFF PASS at both levels, under 5 hours | FAIL at the top (one clock pin); 2 h 43 min for `make -j signoff` after a tile flow of 39 min, 3 h 22 min in all | signoff_2 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded; `--release` PASS, 28 checks | signoff_2 |
| tile setup (SS) and hold, sign-off | 0 | +16.4 ps, +4.9 ps | signoff_2 |
| tile clock skew, port register skew (SS), clock slew (TT) | port skew 47.15 ps, slew 60 ps | 43.9 ps, 22.4 ps (signoff_2), 48.4 ps (tile_eco_2, the same tile); mean insertion 299.2 ps at SS (`make clock-tree-figures`) | signoff_2 |
| tile cells, utilization | estimate 26,000; 52% | 22,958 (567 hold cells); 49.9% in the locked outline of 89.2 x 89.6 um | signoff_2 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks passed (DRC in 396 windows, LVS, routing, IR drop, power, levels, goals among them); slack and electrical failed on stale pending rows alone; clock slew open on one pin | signoff_2 |
| top setup (SS) and hold, sign-off | 0 | +6.1 ps at `seq_mask[24]`; +1.9 ps at FF at the write enable of plane store macro `g_ram[3]` (an estimate on its typical-only view), +4.6 ps at the worst sequencer input | signoff_2 |
| top port register skew, every corner | 47.15 ps | 33.1 ps | signoff_2 |
| top clock slew (TT) | 60 ps | 106.8 ps on 1 of 6,748 clock pins (`col_en[5]_reg`); 15 pins in signoff_1 | signoff_2 |
| top slew on other pins (SS) | 320 ps | met (4 pins at up to 378.9 ps in signoff_1) | signoff_2 |
| top cells of its own | sign-off's bar 32,000 | 31,118, of them 5,254 hold buffers and 1,679 SLVT | signoff_2 |
| clock insertion, mean (skew) | reported | late arrivals with the 5% derate, at SS: top's registers 634.9 ps (102.4 ps), tiles' registers 633.6 ps (56.4 ps), tile alone 299.2 ps (43.6 ps); at FF: 391.1 ps (53.5 ps), 397.0 ps (45.6 ps), 161.5 ps (34.0 ps) | signoff_2 |
| channels between tiles | at most 10 um | 8.05 and 8.09 um | signoff_2 |
| top outline | at most 195,000 um2 | 426.8 x 453.6 um (193,600 um2) | signoff_2 |
| static IR drop | tile 1%, top 2% | tile 0.29% and top 1.57%, with each tile at the 14.89 mW of its sustained window and each macro at 8.33 mW | signoff_2 |
| flat timing, both levels' netlists and SPEF | 0 | setup +7.9 ps at SS, hold +1.9 ps at FF; across tile edges +264.0 ps and +3.3 ps; inside the tiles +20.0 ps and +6.4 ps (`make flat-timing`) | signoff_2 |
| SLVT share | at most 28% | 2.27% of 398,446 cells (`make check-slvt`) | signoff_2 |
| clock-gated flops | at least 95% | 99.51% of 81,980 (`make check-gating`) | signoff_2 |
| standard-cell power at TT, final netlists and SPEF, every pin annotated | | 276.0 mW full load, 13.5 mW idle, 94.1 mW partial load; plane store macros 69.2 mW apart, an estimate on their typical-only view (`doc/power.rst`) | signoff_2 |
| idle and partial power ratios | at most 15% and 40% | 4.9% and 34.1% (`make power-figures`) | signoff_2 |
| scan shift through every chain | all chains | tile 4 of 4 and top 18 of 18 on the final databases | signoff_2 |
| four-state reset simulation | no unknown control output | PASS (`make check-reset-x`) | signoff_2 |

The bench covers 100% of the tile's lines and branches and 99.5% of the
top's lines and 99.3% of its branches (sign-off's coverage check, in CI).

Open, with the run that shows each (all listed in `signoff/pending`):

- Top clock slew at TT on one pin. The tree builder hung `col_en[5]_reg`
  85.6 um from the leaf buffer of its gate's tree (signoff_2). Buffering such
  pins in the ECO upset the ECO's hold repair (signoff_3, stopped). Global
  route now buffers them ahead of its repairs, which left that stage as it
  was (trial top_grt_4), but no routed or signed-off run has it yet.
- No single `make signoff` from a clean checkout has passed, and its wall
  time end to end is therefore the sum of two invocations (3 h 22 min).
- The plane store macros count at 8.33 mW each in the static drop where the
  specification states 4 mW (the locked `macro_mw` is added to the power
  that the macro's Liberty view already gives). The top passes the drop all
  the same.

### Release 1.0

Release 1.0 is the block as built by commit `4c04d34` in run signoff_2: the
final databases of both levels (`7_eco`), the hand-off views that its handoff
stage wrote from them, and the documents and run records that follow it on
this branch. Up to the change at global route noted below, no flow,
constraint or RTL file differs from `4c04d34`. The two stages of `make release` were run as their
commands on those databases: at `rdu_tile`, `signoff run --release` gave
SIGNOFF PASS with 28 checks; at `rdu_top` it gave SIGNOFF FAIL with 29 checks
passed and the clock check failed on the one clock pin above, since a release
allows no open item. **The released block is not signed off.** Its open items
are the three listed above. After the release, global route buffers every
clock pin that lies more than 60 um from its driver, for the next `make
signoff` (trial top_grt_4 in the signoff_2 record; not yet routed).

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
clean clone of `3f40c73` it passed in 18.5 minutes at 6 threads, beside runs of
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
ps. Every view was last built by the handoff stage of signoff_2, and `make
handoff-compare` passed on them at both levels (at most 4.7 ps apart). The views are written by `write_timing_model` and then corrected in the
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
