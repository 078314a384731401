# rdu: receive-delay update engine

The receive-delay update engine advances the receive delays of a 32 x 32 matrix
probe for four beam slots of a volumetric ultrasound beamformer. Every cycle of
its 1.06 GHz clock one slot steps: 1,024 elements each add a row term and a
column term to a 16-bit fraction and send their carry as an advance flag to the
channel array. It is hardened on ASAP7 as one top partition (`rdu_top`) over
sixteen identical tiles (`rdu_tile`) of 8 x 8 elements, with a plane store of
16 two-clock SRAM macros written over AXI4-Stream and configured over AHB-Lite.

![rdu_top after routing, its ECO and the Vt pass, run signoff_9](doc/top_layout_small.png)

The specification is in `doc/plan.rst` (element, pipeline, clocking,
floorplan, budgets), `doc/interface.rst` (ports, registers and every rule at
the ports) and `doc/design_review.rst` (review findings and the runs that cover
them). `doc/verification.rst` describes the testbench and the project's own
checks. For chip integration, `doc/integration.rst` gives the outline, supply,
clocks, budgets, resets and scan, `doc/flag_pins.rst` the flag pin order and
`doc/power.rst` the power figures. Run records are in `runs/`.

## Status

**The RTL at this commit is signed off at both levels** (run signoff_9,
record `runs/signoff_9.rst`). One `make -j signoff` gave SIGNOFF PASS at
`rdu_tile` (27 checks) and at `rdu_top` (29 checks), and every project check
passed. It was started on commit `214b3c5` and its checkout was brought to
`ec34b5e`, which adds an ERROR set and clear to the four-state reset
simulation and changes nothing that the flow reads, before its checks ran.
Its tile flow had run first in the same build folder, from an empty folder
at commit `853ab99` with the same tile inputs (30 min), and `make -j
signoff` took it as done by its stamps; the rest took 2 h 31 min.

Since signoff_7 three faults of the top's crossings between the clock domains
have been mended: two at commit `a4b9fbf` (an ERROR clear written during a
compute reset cleared an error set after it, and a `LINES` read could return
a count mixed from the count's reset) and one at commit `e44eff2` (a fabric
reset could move the ERROR clear mask while slot control was taking it). The
tile's RTL did not change. Later commits change documents and records only.

Figures come from signoff_9 unless the table names another run. Release 1.0
(below) is still the last release.

| target | limit | measured | run |
|---|---|---|---|
| element updates per cycle | at least 1,024 | 1,024 | bench `+test=workload` |
| command to flags | at most 14 cycles, equal for all elements | 13, equal | bench `+test=workload` |
| `make signoff` from a clean checkout | SIGNOFF PASS at both levels, under 5 hours | PASS at both levels; 2 h 31 min after a 30 min tile flow run beforehand (signoff_9), 5 h 27 min in one call (signoff_7) | signoff_9, signoff_7 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded | signoff_9 |
| tile setup (SS) and hold, sign-off | 0 | +16.4 ps, +4.9 ps | signoff_9 |
| tile cells, utilization | estimate 26,000; 52% | 22,958; 49.9% in the locked outline of 89.2 x 89.6 um | signoff_9 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded | signoff_9 |
| top setup (SS) and hold (FF), sign-off | 0 | setup +7.4 ps at `seq_mask[21]`; hold +1.7 ps at `seq_mask[3]` | signoff_9 |
| top port register skew | 47.15 ps (`clk`), 100 ps (`fab_clk`) | 28.9 ps and 39.8 ps at SS | signoff_9 |
| top clock slew (TT) | 60 ps | 44.4 ps, 0 of 6,754 clock pins over | signoff_9 |
| top cells | sign-off's bar 48,000 (32,000 planned) | 17,220, buffers and ties aside; hold buffers: 4,601 at the tree, 93 at global route, 60 in the ECO | signoff_9 |
| channels between tiles | at most 10 um | 8.05 and 8.09 um | signoff_9 |
| top outline | at most 195,000 um2 | 426.8 x 453.6 um (193,600 um2) | signoff_9 |
| static IR drop | tile 1%, top 2% | top 1.31% (VDD), 1.20% (VSS), each macro at 8.33 mW, straps held along their length; tile 0.29% | signoff_9 |
| flat timing, both levels' netlists and SPEF | 0 | setup +7.6 ps at SS, hold +1.7 ps at FF; across tile edges +225.3 and +8.7 ps; inside the tiles +20.3 and +6.4 ps (`make flat-timing`) | signoff_9 |
| SLVT share | at most 28% | 2.25% of 398,911 cells (`make check-slvt`) | signoff_9 |
| clock-gated flops | at least 95% | 99.51% of 81,986 (`make check-gating`) | signoff_9 |
| standard-cell power at TT, final netlists and SPEF, every pin annotated | | 276.6 mW full load, 14.1 mW idle, 94.7 mW partial load; plane store macros 69.2 mW apart, an estimate on their typical-only view; sign-off's total 405.8 mW | signoff_9 |
| idle and partial power ratios | at most 15% and 40% | 5.1% and 34.2% (`make power-figures`) | signoff_9 |
| scan shift through every chain | all chains | tile 4 of 4 and top 18 of 18 on the final databases | signoff_9 |
| four-state reset simulation | no unknown control output | PASS, with an ERROR set and clear after reset (`make check-reset-x`) | signoff_9 |
| RTL crossing simulations | | `LINES` capture PASS, ERROR clear crossing PASS (`make check-lines-capture`, `make check-clear-crossing`) | signoff_9, CI |
| `scan_out` of the RTL before stitching | 0 in every cycle (interface specification) | PASS, 993 samples at both clocks' edges (`make check-scan-tie`); fails on each of its two bad inputs | `make check-scan-tie`, CI |

