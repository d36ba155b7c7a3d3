# Loveland-PRE

Loveland-PRE estimates the pulse response and the intersymbol-interference
residual of each lane of an octal PAM4 SerDes macro. Each lane captures a
burst of 768 symbols, replays it through a 32-tap least-mean-squares
estimator for a programmed number of passes, bins the squared residuals by
decided level, and reduces them to per-level variances and a
signal-to-noise margin, read over AHB-Lite. It is built on ASAP7 at
1.125 GHz as eight hardened `lane_tile` macros under the top `estimator`,
which holds eight `fakeram7_256x32` capture memories and eight
`fakeregfile_128x64` table memories.

![top after routing](runs/estimator_small.png)

The top after its last repair (`runs/018`), 1,274.8 by 113.7 um, drawn from
its GDS by `scripts/gds_picture.py` with the routing metals M2 to M7. The
eight tiles stand in a row along the north edge above the spine of
memories and common logic. The tile's own picture is in
`runs/lane_tile_routed.png`.

## Status

Release 1.0 (commit `0b3819c`, below) is the signed-off release: one
`make signoff` from an empty `build/` on that commit gives SIGNOFF PASS at
both levels with every own check passing (`runs/019`).

The flow on `main` is not signed off at the top. It adds spare cells at
both levels (a spare flop in one group of four), hold repair with the
kit's delay cells, memories clocked ahead of their lane registers, scan
chains stitched by clock net at the top, a clock buffer for clock pins
over the slew limit at the top, and last repairs that hold every wire they
do not touch as fixed special wires while the router runs, with check
rounds by the router's checker that release both nets of each finding
(`runs/024` to `runs/027`). Its latest build:

* `runs/027` (`292d7e0`, sign-off on `e0a5f1f`, which changes only the
  pending list): tile **SIGNOFF PASS**, its last repair the wire-keeping
  stage (460 nets routed, 41,914 kept), and the stage's proof passing; top
  **SIGNOFF FAIL** on hold, -5.65 ps at SS on a capture port and -0.9 ps
  at FF on a scan path, after a last repair that kept 34,213 wires and
  ended at +10.0 ps on its own figures.

Earlier builds (`runs/023`, `runs/025`, `runs/026`) are recorded in
`runs/`.

Each open item stands in `signoff/pending`.

## Targets and results

