# rdu: receive-delay update engine

The receive-delay update engine advances the receive delays of a 32 x 32 matrix
probe for four beam slots of a volumetric ultrasound beamformer. Every cycle of
its 1.06 GHz clock one slot steps: 1,024 elements each add a row term and a
column term to a 16-bit fraction and send their carry as an advance flag to the
channel array. It is hardened on ASAP7 as one top partition (`rdu_top`) over
sixteen identical tiles (`rdu_tile`) of 8 x 8 elements, with a plane store of
16 two-clock SRAM macros written over AXI4-Stream and configured over AHB-Lite.

![rdu_top after placement, run top_place_6](doc/top_layout_small.png)

The specification is in `doc/plan.rst` (element, pipeline, clocking,
floorplan, budgets), `doc/interface.rst` (ports, registers and every rule at
the ports) and `doc/design_review.rst` (review findings and the runs that cover
them). Run records are in `runs/`.

## Status

Both levels have been taken through routing to GDS on the RTL frozen at
commit `68e48bd` (see RTL freeze in `doc/plan.rst`). Nothing is signed off:
the open items, each with its figure, are listed in `signoff/pending`. The
figures below come from the runs named, on the flow of commit `1327905`
(`afb1fe0` after it only renames the top's clock buffer nets, which the run's
final database was given by script).

| target | limit | measured | run |
|---|---|---|---|
| element updates per cycle | at least 1,024 | 1,024 | bench `+test=workload` |
| command to flags | at most 14 cycles, equal for all elements | 13, equal | bench `+test=workload` |
| tile setup (SS) and hold (FF), extracted | 0 | +22.2 ps, -0.4 ps; the timing ECO stopped in routing (DRT-1231), so the routed tile is handed off | tile_route_2, tile_eco_1 |
| tile sign-off | SIGNOFF PASS | not signed off: 24 checks pass (bench, gate simulation, equivalence, crossings, DRC, LVS, IR, power, coverage, mutants among them); open are hold on one scan link and two clock items, all in `signoff/pending` | tile_route_2 |
| top setup (SS) and hold (FF), extracted | 0 | sign-off: -14.0 ps setup at SS (one endpoint), -80.2 ps hold at SS and -64.2 ps at FF (265 and 220 endpoints) | top_route_1 |
| top sign-off | SIGNOFF PASS | not signed off: the first full run passed 22 checks (DRC, LVS, bench, gate simulation, equivalence, RTL, coverage, mutants, routing, placement, grid, macros, power, goals and constraints among them); open are slack, clocks, electrical slew, IR drop (2.02%), levels (the tile is not PASS) and the record, all in `signoff/pending`; structure and crossings failed on entries missing from the configuration, which now has them and passes both (`--only structure,crossings`) | top_route_1 |
| flat timing, both levels' netlists and SPEF | 0 | -53.1 ps setup at SS, -45.7 ps hold at FF (`make flat-timing`) | top_route_1 |
| tile cells | estimate 26,000 | 26,344 routed | tile_route_2 |
| top cells of its own | estimate 16,000 (sign-off's bar 32,000) | 28,688 routed | top_route_1 |
| tile outline, utilization | near square, 52% | 89.2 x 89.6 um, 56.1% routed (hold cells, see tile_route_2; `make check-utilization`) | tile_route_2 |
| channels between tiles | at most 10 um | 8.05 and 8.09 um | top_place_6 |
| top outline | the project's | 426.8 x 453.6 um | top_place_6 |
| SLVT share | at most 28% | 2.95% of 450,192 cells, both levels routed (`make check-slvt`) | tile_route_2, top_route_1 |
| clock-gated flops | at least 95% | 99.51% (398 of 81,980 flops ungated), final netlists (`make check-gating`) | tile_route_2, top_route_1 |
| static IR drop | tile 1%, top 2% (3% per rail together) | tile 0.15%, top 2.02% at a west band macro (open) | tile_route_2, top_route_1 |
| standard-cell power, full load, TT, final netlists and SPEF | | tiles 271.6 mW for 16 copies with every pin annotated; the top's own cells 18.9 mW at default activity, only 15.5% of pins annotated (open); plane store macros 69.3 mW apart, an estimate on their typical-only view | power-figures |
| idle and partial power ratios | at most 15% and 40% | 8.1% and 33.6% of full load, not yet judged because the top's own cells are not annotated (`make power-figures` fails on that) | power-figures |
| clock insertion delay and skew at SS, extracted | reported (no limit stated) | tile: mean 361.5 ps, skew 77.5 ps; top's registers: mean 633.1 ps, skew 241.1 ps; tiles' registers in the top: mean 768.1 ps; all: skew 248.8 ps (`make clock-tree-figures`) | tile_route_2, top_route_1 |
| scan shift through every chain | all chains | tile 4 of 4, top 18 of 18 on the placed databases; top 18 of 18 on the routed databases | check-scan-tile, check-scan-top |

The bench covers 100% of the tile's lines and branches and 99.5% of the
top's lines and 99.3% of its branches (sign-off's coverage check, in CI).