The bench covers 100% of the tile's lines and branches and 99.5% of the
top's lines and 99.3% of its branches (sign-off's coverage check, in CI).

Open:

- No release has been cut from signoff_6, signoff_7 or signoff_9, and
  `make release` was not run on signoff_9's databases. On signoff_7's
  databases the tile's `signoff run --release` passed (28 checks) and the
  top's was started and stopped unfinished (its DRC alone takes about an
  hour on that host); `make handoff-compare` and `make power-breakdown`
  were not run on them. On signoff_9's views `make handoff-compare`
  passed at both levels, and `make power-breakdown` was not run on its
  databases. `doc/power.rst` gives signoff_7's power figures,
  and `doc/integration.rst` its sign-off, clock and flat figures, with the
  hand-off comparison and the power breakdown of earlier runs.
- `make signoff` took 5 h 27 min in signoff_7 against the five hours
  allowed (2 h 55 min in signoff_6 with the same flow). Every stage ran 1.6
  to 2.0 times slower, which points at the host. signoff_9 took 3 h 1 min
  from an empty build folder, but in two calls (the tile flow, then `make
  -j signoff`), so no single call from a clean checkout has been timed on
  the current commit. Listed in `signoff/pending`.
- Sign-off feeds the top's M9 straps along their whole length. The plan
  models the chip's feed as several source points under each bump, and no
  bump map is given. `make ir-feed` writes a sign-off configuration that
  feeds each strap only every `IR_FEED_PITCH` um (50 by default) and runs
  sign-off's power and drop checks with it; it has not been run on the top,
  so the drop with point feeds is not known.
- The plane store macros count at 8.33 mW each in the static drop where the
  specification states 4 mW (the locked `macro_mw` is added to the power
  that the macro's Liberty view already gives); listed in `signoff/pending`.
  The top passes the drop all the same.
- Placement at 10 threads is not repeatable between runs on the same
  inputs: two outcomes have been seen (signoff_2 and signoff_6 with about
  630 hold buffers at global route, signoff_4 and signoff_5 with about
  2,190), so a rerun of the top's flow need not give the same database. The
  ECO and the Vt pass closed both kinds (signoff_2 with the ECO alone,
  signoff_6 with 2 Vt swaps after it, signoff_7, which matched signoff_6 up
  to global route, with none); signoff_5's kind was closed only in own
  sessions of the pass on its database (run record eco_vt_1), not by
  sign-off. signoff_8, on the mended RTL and so on another netlist, placed
  differently again, and its global route took 2,418 hold buffers;
  signoff_9, on the third mend, took 93 at global route after 4,601 at the
  tree.
- The top's hold margin at the `seq_mask` inputs is thin: +1.7 ps at FF at
  `seq_mask[3]` in signoff_9 (+3.3 ps in signoff_7), closed by the Vt pass
  after the ECO's reroute had left -11.6 ps.
- The Vt pass can only swap cells; where no swap mends a miss it leaves it
  to sign-off. A buffer stage for such misses stopped on DRT-1231 in the
  detailed router and was dropped (eco_vt_1).

### Release 1.0

Release 1.0 is the block as built by commit `4c04d34` in run signoff_2: the
final databases of both levels (`7_eco`), the hand-off views that its handoff
stage wrote from them, and the documents and run records that follow it on
this branch; `doc/power.rst` and `doc/integration.rst` give its figures. The
two stages of `make release` were run as their commands on those databases:
at `rdu_tile`, `signoff run --release` gave SIGNOFF PASS with 28 checks; at
`rdu_top` it gave SIGNOFF FAIL with 29 checks passed and the clock check
failed on one clock pin (`col_en[5]_reg`, 106.8 ps at TT), since a release
allows no open item. **The released block is not signed off.** Since the
release, global route buffers every clock pin more than 60 um from its
driver (commit `aafbfec`), which mended that pin in signoff_5, and a Vt pass
follows the top's ECO (commit `a242e77`). signoff_5's databases were not
released, since its top fails sign-off. signoff_6, signoff_7 and signoff_9
signed both levels off, and the top's release run on signoff_7's databases
did not finish (see Open).

## Build and test

### Requirements

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Icarus Verilog,
Verilator, Tcl and a Python with the `klayout` module, the ASAP7 platform of
OpenROAD-flow-scripts and the installed `signoff` command, which is the
project's sign-off. Three variables name where they lie, with these defaults
in `.ci/run`. Export them before calling make yourself, since only `.ci/run`
sets them:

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
fail on a bad table), checks that the reset synchronizers reach logic only
through a plain flop (`scripts/check_reset_sync.py`, with its bad case), and
runs the four RTL simulations of the project's checks (four-state reset,
`LINES` capture, ERROR clear crossing, `scan_out` held at 0) with their bad
inputs. On a
clean clone of `a242e77` it passed in 19.3 minutes at 6 threads, beside the
top's sign-off (9 threads), on a newly laid machine (commit `3197332`) in
18 minutes, and on a clean clone of `8146c2f` in 30 minutes at 4 threads,
beside the top's flow (10 threads); on a clean clone of `ec34b5e` it
passed in 21 minutes at 4 threads, beside the top's flow, and on a clean
clone of `b8efce8` in 17 minutes at 8 threads. The top's own floorplan check (`make top-check`, 68 targets)
reads the placed top by default, and placing the top takes longer than CI
allows, so `make signoff` runs it on the final top
(`TOP_CHECK_DB=build/rdu_top/7_eco.odb`) and CI does not run it.

