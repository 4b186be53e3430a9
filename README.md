# Burex-MVU

Burex-MVU is the recurrent matrix-vector engine of an LSTM serving
accelerator, built in ASAP7 with RVT and LVT cells only (no SLVT) for
900 MHz at the slow corner (SS, 0.63 V, 100 C). It keeps a layer's INT8
weights resident in four hardened tiles (mvu_tile) and runs a timestep as
passes of one 64-bit broadcast vector, with a loop pipeline at the top
(mvu_top) that dequantizes, applies piecewise-linear sigmoid and tanh,
updates the LSTM cell and writes h back for the next step.

![Tile after routing at TILE_ROWS = 5](runs/route_r5_tile.png)

The picture is the routed tile of run route_r5 (160.3 x 119.3 um): ten
weight memories on the west, north and south edges, the multipliers, adder
trees and accumulators between them, and every pin and the clock on the
east edge, which faces the spine. The placed top of run place_r5 is in
runs/place_r5_top_small.png: four tiles (R0, MX, MY and R180) around the
spine that holds the top's logic and four memories, streams on the south
edge, register port on the west edge at the mid channel, scan on the north
edge and the clock pin at the southwest corner.

## Status

The design is not signed off. The tile is routed to GDS and passes
`signoff run signoff/mvu_tile.toml` (SIGNOFF PASS, run route_r5, rebuilt at
commit 7349346 with the same figures). The top is not routed yet. Run
route_r5_top (commit 37d2e5c) took it through its designed clock tree and
global route: 545 ps of insertion and 65 ps of skew, +6.7 ps of setup and
+15.0 ps of hold in the flow's report, no overflow in the final global
route, and 979 hold buffers where the previous runs needed about 6,800,
because the top's scan chains are now ordered along the clock tree after
it is built (runs/route_r5_top.rst). Its detailed routing went from 19,453
violations after the first pass to 3,210 after the second, and had not
finished when this state was committed. The top therefore has no GDS, no whole
sign-off run, no IR figure and no flat timing yet, and signoff/pending
lists what stays open.

RTL freeze is not declared yet. It waits for the first routed top and its
sign-off run and IR check, which may still call for RTL or outline changes.
The RTL has not changed since commit f4e909a: the second review's cases,
the coverage and the tile's sign-off called for no change. The outline
stands at 397.764 x 251.640 um (1.58 to 1) until the freeze fixes it.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk period, SS, 5% OCV | 1.111 ns | tile setup +57.3 ps, hold +10.3 ps (sign-off); top +6.7 ps, hold +15.0 ps at global route (flow's report) | route_r5, route_r5_top |
| LSTM step, 64 units, 64-element input | <= 300 cycles | 237 | bench workload, commit 871ef18 |
| Recurrent loop | <= 30 cycles | 23 (24 when a step's last unit is fifth in its pass) | bench workload |
| SLVT instances | 0 at every level | tile 0 (16,483 RVT, 5,793 LVT, routed); top 0 (placed) | route_r5, place_r5 |
| Tile utilization | 52% | 51.9% placed, 53.2% routed | place_r5, route_r5 |
| Channels between tiles | <= 10 um | mid channel 8.6 um | place_r5 |
| Outline | about 3:2 | 1.58 (397.8 x 251.6 um) | place_r5 |
| Scan chains | 8 a tile, 8 at the top | tile 8, top 40 flushed by the shift simulation (placed top) | route_r5, place_r5 |
| Insertion delay, skew | <= 595 ps, <= 100 ps | tile 275 ps and 82 ps inside; top 545 ps, 65 ps at global route (flow's report, not flat) | route_r5, route_r5_top |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.41%; top not measured | route_r5 |
| Tile cells | about 25,000 | 19,025 logic cells routed (20,314 placed with scan) | route_r5, place_r5 |
| Top's own cells | about 18,000 | 49,666 placed | place_r5 |
| Total cells, memories | about 118,000, 36 | 130,922 placed, 44 | place_r5 |

TILE_ROWS was set to 5 by the sizing rule: the trial at 4 placed 16,283
cells a tile, and 5 comes nearer the 25,000 estimate (runs/trial_r4.rst).
The counts are still off the estimates: the tile is below, and the top's own
logic, mostly the loop pipeline's multipliers and table multiplexers, is 2.8
times its estimate. No function was cut or added to meet an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface guide, design review, integration notes |
| rtl/ | SystemVerilog of both levels; rtl/macros/ holds the memory models |
| model/ | bit-accurate reference model and the case generator |
| tb/, tests/ | testbench, generated cases, four-state reset simulation, check self-tests |
| flow/ | library set script, constraints and ORFS flows of both levels |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | CI and project checks |
| runs/ | table of runs, run records and layout pictures |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
Python 3 and the machine's `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS from `signoff run` counts as signed off.

## Building

    make libs                  # RVT and LVT library set in build/platform/asap7
    make tile-final            # tile: synthesis to GDS
    make tile-abstract         # tile LEF and slow, typical and fast Liberty for the top
    make top-final             # top: synthesis to GDS on the tile's views
    make handoff               # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make signoff               # both levels to GDS, then scripts/signoff.sh

Each stage reruns only when the content of its inputs changes. Builds go to
build/. scripts/signoff.sh runs the signoff command on both levels and the
project's own checks: the scan shift simulation through every chain, flat
timing with insertion delay and skew over every sink, the Vt report, the
floorplan check, the four-state reset simulation and each check's
self-test. The two sign-off runs and the own checks run side by side (4, 8
and 1 jobs); flat timing follows, since it reads both runs' netlists and
parasitics. Each step's log is in build/owncheck/logs. With SIGNOFF_RECORD=1 the sign-off runs write their figures to
runs/signoff.csv. The SDC files source the signoff command's sdc.tcl, which
an integrator needs beside them.

## Test command

    scripts/ci.sh

It runs signoff's lock, design, bench, coverage and mutant checks, the
four-state reset simulation, the tile through placement with its gate
checks and early sign-off, the scan shift and Vt report self-tests, the
floorplan and scan target check with its self-test, and the top's
synthesis on the placed tile's views with its early sign-off. Its last line
counts the steps that passed and failed.