Figures come from the runs named in the column Run (records in `runs/`),
built by the flow scripts of the commit named beside each. The top's timing rests on
the tile's timing views and on the memories' typical-only views with 10%
derates, so its figures are estimates. The database of `runs/014` and
`runs/018` was built again by one `make signoff` from an empty `build/` on
commit `0b3819c` (`runs/019`), with the same sign-off figures, own check
figures and pictures, so each figure below is also that run's.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Compute clock, setup | 888 ps at SS, 5% OCV, 27 ps uncertainty | tile: +3.7 ps at SS, +153.2 ps at TT, +199.3 ps at FF; top: +8.8 ps at SS, +173.0 ps at TT, +245.6 ps at FF; flat between registers: +3.7 ps at SS (inside tile 3, the tile's own worst path), +245.6 ps at FF (`check-flat-timing`) | `runs/014`, `runs/018` | `9e1959d`, `7fb2f0b` |
| Hold | 8 ps uncertainty, SS, TT and FF | tile: +6.4 ps at FF, +13.9 ps at TT, +21.1 ps at SS; top: +2.9 ps at FF, +6.6 ps at TT, +8.0 ps at SS on `cap7_word[12]` into lane 7's capture register; flat: +1.4 ps at FF on the same path, +5.6 ps at FF between registers | `runs/014`, `runs/018` | `9e1959d`, `7fb2f0b` |
| Fabric clock | 2.0 ns | met in both modes at every corner | `runs/018` | `7fb2f0b` |
| Throughput | 256 cycles a pass | 256 (`FIGURE cycles_per_pass`) | top testbench, workload run, `runs/018` | `7fb2f0b` |
| Tile latency | at most 10 cycles | 6 cycles (feed register to variance register), asserted in every tile bench run on the RTL (`bench`) and on the final netlist (`gatesim`) | `runs/014` | `9e1959d` |
| Access time | at most 16 core cycles | 11 in the RTL; every access of every top bench test read 10 to 12 (the bench's figure can read up to 2 high), on the RTL and on the final netlists (`bench`, `gatesim`) of `runs/017`; every test passes the bound on the final netlist of `runs/018` | `runs/017`, `runs/018` | `9d52a87` |
| Tile size | about 26,000 cells (first estimate), at most 52,000 | 38,590 at synthesis, 42,111 placed | `runs/014` | `9e1959d` |
| Top own size | about 16,000 cells (first estimate), at most 32,000 | 27,243 at synthesis, 42,594 placed, of them 10,141 hold buffers (4,753 from the tree stage, 589 from routing, 4,799 from the last repair) | `runs/018`, `runs/020` | `7fb2f0b` |
| Whole block | about 224,000 placed cells (first estimate) | 379,482 placed (eight tiles and the top) | `runs/014`, `runs/018` | `7fb2f0b` |
| Tile utilization | 58% at the start | 58.25% at the floorplan, 63.0% finished | `runs/014` | `9e1959d` |
| Outlines | tile 9,256 um2, top 144,911 um2 (fixed at RTL freeze) | tile 153.04 x 60.48 um (9,255.6 um2); top 1,274.83 x 113.67 um (144,910.2 um2) | `runs/014`, `runs/018` | `7fb2f0b` |
| Channels between tiles | at most 10 um | 5.076 um | `runs/018` (`make check-layout`) | `7fb2f0b` |
| SLVT share | at most 32% | tile 10.28%, top 16.46%, whole block 10.97% (finished) | `runs/018` (`make check-layout`) | `7fb2f0b` |
| Routing | tile M2 to M6, top M2 to M7 | 0 router violations at both levels | `runs/014`, `runs/018` | `7fb2f0b` |
| DRC, LVS | no class of error beyond a stock block's | tile: pass (36 of 112 windows drawn), pass; top: pass (308 of 1,536 windows drawn), pass | `runs/014`, `runs/018` | `7fb2f0b` |
| Static IR drop | 0.5% in the tile, 2.5% at the top | tile: 0.37% (VDD), 0.41% (VSS); top: 1.70% (VDD), 1.81% (VSS) | `runs/014`, `runs/018` | `7fb2f0b` |
| Clock slew | 60 ps at TT | tile: 17.8 ps; top: 26.9 ps | `runs/014`, `runs/018` | `7fb2f0b` |
| Power | figure only | tile: 23.7 mW at TT on the workload run; top: 313.9 mW with the tiles counted | `runs/014`, `runs/018` | `7fb2f0b` |
| Coverage | 90% of lines and branches | tile: 100% and 100%; top: 98.1% and 97.6% | `runs/014`, `runs/018` | `7fb2f0b` |
| Slice placement | every sliced flop on its scripted site after routing | 1,280 sliced flops, all exactly on their sites in the finished tile | `runs/018` (`make check-slice`) | `7fb2f0b` |
| Bypass | back-to-back and two-apart hits on one table bin | pass on the RTL (`bench`) and on the final netlist (`gatesim`), test `bypass` | `runs/018` | `7fb2f0b` |

## Building and handing off

The project needs the machine's OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), the ASAP7 kit and the `signoff` command, which is
the project's sign-off: only its verdict SIGNOFF PASS signs the design off.

    make ci              # the test command: what CI runs
    make signoff         # both levels from RTL to GDS, signoff at each, own checks
    make handoff         # hand-off views of the top into build/handoff
    make checks          # the project's own checks on the final databases
    make checks-bad      # each own check on a damaged input, which it must fail
    make check-gds-layers GDS_BEFORE=... GDS_AFTER=...   # metal-only change between two streams
    make tile-eco-proof  # a spare buffer routed by the last repair's stage on a scratch tile
    make top-baseline BASELINE_BUILD=... BASELINE_DIR=...   # hold buffers, cells, clock arrivals of the top
    make signoff-lane-tile signoff-estimator SIGNOFF_JOBS=6
    make release-lane-tile release-estimator SIGNOFF_JOBS=6   # the release bars

`make ci` runs `scripts/ci.sh`: `signoff run` with the groups lock, design,
bench, mutants and coverage at both levels, the lane tile through global
placement with its constraint, supply and floorplan checks and its early
sign-off, and the top's synthesis with its early sign-off and its floorplan
check. It closes with a line of the form `5 passed, 0 failed`.

`make signoff` runs the top's synthesis beside the tile's flow up to its
clock tree, writes the tile's early views, places, clocks and routes the
top on them beside the tile's routing and last repair, runs the tile's
sign-off beside the top's last repair and GDS, and the top's sign-off beside
`make checks` (logs in `build/signoff/`). It fails unless both levels give
SIGNOFF PASS and every own check passes. The routing stages depend on the
thread count, which is part of their checksum: the recorded runs used
`THREADS=6`. In `runs/015` the whole rebuild ran from an empty `build/` on the shared
machine, in about 6 h 50 min from the first synthesis to the end of the
top's sign-off. It was not one uninterrupted command: `make signoff` was
stopped twice to fix the tile's last repair and started again, and its
last steps ran as their own targets (`runs/015`). In `runs/016` the top
alone was built again from its synthesis on the routed tile of `runs/014`,
with `TOP_THREADS=12` (the top's own thread count, `THREADS` by default):
its stages from synthesis to GDS took 7,801 s in all for the last attempt
(stage times in `runs/016`), and its sign-off about 4,800 s beside the own checks and the hand-off.
In `runs/017` the top was built again the same way: 7,265 s from
synthesis to GDS (the floorplan and power grid were unchanged), and its
sign-off took about 5,900 s beside the own checks, the hand-off and CI.
In `runs/018` the top was built again from its clock tree stage: 6,568 s
from the tree to GDS with the stage reports, and its sign-off 5,810 s
beside the own checks, the hand-off and CI.
In `runs/019` one `make signoff THREADS=6 TOP_THREADS=12 SIGNOFF_JOBS=9`
from an empty `build/` built and signed off both levels in 6,143 s with
nothing else running but one CI run in its first phase (top routing 1,452 s, its last repair 1,253 s, its
sign-off about 2,290 s beside `make checks`), and `make handoff THREADS=3`
took 308 s after it.

`make handoff` writes the top's GDS with the tiles merged, its abstract
LEF, both netlists with black boxes for the memories, late and early
Liberty models at SS and FF, SPEF of both levels and SDC of both modes,
reads each back with the tool that uses it, and compares the models' port
timing with the routed top's (`build/handoff/model_compare.tsv`). The
integration notes (`doc/integration.rst`) explain each view and what is not
signed off. On the release database it took 308 s (`THREADS=3`, `runs/019`), and
every model agreed with the routed top without drivers to the
comparison's tenth of a ps at its fitted points (`runs/018`, `runs/019`).

The project's own checks (scan shift, four-state reset, flat timing, slice,
threshold voltage mix and floorplan) are described in `doc/checks.rst`.

## Release 1.0

Release 1.0 is the database that one `make signoff THREADS=6
TOP_THREADS=12 SIGNOFF_JOBS=9` builds from an empty `build/` on commit
`0b3819c`, followed by `make handoff THREADS=3` (`runs/019`: 6,143 s and
308 s). It equals the database first signed off in `runs/014` (tile, flow
of commit `9e1959d`) and `runs/018` (top, flow of commit `7fb2f0b`, RTL of
commit `6c299a8`, top bench of commit `9d52a87`): every figure of
`runs/signoff.csv` and every routed picture came out the same.

Its verdicts in `runs/019`: `lane_tile` SIGNOFF PASS (26 checks) and
SIGNOFF PASS under `signoff run --release` (27 checks); `estimator`
SIGNOFF PASS (29 checks) and SIGNOFF PASS under `signoff run --release`
(30 checks; `make release-lane-tile release-estimator`). The lock check is
not applicable in the clean clone, which has no locked originals beside it,
and `signoff lock` gave LOCK PASS in the project's checkout on the same
commit; with it, the runs of `runs/014`, `runs/016` and `runs/018` counted
27, 28, 30 and 31 checks.

Open items of `signoff/pending`, one line each:

* `accumulator_saturation`: mutants in the accumulator saturation survive the top bench (a 256-word pass cannot reach 2^23); the tile bench catches them
* `estimate_gate_clock`: a mutant inverting one estimate clock gate survives the top bench; the tile bench catches it in every run

## Release 1.1 (not released)

Release 1.1 is to make the block ready for a late functional fix: spare
cells at both levels, a last repair that keeps its wires, and the top's
hold buffers recovered at their cause (`runs/020` records release 1.0's
baseline). Its latest build is `runs/027`: one `make signoff THREADS=6
TOP_THREADS=12 SIGNOFF_JOBS=9` from an empty `build/` on a clean clone of
`292d7e0`, with sign-off on `e0a5f1f` (the pending list changed, no file
that a stage reads). The tile is signed off, and passes its release bar
(`make release-lane-tile`, 27 checks); the top is not, so its release bar
was not run, and release 1.0 stays the signed-off release. `make handoff`
ran on the build (319 s).

| Target of 1.1 | Release 1.0 | Latest build | Run |
|---|---|---|---|
| top hold buffers, routing and last repair, at most 1,500 | 5,388 (589 and 4,799; 4,753 more at the tree) | 401 (70 and 331; 356 more at the tree) | `runs/020`, `runs/027` |
| top own placed cells without spares, at most 39,000 | 42,594 | 33,290 | `runs/020`, `runs/027` |
| tile placed cells without spares, no worse than 1.0 | 42,111 | 41,923 (42,301 with 378 spares) | `runs/014`, `runs/027` |
| spare cells at both levels | none | tile 378 in 52 groups, top 392 in 54 groups (a flop in one group of four) | `runs/021`, `runs/025` |
| last repair is the wire-keeping stage | no | tile: yes, 460 nets routed, 41,914 kept; top: yes, 934 routed, 34,213 kept; no held wire changed | `runs/027` |
| sign-off within 2 ps of the last repair's figures | | tile: setup +5.917 against +5.92 ps, hold +7.604 against +7.60 ps; top: setup +9.161 against +9.16 ps, hold -5.65 against -4.86 ps on the extracted database (within 2 ps; the hold itself misses) | `runs/027` |
| ECO stage's proof with a spare buffer | | 4 nets routed, 42,370 kept, 0 changed; no layer below M1 changed (`check-gds-layers`), which fails on a moved cell (`runs/022`) | `runs/027` |
| SIGNOFF PASS at both levels | both | tile PASS; top FAIL on hold (-5.65 ps at SS, -0.9 ps at FF) | `runs/027` |
| power at TT no higher than 313.9 mW | 313.9 mW | 312.86 mW (tile 23.73 mW, 23.7 in 1.0) | `runs/027` |
| port skew, clock slew, IR drop | 12.1 ps, 26.9 ps, 1.81% | 25.7 ps, 34.2 ps, 1.81% (VSS; VDD 1.70%) | `runs/018`, `runs/027` |
| `make checks` passing | passing | scan, four-state, slice, layout pass; flat timing fails (hold -3.6 ps at FF) | `runs/027` |

The stage's check rounds now take the wires off both nets of each finding
of the router's checker; the two earlier ways (neighbours left ordinary,
obstructions over findings) did not converge (`runs/027`). The top's last
repair ended at +10.0 ps of hold on its own figures and the routed top read
-4.86 ps; the cause is not yet traced.

Open items of `signoff/pending` for 1.1, one line each:

* `estimator:slack:hold/*/FF`: -0.905 ps at FF on a scan path in `runs/027`
* `estimator:slack:hold/*/SS`: -5.65 ps at SS on the capture port `cap0_word[3]` in `runs/027`
* `check-flat-timing`: hold -3.6 ps at FF into lane 1's updater in `runs/027`; the tiles' views have scalar arcs at an ideal input slew

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `macros/` | behavioural models of the two memory macros |
| `model/` | bit-exact reference model (Python) |
| `tests/` | vector generator and the vectors it writes (`tests/cases/`) |
| `tb/` | self-checking testbenches of the top and of the tile |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the project's OpenROAD stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | CI and the project's own checks |
| `doc/` | specification, interface, floorplan, pin order, flow, checks, design review |
| `runs/` | run table, run records and layout pictures |

## Open

The open items, with their figures and causes, are listed in
`signoff/pending`, and the runs in `runs/runs.rst`.
