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
east edge, which faces the spine. The routed top of run route_r5_top is in
runs/route_r5_top.png (the placed top of run place_r5 in
runs/place_r5_top_small.png): four tiles (R0, MX, MY and R180) around the
spine that holds the top's logic and four memories, streams on the south
edge, register port on the west edge at the mid channel, scan on the north
edge and the clock pin at the southwest corner.

## Status

The design is not signed off. The tile is routed to GDS and passes
`signoff run signoff/mvu_tile.toml` (SIGNOFF PASS, run route_r5, passed
again in `make signoff` on commit c66c9ce). The top is routed to GDS (run
route_r5_top, flow files unchanged since commit 37d2e5c): detailed routing
ended with no violation after nine passes and 4 h 28 min on 13 threads,
the flow's final report gives setup +7.0 ps, hold -0.9 ps, 492 ps of
insertion and 72 ps of skew, and the hand-off views of both levels were
written (`make handoff`). `SIGNOFF_RECORD=1 make signoff` ran end to end
on commit c66c9ce with the flat-timing change of d82fde7 (runs/route_r5_top.rst):
the top's whole sign-off run gives SIGNOFF FAIL, 23 checks passed, and
its misses are in signoff/pending:

- electrical: 77 pins over the 320-ps slew limit, mostly on a NAND2x1 of
  scan_mode with 48 loads across the spine, which the
  flow never buffers because it holds scan_mode at 0;
- slack: one hold path at the fast corner misses by 0.9 ps;
- clocks: 18 clock pins at 88 ps of slew against 60 ps at TT;
- ir: 3.23% static drop on VDD and 2.86% on VSS against 2.5%, worst at the
  cell memory in the spine;
- drc: 8 markers of M6.W.3 and M7.W.3 at line ends of the clock trunk,
  whose non-default rule draws M6 and M7 at twice the minimum width, an
  even multiple that the deck refuses;
- levels: the top's run found no verdict of the tile's run, because
  make signoff ran the two side by side; alone it passes, and
  scripts/signoff.sh now runs the tile first, so its row is removed.

The record check failed only on the stale pending row for the unfinished
run, which is removed. The scan shift simulation flushes all 40 chains of
the routed top and the 8 of the routed tile, and the Vt report finds no
SLVT cell at either level. Flat timing of the routed top with the four
tiles (scripts/flat_timing.py, inside make signoff) gives setup +7.0 ps at
the slow corner and the same -0.9-ps hold path at the fast corner, so it
fails; no endpoint is unconstrained in either mode; insertion and skew
over all 16,016 core_clk sinks, tiles included, are 492.3 ps and 94.0 ps,
within 595 and 100 ps.

A scripted ECO stage on the routed top, `make top-eco` (run eco_r5_top,
runs/eco_r5_top.rst), answers the first five: it splits the 4 leaf clock
nets over 50 ps at TT, buffers the slew misses with scan_mode free (38
buffers), repairs hold with a 5-ps margin (15 buffers), adds a second M8
and M9 strap of each supply between two of the grid's (which lowered the
drop at the cell memory by 40% in an own estimate), and widens the clock
trunk's rule to three times the minimum, then routes again only what
changed. From it on, the top's sign-off configuration, abstract, hand-off
and own checks read the ECO's variant. The stage has not finished yet,
so none of these misses is shown repaired, and the figures below are
those of route_r5_top. On this top the router, given the few changed nets,
still works through every window at the cost of a full route: its passes
took 35 to 40 minutes on 12 threads, slow in the same windows near the die
centre as the top's first route (1,365 violations after the first pass,
729 after the second). At the start of the third it stopped with DRT-1231
on a pin that the ECO had not touched; the stage now takes the wires off
that pin's net and routes again, and did so once (runs/eco_r5_top.rst).
The run was stopped in that second attempt (80% of its first pass, 1,827
violations) to land this state.

RTL freeze is declared at commit f4e909a, the last commit that changed
rtl/. None of the misses above calls for an RTL change: they are repair,
clock-tree and power-grid work. The outline is fixed at 397.764 x 251.640
um (1.58 to 1): four tiles of 160.272 x 119.340 um at 51.9% utilization
placed, a spine of 68.1 um and a mid channel of 8.64 um. Later RTL changes
need a reason from a report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk period, SS, 5% OCV | 1.111 ns | tile setup +57.3 ps, hold +10.3 ps (sign-off); routed top with its tiles, flat: setup +7.0 ps, hold -0.9 ps at the fast corner (one endpoint) | route_r5, route_r5_top |
| LSTM step, 64 units, 64-element input | <= 300 cycles | 237 | bench workload, commit 871ef18 |
| Recurrent loop | <= 30 cycles | 23 (24 when a step's last unit is fifth in its pass) | bench workload |
| SLVT instances | 0 at every level | tile 0 (16,483 RVT, 5,793 LVT); top 0 (42,426 RVT, 11,479 LVT), both routed | route_r5, route_r5_top |
| Tile utilization | 52% | 51.9% placed, 53.2% routed | place_r5, route_r5 |
| Channels between tiles | <= 10 um | mid channel 8.6 um | place_r5 |
| Outline | about 3:2 | 1.58 (397.764 x 251.640 um), fixed at RTL freeze | place_r5 |
| Scan chains | 8 a tile, 8 at the top | tile 8, top 40 flushed by the shift simulation of the routed databases | route_r5, route_r5_top |
| Insertion delay, skew | <= 595 ps, <= 100 ps | 492.3 ps and 94.0 ps over all 16,016 core_clk sinks, tiles included (flat, slow corner) | route_r5_top |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.41%; top 3.23% VDD, 2.86% VSS (missed) | route_r5, route_r5_top |
| Tile cells | about 25,000 | 19,025 logic cells routed (20,314 placed with scan) | route_r5, place_r5 |
| Top's own cells | about 18,000 | 53,905 routed (49,666 placed) | route_r5_top, place_r5 |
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
    make top-eco               # top: ECO on the routed top, final report and GDS
    make top-bumps             # bump points for sign-off, from the top after its ECO
    make handoff               # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make signoff               # both levels to GDS, then scripts/signoff.sh

Each stage reruns only when the content of its inputs changes. Builds go to
build/. scripts/signoff.sh runs the signoff command on both levels and the
project's own checks: the scan shift simulation through every chain, flat
timing with insertion delay and skew over every sink, the Vt report, the
floorplan check, the four-state reset simulation and each check's
self-test. The tile's sign-off run (8 jobs) and then the top's (12 jobs)
run beside the own checks; the top's comes second because its levels
check needs the tile's verdict. Flat timing follows, since it reads both
runs' netlists and parasitics. Each step's log is in build/owncheck/logs. With SIGNOFF_RECORD=1 the sign-off runs write their figures to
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
