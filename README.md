# rdu: receive-delay update engine

The receive-delay update engine advances the receive delays of a 32 x 32 matrix
probe for four beam slots of a volumetric ultrasound beamformer. Every cycle of
its 1.06 GHz clock one slot steps: 1,024 elements each add a row term and a
column term to a 16-bit fraction and send their carry as an advance flag to the
channel array. It is hardened on ASAP7 as one top partition (`rdu_top`) over
sixteen identical tiles (`rdu_tile`) of 8 x 8 elements, with a plane store of
16 two-clock SRAM macros written over AXI4-Stream and configured over AHB-Lite.

![rdu_top after routing, run top_route_2](doc/top_layout_small.png)

The specification is in `doc/plan.rst` (element, pipeline, clocking,
floorplan, budgets), `doc/interface.rst` (ports, registers and every rule at
the ports) and `doc/design_review.rst` (review findings and the runs that cover
them). Run records are in `runs/`.

## Status

The tile is signed off: `signoff run` gives SIGNOFF PASS at `rdu_tile` for
run tile_eco_2 (the routed tile of tile_route_3 after its hold ECO), on the
flow of commit `a86432d`, and its figures are recorded in `runs/signoff.csv`.
The top is not signed off. Its second full run, top_route_2, on the signed-off
tile and the flow of commit `a86432d` (see `runs/top_route_2.rst` for the
views it was signed off with), went through sign-off of slack, clocks,
electrical and IR drop only; its open items, each with its figure, are listed
in `signoff/pending`. Figures of checks not run on top_route_2 are from the
first full run, top_route_1. The RTL is the one frozen at commit `68e48bd`
(see RTL freeze in `doc/plan.rst`).

| target | limit | measured | run |
|---|---|---|---|
| element updates per cycle | at least 1,024 | 1,024 | bench `+test=workload` |
| command to flags | at most 14 cycles, equal for all elements | 13, equal | bench `+test=workload` |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded | tile_eco_2 |
| tile setup (SS) and hold, sign-off | 0 | +16.4 ps, +4.9 ps | tile_eco_2 |
| tile clock skew, port register skew (SS), clock slew (TT) | port skew 47.15 ps, slew 60 ps | 43.9 ps, 22.4 ps, 48.4 ps; insertion 273 ps at SS | tile_eco_2 |
| tile cells, utilization | estimate 26,000; 52% | 22,958; 49.9% in the locked outline of 89.2 x 89.6 um (`make check-utilization`) | tile_eco_2 |
| tile hold cells | | 567 (3,259 in tile_route_2) | tile_eco_2 |
| top sign-off | SIGNOFF PASS | not signed off. top_route_2, checks run: slack, clocks and electrical open, IR drop passes; top_route_1 passed 22 checks of a full run (DRC, LVS, bench, gate simulation, equivalence, coverage, mutants among them) | top_route_2, top_route_1 |
| top setup (SS) and hold, sign-off | 0 | -72.3 ps setup at the sequencer inputs (57 endpoints); hold -10.2 ps at FF on 9 scan links (-80.2 ps at SS and -64.2 ps at FF in top_route_1) | top_route_2 |
| top port register skew (SS), clock slew (TT) | 47.15 ps, 60 ps | 127.0 ps (69 of 1,106 registers), 133.8 ps (183 of 6,748 pins) | top_route_2 |
| top cells of its own | sign-off's bar 32,000 | 25,056 routed, 3,380 hold cells and 40 tie cells (28,688, 5,112 and 1,812 in top_route_1) | top_route_2 |
| clock insertion at SS, mean (skew) | reported | top's registers 642.5 ps (238.4 ps), tiles' registers 648.5 ps (59.4 ps), tile alone 299.2 ps (43.6 ps) (`make clock-tree-figures`) | top_route_2 over tile_eco_2 |
| channels between tiles | at most 10 um | 8.05 and 8.09 um | top_place_6 |
| top outline | at most 195,000 um2 | 426.8 x 453.6 um (193,600 um2) | top_place_6 |
| static IR drop | tile 1%, top 2% | tile 0.10%; top 1.04% (2.02% in top_route_1), with each macro counted at 8.33 mW (see `signoff/pending`) | tile_eco_2, top_route_2 |
| flat timing, both levels' netlists and SPEF | 0 | -79.0 ps setup at SS inside the top (the sequencer inputs), -10.2 ps hold at FF; across tile edges +38.1 ps setup and -6.2 ps hold (`make flat-timing`) | top_route_2 over tile_eco_2 |
| SLVT share | at most 28% | 2.95% of 450,192 cells (`make check-slvt`) | tile_route_2, top_route_1 |
| clock-gated flops | at least 95% | 99.51% (`make check-gating`) | tile_route_2, top_route_1 |
| standard-cell power at TT, final netlists and SPEF, every pin annotated | | 267.1 mW full load, 5.2 mW idle, 85.5 mW partial load; plane store macros 69.2 mW apart, an estimate on their typical-only view (`doc/power.rst`) | tile_eco_2, top_route_2 |
| idle and partial power ratios | at most 15% and 40% | 2.0% and 32.0% (`make power-figures`) | tile_eco_2, top_route_2 |
| scan shift through every chain | all chains | tile 4 of 4 and top 18 of 18 on the routed databases | tile_eco_2, top_route_2 |