### Both levels and sign-off

`make -j signoff` builds both levels from a clean checkout to GDS, each with
its timing ECO on the routed database (`make tile-eco-gds`, `make
top-eco-gds`; at the top the ECO's reroute is followed by a pass of
threshold-voltage swaps, `flow/top/eco_vt.tcl`, that moves no wire), signs off each level with `signoff run --record`, writes the
hand-off views and runs the project's checks on the final databases:
clock-gated and SLVT shares, utilization and channels, the top's floorplan
targets, the four-state reset simulation, the `LINES` capture simulation
through compute resets, the ERROR clear simulation through fabric resets,
the RTL `scan_out` simulation, the reset synchronizer check, flat
timing, clock tree figures, the scan shift simulations of both levels and the
power figures. Its stages run in two lanes with fixed thread counts: the
tile's flow (8 threads), then the tile's sign-off (5) beside the top's flow
(10), then the top's sign-off (9) beside the hand-off views and the checks (6).
A stage that fails stops only the stages that need its database, and
`build/signoff/summary.txt` gives each stage's times and result and both
verdicts. Commit `runs/signoff.csv` after it. `make release` then runs
`signoff run --release` at both levels on the routed databases, which it does
not rebuild provided no input of the flow has changed since. `make
signoff-checks` runs the project's checks alone on the final databases as
they stand; each check target alone (`make check-gating`,
`make check-slvt`, `make check-utilization`) reads the synthesized or placed
database unless its variables name another, as `flow/signoff.mk` does.

The top is laid out only over views of the handed-off tile, so build the
tile first (`make tile-eco-gds`), then, in a second call, the top (`make
top-eco-gds THREADS=10`), or both with `make signoff`. The top takes 10
threads in `make signoff`, and the placer and router give another database
at another thread count; the stamps do not record the thread count, so a
later `make signoff` takes a top built at 8 threads as up to date. On a
clean tree `make top-eco-gds` alone builds the tile through placement, the
tile views and the top's synthesis, then stops before the top's floorplan
and says so; `TOP_ON_ANY_TILE=1` lets a trial go on over the views as they
stand.

### Hand-off views

`make handoff` writes the views for chip integration (`doc/integration.rst`)
into `build/handoff/` from the final databases, `build/rdu_tile/7_eco` and
`build/rdu_top/7_eco` (`HANDOFF_TILE` and `HANDOFF_TOP` name others, as a path
without extension that has `.odb`, `.v`, `.spef` and `.gds` beside it). On a
tree without them, build both levels first as above, or run `make signoff`,
which writes the views too. The views are the GDS of both
levels (the top with the tile's layout and the plane store macros as black
boxes), LEF abstracts with supply pins on M6 (tile) and M9 (top), Liberty
views at SS, TT and FF, netlists with and without supply pins, the SPEF of
the final extraction, and the SDC by level and mode. `make handoff-compare`
holds the worst setup and hold slack of each group of ports, read through
each Liberty view, against that of its netlist with SPEF, within 5 ps. Release 1.0's views were built by the handoff stage of signoff_2, and
`make handoff-compare` passed on them at both levels (at most 4.7 ps
apart). The views were last built by the handoff stage of signoff_9, and `make
handoff-compare` passed on them at both levels (at a single port the
top's view differs by up to 12.0 ps, at `plane_tdata[34]`, setup at SS). The views are written by `write_timing_model` and then corrected in the
same session, since the model leaves the derates out of the input checks and
writes only the late clock-to-output arc.

### Other targets

`make help` lists the main targets: the stages of both levels, the checks
and the hand-off targets. Each check has a `-bad` twin that shows it failing on a bad input.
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
| `doc/` | plan, interface, review, verification, integration and power notes |
| `.ci/` | the CI entry, `.ci/run` |
