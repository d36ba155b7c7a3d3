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

The top of release 1.1 after its last repair (`runs/028`), 1,274.8 by
113.7 um, drawn from its GDS by `scripts/gds_picture.py` with the routing
metals M2 to M7. The eight tiles stand in a row along the north edge above
the spine of memories and common logic. The tile's own picture is in
`runs/lane_tile_routed.png` (release 1.1 too).

## Status

Release 1.1 (commit `1cf4345`, below) is the signed-off release: one
`make signoff` from an empty `build/` on a clean clone of that commit gave
SIGNOFF PASS at both levels with every own check passing, and
`signoff run --release` gave SIGNOFF PASS at both levels (`runs/028`). It
adds spare cells at both levels, a last repair at both levels that routes
only the nets it changes and keeps every other wire, and a top clock tree
that needs 457 hold buffers at routing and last repair where release 1.0
needed 5,388.

Release 1.2 (below, `runs/029`) adds STATUS bit 25 (flagged) to every
lane as a metal-only change on the routed top of release 1.1, made with
the top's spare cells alone. It is not signed off: the change is
equivalent to the patched RTL, changes no cell and no layer below M1, and
passes every other check of its sign-off configuration, but its new paths
miss setup at SS by up to 405 ps and the slew limit on their long nets,
because the spares near the register bank cannot hold the patch
(`signoff/pending`). Release 1.1 stays the signed-off release, and
`make signoff-1.1` builds it alone.

Release 1.0 (commit `0b3819c`) stays buildable and is described in its
own section (`runs/019`).

Each open item stands in `signoff/pending`.

## Targets and results

Figures of release 1.1 come from `runs/028`: one `make signoff THREADS=6
TOP_THREADS=12 SIGNOFF_JOBS=9` from an empty `build/` on a clean clone of
commit `1cf4345`, which built and signed off both levels and ran every own
check. The top's timing rests on the tile's timing views and on the
memories' typical-only views with 10% derates, so its figures are
estimates. Release 1.0's figure stands beside each where it differs (its
runs: `runs/014` for the tile, `runs/018` for the top, both built again
by `runs/019`).