Open, with the run that shows each (all listed in `signoff/pending`):

- The top's clock tree. The tile tree is balanced against the top's registers
  at the tree stage on clock wires estimated on M5; after routing the tiles'
  registers are clocked 135 ps after the top's at SS in flat timing, so
  top-to-tile paths miss hold (top_route_1). The balance moves to global
  route next. A register leaf at the middle of the west edge detours through
  a channel between tile rows and breaks the slew limits, and leaves of 16
  sinks give up to 178 ps of clock slew at TT against sign-off's 60 ps
  (top_route_1, top_cts_4).
- Hold at the sequencer inputs, whose registers sit on that late leaf, and
  two single setup misses of 10 to 14 ps at the top.
- The tile's three small misses (a 0.4 ps hold on one scan link, port skew
  1.9 ps over its limit, one clock pin at 84.5 ps slew at TT). The timing ECO
  that mends them stopped in detailed routing (tile_eco_1).
- The tile's utilization of 56% against 52%, from hold cells at its port
  registers; a minimum input budget of about 50 ps would remove most of them
  (tile_route_2).
- Static IR drop at the top, 2.02% against its 2% share (top_route_1).
- The power ratios. The tiles' figures are complete, but the top's own cells
  get no activity from the gate-level runs yet, because Verilator stops with
  an internal error when the top's netlist is traced.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off,
configured in `signoff/`), Yosys with its built-in `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read where it lies.

## Build and test

The test command is `make ci` (called by `.ci/run`). It runs, at both levels,
`signoff run --only lock,design,bench,mutants,coverage`, then takes the tile through
synthesis, scan insertion, floorplan and placement with the flow's own checks
(an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply fail it), synthesizes the top, runs `signoff run
--early` on the placed tile and on the top's netlist, and holds the placed tile
to its floorplan and scan targets (`scripts/check_floorplan.tcl`, also shown to
fail on a bad table). On a clean clone of `1914d45` it passed in 24 minutes
at 6 threads, with a sign-off run sharing the machine.

`make signoff` rebuilds both levels to GDS (the tile with its timing ECO),
runs `signoff run` at each level and then the project's own checks on the
final databases: clock-gated and SLVT shares, utilization and channels, the
four-state reset simulation, the reset synchronizer check, flat timing, clock
tree figures, the scan shift simulations of both levels and the power figures.
It takes several hours and runs outside CI. Other targets: `make tile-gds`,
`make tile-eco-gds`, `make tile-views`, `make top-cts`, `make top-groute`,
`make top-gds`, each check alone with its `-bad` twin, and the single stages
listed by `make help`. `THREADS` sets the thread count (default
8). Each stage leaves a checkpoint in `build/LEVEL/` and runs again only when
the content of its inputs changes.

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
