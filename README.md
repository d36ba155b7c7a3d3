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

![lane tile after placement](runs/lane_tile_placed.png)

The lane tile after placement: logic in blue, flip-flops in green, and the
32 scripted columns of estimate and accumulator bits in orange.

The design is not signed off. Both levels have been placed and the lane
tile routed once; the top's clock tree and routing, and a whole `signoff`
run at each level, are still to come.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on commit `HEAD` of this branch unless a run says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock | 888 ps at SS, 5% OCV | lane tile placed: WNS -25.6 ps; top placed: WNS -18.7 ps (ideal clocks, no parasitics); lane tile routed and extracted: WNS -85.7 ps, TNS -14.2 ns (not met) | `runs/002`, `runs/003`, `runs/005` |
| Fabric clock | 2.0 ns | met at placement (no failing fabric path) | `runs/003` |
| Throughput | 256 cycles a pass | 256 (`FIGURE cycles_per_pass`) | top testbench, workload run |
| Tile size | about 26,000 cells (estimate), at most 52,000 | 38,590 at synthesis, 40,913 placed, at 32 taps | `runs/001`, `runs/002` |
| Top own size | about 16,000 cells (estimate), at most 32,000 | 27,406 at synthesis | `runs/003` |
| Tile utilization | 58% at the start | 58.25% at the floorplan, 61% placed | `runs/002` |
| Channels between tiles | at most 10 um | 5.08 um | `runs/003` |
| SLVT share | at most 32% | tile 9.0%, top 21.0% placed | `runs/002`, `runs/003` |
| Tile latency | at most 10 cycles | 6 cycles (feed register to variance register) | tile testbench |
| Hold | 8 ps uncertainty, FF | lane tile routed: +3.2 ps at FF; top not run | `runs/005` |
| Routing | M2 to M6 in the tile | lane tile: no overflow, 0 router violations; top not routed | `runs/005` |
| DRC, LVS, IR drop, power | see the limits | not run yet | |

## Building and testing

The project needs the machine's OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 kit,
and the `signoff` command, which is the project's sign-off: only its
verdict SIGNOFF PASS signs the design off.

    make ci              # the test command: what CI runs
    make tile-place      # lane tile to placement and its views
    make top-place       # estimator top to placement

`make ci` runs `scripts/ci.sh`: `signoff run` with the groups lock, design,
bench, mutants and coverage at both levels, the lane tile through global
placement with its constraint, supply and floorplan checks and its early
sign-off, and the top's synthesis with its early sign-off and its floorplan
check. It takes about 13 minutes on the 15-core machine from a clean
checkout and closes with a line of the form `5 passed, 0 failed`.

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
| `doc/` | specification, interface, floorplan, pin order, flow, design review |
| `runs/` | run table, run records and layout pictures |

## Open

The open items, with their figures, are listed in `signoff/pending` and in
`runs/runs.rst`.