| Target | Specification | Release 1.1 (`runs/028`) | Release 1.0 |
|---|---|---|---|
| Compute clock, setup | 888 ps at SS, 5% OCV, 27 ps uncertainty | tile: +5.9 ps at SS, +157.1 ps at TT, +202.9 ps at FF; top: +9.2 ps at SS, +195.3 ps at TT, +269.5 ps at FF; flat between registers: +5.9 ps at SS (inside tile 1, the tile's own worst path), +269.5 ps at FF (`check-flat-timing`) | tile +3.7 ps, top +8.8 ps, flat +3.7 ps at SS |
| Hold | 8 ps uncertainty, SS, TT and FF | tile: +7.6 ps at FF, +14.9 ps at TT, +25.3 ps at SS; top: +9.4 ps at FF (`cap5_word[10]`), +16.1 ps at TT (`cap0_word[19]`), +9.0 ps at SS (`cap0_word[20]`), each a capture input into its lane's capture register; flat between registers: +5.4 ps at FF, +21.3 ps at SS | tile +6.4 ps, top +2.9 ps, flat +5.6 ps at FF |
| Fabric clock | 2.0 ns | met in both modes at every corner | met |
| Throughput | 256 cycles a pass | 256 (`FIGURE cycles_per_pass`, top testbench, workload run) | 256 |
| Tile latency | at most 10 cycles | 6 cycles (feed register to variance register), asserted in every tile bench run on the RTL (`bench`) and on the final netlist (`gatesim`) | 6 |
| Access time | at most 16 core cycles | 11 in the RTL (the bench's figure can read up to 2 high); every test of the top bench passes the bound on the RTL and on the final netlist (`bench`, `gatesim`) | 11 |
| Tile size | about 26,000 cells (first estimate), at most 52,000 | 38,590 at synthesis, 42,301 placed, 41,923 without its 378 spare cells | 42,111 placed |
| Top own size | about 16,000 cells (first estimate), at most 32,000 | 27,243 at synthesis, 33,738 placed, 33,346 without its 392 spare cells and their ties; 813 hold buffers (356 from the tree stage, 70 from routing, 387 from the last repair) | 42,594 placed, 10,141 hold buffers |
| Whole block | about 224,000 placed cells (first estimate) | 372,146 placed (eight tiles and the top, spares counted) | 379,482 |
| Tile utilization | 58% at the start | 58.25% at the floorplan, 63.4% finished | 63.0% finished |
| Outlines | tile 9,256 um2, top 144,911 um2 (fixed at RTL freeze) | tile 153.04 x 60.48 um (9,255.6 um2); top 1,274.83 x 113.67 um (144,910.2 um2) | the same |
| Channels between tiles | at most 10 um | 5.076 um (`make check-layout`) | 5.076 um |
| SLVT share | at most 32% | tile 9.07%, top 20.88%, whole block 10.14% (`make check-layout`) | 10.28%, 16.46%, 10.97% |
| Routing | tile M2 to M6, top M2 to M7 | 0 router violations at both levels | 0 |
| DRC, LVS | no class of error beyond a stock block's | tile: pass (36 of 112 windows drawn), pass; top: pass (308 of 1,536 windows drawn), pass | the same windows, pass |
| Static IR drop | 0.5% in the tile, 2.5% at the top | tile: 0.35% (VDD), 0.39% (VSS); top: 1.70% (VDD), 1.81% (VSS) | tile 0.41%, top 1.81% |
| Clock slew | 60 ps at TT | tile: 16.9 ps; top: 34.2 ps | 17.8 ps, 26.9 ps |
| Port skew | at most 44.4 ps at the port registers | tile: 33.1 ps; top: 25.7 ps (`clk_core`), 2.3 ps (`clk_fabric`) | top 12.1 ps |
| Power | figure only | tile: 23.73 mW at TT on the workload run; top: 312.88 mW with the tiles counted | 23.7 mW, 313.9 mW |
| Coverage | 90% of lines and branches | tile: 100% and 100%; top: 98.1% and 97.6% | the same |
| Slice placement | every sliced flop on its scripted site after routing | 1,280 sliced flops, all exactly on their sites in the finished tile (`make check-slice`) | the same |
| Bypass | back-to-back and two-apart hits on one table bin | pass on the RTL (`bench`) and on the final netlist (`gatesim`), test `bypass` | pass |

## Building and handing off

The project needs the machine's OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), the ASAP7 kit and the `signoff` command, which is
the project's sign-off: only its verdict SIGNOFF PASS signs the design off.

    make ci              # the test command: what CI runs
    make signoff         # both levels and release 1.2's ECO, signoff of each, own checks
    make signoff-1.1     # release 1.1 alone: both levels, their signoff and own checks
    make handoff         # hand-off views of release 1.2's top into build/handoff
    make handoff-1.1 handoff-lef-compare   # release 1.1's views, and the two abstracts compared
    make eco-source eco-patch eco-final    # release 1.2's patched copy, its cones, the changed top
    make checks-eco eco-gds-layers eco-reports eco-picture   # own checks and reports of the change
    make checks          # the project's own checks on the final databases
    make checks-bad      # each own check on a damaged input, which it must fail
    make check-gds-layers GDS_BEFORE=... GDS_AFTER=...   # metal-only change between two streams
    make tile-eco-proof  # a spare buffer routed by the last repair's stage on a scratch tile
    make top-baseline BASELINE_BUILD=... BASELINE_DIR=...   # hold buffers, cells, clock arrivals of the top
    make signoff-lane-tile signoff-estimator SIGNOFF_JOBS=6
    make release-lane-tile release-estimator release-estimator-eco SIGNOFF_JOBS=6   # the release bars

`make ci` runs `scripts/ci.sh`: `signoff run` with the groups lock, design,
bench, mutants and coverage at both levels, release 1.2's patch applied to
a copy of the sources with the groups lock, design, bench and mutants of
its configuration, the lane tile through global
placement with its constraint, supply and floorplan checks and its early
sign-off, and the top's synthesis with its early sign-off and its floorplan
check. It closes with a line of the form `6 passed, 0 failed`. The patch needs
`patch`, which `.ci/run` installs.

`make signoff` runs the top's synthesis and the ECO's patched synthesis
and cones beside the tile's flow up to its clock tree, writes the tile's
early views, places, clocks and routes the top on them beside the tile's
routing and last repair, runs the tile's sign-off beside the top's last
repair, GDS and release 1.2's change, and the sign-off of release 1.1's
top and of the ECO's configuration beside `make checks`, `make
checks-eco`, the ECO's timing reports and its GDS layer comparison (logs in
`build/signoff/`). It fails unless all three configurations give SIGNOFF
PASS and every own check passes, so it fails on release 1.2 as long as
the ECO's misses stand. The routing stages depend on the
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
In `runs/028` (release 1.1) the same `make signoff` from an empty `build/`
took 7,947 s with one CI run and the tile's ECO proof beside it (the top's
last repair 2,759 s with both of its routes, its sign-off 2,148 s
beside `make checks`), and `make handoff THREADS=3` 330 s after it.

`make handoff` writes the top's GDS with the tiles merged, its abstract
LEF, both netlists with black boxes for the memories, late and early
Liberty models at SS and FF, SPEF of both levels and SDC of both modes,
reads each back with the tool that uses it, and compares the models' port
timing with the routed top's (`build/handoff/model_compare.tsv`). The
integration notes (`doc/integration.rst`) explain each view and what is not
signed off. On the database of release 1.1 it took 330 s (`THREADS=3`,
`runs/028`; 308 s on release 1.0's, `runs/019`), and every model agreed
with the routed top without drivers to the comparison's tenth of a ps at
its fitted points (`runs/028`; `runs/018` and `runs/019` for 1.0).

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

## Release 1.1

Release 1.1 is the database that one `make signoff THREADS=6
TOP_THREADS=12 SIGNOFF_JOBS=9` builds from an empty `build/` on commit
`1cf4345`, followed by `make handoff THREADS=3` (`runs/028`: 7,947 s and
330 s). Its verdicts: `lane_tile` SIGNOFF PASS (26 checks) and SIGNOFF
PASS under `signoff run --release` (27 checks); `estimator` SIGNOFF PASS
(29 checks) and SIGNOFF PASS under `signoff run --release` (30 checks;
`make release-lane-tile release-estimator`). The lock check is not
applicable in the clean clone; `signoff lock` gave LOCK PASS in the
project's checkout.

What changed from release 1.0 (`runs/020` records 1.0's baseline, and
`runs/021` to `runs/028` the steps; the RTL and both testbenches are
1.0's):

* Spare cells at both levels after global placement: in each group an
  inverter, a buffer, `NAND2`, `NOR2`, `AOI21` and `OAI21`, and a scan
  flop in one group of four, inputs tied, outputs free, dont_touch, named
  by their grid point (`spare_x0077_y0023_nand2`); the tile 378 cells in
  52 groups, the top 392 in 54 (floorplan manual, Spare cells).
* One wire-keeping ECO stage in `flow/common/eco_route.tcl`, the last
  repair of both levels and the route of any later metal-only change:
  every kept net is held as fixed special wires while the router routes
  the changed nets, and check rounds by the router's checker release both
  nets of each finding (`doc/flow.rst`). The proof (`make
  tile-eco-proof`) routes a spare buffer on a scratch copy of the tile and
  compares the two GDS layer by layer.
* At the top, the routed result of the last repair is extracted again
  and its hold repaired once more with a margin of 10 ps, routed by the
  same stage (`flow/estimator/eco_hold.tcl`), since the repair's own
  +10.0 ps read -4.86 ps on the routed top of `runs/027` (`runs/028`).
* The top's hold repair at every stage may use the kit's LVT delay cells
  (`HBnxp67`), which the platform's don't-use list bars with every `*xp*`
  cell; the memories' clock pins hang on their lane's register tree ahead
  of the registers that feed them; the scan chains are stitched by clock
  net first, so that fewer hops cross between clock groups; clock pins over
  the slew limit get a buffer among them in the last repair (`runs/020`
  gives the causes, `runs/023` to `runs/025` the changes).

| Target of 1.1 | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|
| top hold buffers, routing and last repair, at most 1,500 | 5,388 (589 and 4,799; 4,753 more at the tree) | 457 (70 and 387, of them 56 from the second hold pass; 356 more at the tree) | `runs/020`, `runs/028` |
| top own placed cells without spares, at most 39,000 | 42,594 | 33,346 (33,738 with 392 spares and ties) | `runs/020`, `runs/028` |
| tile placed cells without spares, no worse than 1.0 | 42,111 | 41,923 (42,301 with 378 spares) | `runs/014`, `runs/028` |
| spare cells at both levels, counted | none | tile 378 in 52 groups, top 392 in 54 groups | `runs/021`, `runs/028` |
| last repair of both levels is the wire-keeping stage | no (every net routed again) | tile: 460 nets routed, 41,914 kept; top: 934 routed, 34,213 kept, then 127 routed and 35,076 kept by the second hold pass; no held wire changed | `runs/028` |
| sign-off within 2 ps of the last repair's own figures | | tile: setup +5.917 against +5.92 ps, hold +7.604 against +7.60 ps; top: setup +9.173 against +9.17 ps, hold +9.031 ps at SS and +9.387 ps at FF against +9.11 ps | `runs/028` |
| ECO stage's proof with a spare buffer, and its failing copy | | 4 nets routed, 42,370 kept, 0 held changed; no layer below M1 changed (`check-gds-layers`: M1, M2, V1, V2, M3, V3, M4, V4, M5 changed); the check fails on a copy with a moved cell (`runs/022`) | `runs/028` |
| SIGNOFF PASS at both levels | both | both, and both release bars | `runs/019`, `runs/028` |
| `make checks` passing | passing | passing (scan 41 chains, four-state, slice, layout, flat timing) | `runs/028` |
| port skew, clock slew, IR drop, SLVT share | 12.1 ps, 26.9 ps, 1.81%, 16.46% top | 25.7 ps, 34.2 ps, 1.81% (VSS; VDD 1.70%), 20.88% top (limits 44.4 ps, 60 ps, 2.5%, 32%) | `runs/018`, `runs/028` |
| power at TT no higher than 1.0's | 313.9 mW | 312.88 mW (top clock network 8.51 mW, registers 6.31, logic 1.45, leakage 2.21; tiles and memories 296.62) | `runs/018`, `runs/028` |

The last repair's figures at the top are those of the flavor swaps after
the second hold pass (`eco_swap_choice.log`: worst setup +9.17 ps, worst
hold +9.11 ps over SS and FF), on the extraction of the routed top.

Open items of `signoff/pending` for 1.1, one line each:

* `accumulator_saturation`: mutants in the accumulator saturation survive the top bench (a 256-word pass cannot reach 2^23); the tile bench catches them
* `estimate_gate_clock`: a mutant inverting one estimate clock gate survives the top bench; the tile bench catches it in every run

## Release 1.2

Release 1.2 is release 1.1 with one functional change made in metal alone:
STATUS bit 25 (flagged) is 1 while the lane's results valid bit is 1 and
its FLAGS register is not 0 (interface manual, Lane registers). The RTL,
benches, vectors and stage scripts of release 1.1 are unchanged. The
change is the patch in `eco/` (register file, top testbench, reference
model), applied by make to a copy in `build/eco/source/`; the patched RTL
synthesized with release 1.1's settings; a script that finds the changed
next states and maps them onto the top's spare kinds
(`flow/eco/cones.py`); and a script that puts the patch on spare cells of
the routed top of release 1.1 and routes it with the wire-keeping stage
(`flow/eco/apply.tcl`). Its sign-off configuration is
`signoff/estimator_eco.toml`, with the top's locked limits, a `[frozen]`
table and its own goals. The procedure is in the flow manual (Metal-only
ECO). Its figures come from the release build of `runs/029` (commit
`4eaf1c5`), and from the trial builds on release 1.1's databases where
the table says so.

| Target of 1.2 | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| change is metal-only: cells added, removed, resized, moved | | 0, 0, 0, 0 (`[frozen]` passes: ports, pins, pin order, outline, base layers, clock tree, and V7, M8, V8, M9 unchanged) | `runs/029` |
| nets rerouted, at most 464 | | 363 (sign-off); the route's log: 232 nets that the patch changes, 367 routed, 34,830 kept, 0 held nets changed | `runs/029` |
| equivalence with the resynthesized patched RTL | | passes (6 items); 8 changed next states found, 12,345 proved equal | `runs/029` |
| GDS layers against 1.1's top, tiles merged | | no layer below M1 changed; M1 to M7 and V1 to V6 changed (the masks to make again); the tile's cell unchanged on every layer | `runs/029` |
| spares | 392 at the top, none used | 104 gates and 18 buffers used (inv 21, buf 18, nand2 21, nor2 22, aoi21 20, oai21 20), 202 logic spares, 36 buffers and 14 flops left; by lane region in `runs/029_release_1_2/spares.tsv` | `runs/029` |
| setup, compute clock | +9.2 ps at SS | -405.3 ps at SS, -64.1 ps at TT, met at FF (own timing +93.7 ps at FF): missed, pending | `runs/029` |
| hold | +9.0 ps at SS, +9.4 ps at FF | +8.9 ps (worst over the corners) | `runs/029` |
| slew and capacitance | met | 137 pins over the slew limit at SS (trial build), missed, pending | `runs/029` |
| static IR drop, at most 2.5% | 1.70% VDD, 1.81% VSS | 1.70% VDD, 1.81% VSS | `runs/029` |
| power at TT, within 0.1 mW of 1.1's | 312.88 mW | 312.89 mW | `runs/029` |
| DRC, LVS, routing, antenna, grid | pass | pass (antenna not applicable) | `runs/029` |
| sign-off within 2 ps of the ECO's own figures | | setup -405.3 ps against -405.303 ps (own, SS), FF setup +93.7 ps both | `runs/029` |
| `make checks` | passing | on 1.2's top: scan 41 chains, four-state, slice, layout pass; flat timing fails on the same setup miss (-405.3 ps at SS) | `runs/029` |
| SIGNOFF PASS | both levels | tile SIGNOFF PASS and under `--release` (27 checks); release 1.1's top SIGNOFF PASS (29); the ECO's configuration SIGNOFF FAIL under `--release` (28 passed; slack, electrical, record failed) | `runs/029` |
| bench, mutants | | patched bench passes all 8 runs on the patched RTL and on the ECO's netlist (`gatesim`), fails 5 of 8 on 1.1's RTL; the drawn mutant in the new logic is caught | `runs/029` |

The release build ran as one `make signoff` from an empty `build/` that
was stopped twice and started again in the same folder after a fix of the
Makefile (`runs/029`); every stage ran once.

Open items of `signoff/pending` for 1.2, one line each:

* `accumulator_saturation`: mutants in the accumulator saturation survive the top bench (a 256-word pass cannot reach 2^23); the tile bench catches them
* `estimate_gate_clock`: a mutant inverting one estimate clock gate survives the top bench; the tile bench catches it in every run
* `estimator_eco:slack:setup/func/*`: the change misses setup at SS (and TT) on 6 of its 8 paths, because the spares near the register bank hold half of the 104 gates; three attempts, best -405.3 ps
* `estimator_eco:electrical:*`: the change's long nets on x1 spares exceed the 320 ps slew limit; same cause and attempts
* `eco_flat_timing`: the own flat timing check fails on release 1.2's top on the same setup miss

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