The bench covers 100% of the tile's lines and branches and 99.5% of the
top's lines and 99.3% of its branches (sign-off's coverage check, in CI).

Open, with the run that shows each (all listed in `signoff/pending`):

- The top's clock balance across corners. The bands were balanced at SS, and
  the north band reached the others through a chain of delay buffers, whose
  delay halves from SS to FF while the west and south feeds are mostly wire.
  The slot control registers are therefore early at SS and late at FF against
  the mean arrival that the sequencer budgets count from: setup -72.3 ps at
  the sequencer inputs, port register skew 127 ps (top_route_2). Feeds of
  matched make-up are the next step.
- Clock pins over 60 ps at TT in one skew stage (133.8 ps), two slew
  violations, and hold on nine scan links of the top (top_route_2).
- A full sign-off run of the top on the signed-off tile, recorded.
- `make signoff` has not yet been run end to end from a clean checkout.

## Build and test

The test command is `make ci` (called by `.ci/run`). It runs, at both levels,
`signoff run --only lock,design,bench,mutants,coverage`, then takes the tile through
synthesis, scan insertion, floorplan and placement with the flow's own checks
(an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply fail it), synthesizes the top, runs `signoff run
--early` on the placed tile and on the top's netlist, and holds the placed tile
to its floorplan and scan targets (`scripts/check_floorplan.tcl`, also shown to
fail on a bad table). On a clean clone of `9898fe0` it passed in 19 minutes
at 8 threads, with other runs sharing the machine. The top's own floorplan
check (`make top-check`, 68 targets) needs the placed top, which would add
about 7 minutes, so it runs in `make signoff` and not in CI.

`make -j signoff` builds both levels from a clean checkout to GDS (the tile
with its hold ECO), signs off each level with `signoff run --record`, writes
the hand-off views and runs the project's checks on the final databases:
clock-gated and SLVT shares, utilization and channels, the top's floorplan
targets, the four-state reset simulation, the reset synchronizer check, flat
timing, clock tree figures, the scan shift simulations of both levels and the
power figures. Its stages run in two lanes with fixed thread counts: the
tile's flow (8 threads), then the tile's sign-off (5) beside the top's flow
(8), then the top's sign-off (9) beside the hand-off views and the checks (6).
A stage that fails stops only the stages that need its database, and
`build/signoff/summary.txt` gives each stage's times and result and both
verdicts. It has not yet been run end to end; from the stages' own times it
is expected to take about 7 hours, set by the top's flow and the top's DRC.
Commit `runs/signoff.csv` after it. `make release` then runs `signoff run
--release` at both levels on the routed databases without rebuilding them.

`make handoff` writes the views for chip integration into `build/handoff/`
from the final databases (`HANDOFF_TILE` and `HANDOFF_TOP` name others):
the GDS of both levels (the top with the tile's layout and the plane store
macros as black boxes), LEF abstracts with supply pins on M6 (tile) and M9
(top), Liberty views at SS, TT and FF, netlists with and without supply pins,
the SPEF of the final extraction, and the SDC by level and mode. They were
last built from tile_eco_2 and top_route_2 (run handoff_1). `make
handoff-compare` holds each Liberty view against its netlist and SPEF at the
ports, within 5 ps. The views are written by `write_timing_model` and then
corrected in the same session, since the model leaves the derates out of the
input checks and writes only the late clock-to-output arc; in handoff_1 both
levels agreed within 2.9 ps.

Other targets: `make tile-gds`, `make tile-eco-gds`, `make tile-views`,
`make top-cts`, `make top-groute`, `make top-gds`, each check alone with its
`-bad` twin, and the single stages listed by `make help`. `THREADS` sets the
thread count (default 8). Each stage leaves a checkpoint in `build/LEVEL/`
and runs again only when the content of its inputs changes.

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
