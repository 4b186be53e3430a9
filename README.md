# Burex-MVU

Burex-MVU is the recurrent matrix-vector engine of an LSTM serving
accelerator, built in ASAP7 with RVT and LVT cells only (no SLVT) for
900 MHz at the slow corner (SS, 0.63 V, 100 C). It keeps a layer's INT8
weights resident in four hardened tiles (mvu_tile) and runs a timestep as
passes of one 64-bit broadcast vector, with a loop pipeline at the top
(mvu_top) that dequantizes, applies piecewise-linear sigmoid and tanh,
updates the LSTM cell and writes h back for the next step.

![Routed engine, top with its four tiles, M2 and M4](runs/route_r5_top_gds.png)

The picture is the GDS of run route_r5_top, the top with its four tiles
merged (397.8 x 251.6 um, M2 and M4 drawn, flow/common/gds_picture.py):
four tiles (R0, MX, MY and R180) with their ten weight memories each,
around the spine that holds the top's logic and four memories. Streams are
on the south edge, the register port on the west edge at the mid channel,
scan on the north edge and the clock pin at the southwest corner. The
routed tile alone is in runs/route_r5_tile.png.

## Targets

Figures from sign-off are marked so; the others are the flow's own reports
or the project's checks. Run route_r5_top is the last top that sign-off
read (commit c66c9ce with d82fde7); route_r6_top is the top rebuilt with
the base-flow answers to its misses (commits 1b8ad1e, c425a78, cd3b2fe),
which sign-off has not read yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk period, SS, 5% OCV | 1.111 ns | tile setup +57.3 ps, hold +10.3 ps (sign-off); top with its tiles, flat: setup +7.0 ps, hold -0.9 ps (one endpoint, missed) | route_r5, route_r5_top |
| | | routed top: setup +14.2 ps, hold +14.1 ps (flow's final report, extracted) | route_r6_top |
| LSTM step, 64 units, 64-element input | <= 300 cycles | 237 | bench workload, commit 871ef18 |
| Recurrent loop | <= 30 cycles | 23 (24 when a step's last unit is fifth in its pass) | bench workload |
| SLVT instances | 0 at every level | tile 0 (16,483 RVT, 5,793 LVT); top 0 (42,426 RVT, 11,479 LVT), both routed | route_r5, route_r5_top |
| Tile utilization | 52% | 51.9% placed, 53.2% routed | place_r5, route_r5 |
| Channels between tiles | <= 10 um | mid channel 8.6 um | place_r5 |
| Outline | about 3:2; die area at most 100,100 um2 (top), 19,130 um2 (tile) | 1.58 (397.764 x 251.640 um, 100,093 um2); tile 19,127 um2 | place_r5 |
| Scan chains | 8 a tile, 8 at the top | tile 8, top 40 flushed by the shift simulation of the routed databases | route_r5, route_r5_top |
| Insertion delay, skew | <= 595 ps, <= 100 ps | 492.3 ps and 94.0 ps over all 16,016 core_clk sinks, tiles included (flat) | route_r5_top |
| Clock slew at TT | 60 ps | 88.2 ps on 18 pins (sign-off, missed) | route_r5_top |
| | | 48.5 ps at worst, none over 50 ps (flow's report, extracted) | route_r6_top |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.41% (sign-off); top 3.23% VDD with the tiles counted at no power (sign-off, missed) | route_r5, route_r5_top |
| | | top 1.92% VDD, 1.84% VSS with the tiles at 60.7 mW each (flow's estimate, placed) | route_r6_top |
| Detailed routing of the top | <= 2 h, no tail over 20 min on one worker | 3 h 42 min, 0 violations after 8 passes; passes 5 and 6 on one worker, 19 and 17 min (missed; 4 h 28 min in route_r5_top) | route_r6_top, c425a78 |
| make signoff from an empty build/ | <= 6 h on 15 cores | not run | |
| Tile cells | about 25,000 | 19,025 logic cells routed (20,314 placed with scan) | route_r5, place_r5 |
| Top's own cells | about 18,000 | 53,905 routed (49,666 placed) | route_r5_top, place_r5 |
| Total cells, memories | about 118,000, 36 | 130,922 placed, 44 | place_r5 |

TILE_ROWS was set to 5 by the sizing rule: the trial at 4 placed 16,283
cells a tile, and 5 comes nearer the 25,000 estimate (runs/trial_r4.rst).
The counts are still off the estimates: the tile is below, and the top's own
logic, mostly the loop pipeline's multipliers and table multiplexers, is 2.8
times its estimate. No function was cut or added to meet an estimate.

## Status

The design is not signed off.

Closed:

- The tile is routed to GDS and passes `signoff run signoff/mvu_tile.toml`
  (SIGNOFF PASS, run route_r5, again in `make signoff` on commit c66c9ce).
- The top's scan shift simulation flushes all 40 chains and the tile's 8;
  the Vt report finds no SLVT cell at either level (route_r5_top).

Open, with the misses of route_r5_top's whole sign-off run in
signoff/pending (runs/route_r5_top.rst):

- electrical (77 slew pins on nets of scan_mode, which the flow held at
  0), slack (hold -0.9 ps at FF, one endpoint, also in flat timing),
  clocks (18 pins at 88 ps at TT), ir (3.23% VDD at the cell memory, with
  the tiles counted at no power), drc (8 markers at the clock trunk's line
  ends, drawn at an even multiple of the minimum width).
- Each has an answer in the base flow now, built in run route_r6_top
  (runs/route_r6_top.rst): design repair with scan_mode free and 20%
  margins, a 20-ps hold margin, far-flung clock leaves split after the
  tree, an M8 and M9 grid of 1.8-um straps on a 6.0-um pitch with a grid
  over each memory (which the specification derives), and the trunk at
  three times the minimum width. The register file's 32 entry gates, which
  the tree builder had put on one spot at the die centre with their root
  buffers and balance pads, now stand on slots of their own, and gates near
  each other share pads. Global route took 20 minutes with no overflow.
  Detailed routing ended with no violation after 3 h 42 min, and the
  flow's final report gives setup +14.2 ps, hold +14.1 ps, every register
  clock pin within 50 ps at TT, 462.5 ps of insertion and 53.1 ps of
  skew. No ECO, sign-off run or flat timing has read route_r6_top yet.
- Detailed routing of the top still costs more than its 2-hour target: the
  first four passes took 2 h (as in route_r5_top), because they work
  through every window of the die, and the last violations sat on the
  register file's entry tree root nets on M5 to M7. A lower placement density made timing
  worse and was not adopted (run route_d45_top).
- `make signoff` from an empty build/ has not been timed. It now builds the
  top inside scripts/signoff.sh while the tile's sign-off runs.

The tile's own sign-off counts each tile at 60.7 mW, and the top's ir check
counts the tiles at that power once its levels check finds the tile's
verdict. route_r5_top's run found none, so its 3.23% left the tiles out;
with them the old grid reads 4.98% in the flow's estimate.

RTL freeze is declared at commit f4e909a, the last commit that changed
rtl/. None of the misses calls for an RTL change. The outline is fixed at
397.764 x 251.640 um (1.58 to 1): four tiles of 160.272 x 119.340 um, a
spine of 68.1 um and a mid channel of 8.64 um.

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
Python 3 with KLayout's Python module (for the hand-off and the GDS
picture) and the machine's `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS from `signoff run` counts as signed off.

## Building

    make libs                  # RVT and LVT library set in build/platform/asap7
    make tile-final            # tile: synthesis to GDS
    make tile-abstract         # tile LEF and slow, typical and fast Liberty for the top
    make top-final             # top: synthesis to GDS on the tile's views
    make top-ir                # top: IR drop estimate on the placed top
    make top-eco               # top: ECO on the routed top, final report and GDS
    make top-bumps             # bump points for sign-off, from the floorplan's grid
    make handoff               # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make signoff               # both levels to GDS, then scripts/signoff.sh

Each stage reruns only when the content of its inputs changes. Builds go to
build/. scripts/signoff.sh builds the top (make top-eco) while the tile's
sign-off run goes on, then runs the top's sign-off beside the project's own
checks: the scan shift simulation through every chain, the Vt report, the
floorplan check, the four-state reset simulation and each check's
self-test. Flat timing with insertion delay and skew over every sink comes
last, since it reads both sign-off runs' netlists and parasitics. Each
step's log is in build/owncheck/logs. With SIGNOFF_RECORD=1 the sign-off
runs write their figures to runs/signoff.csv. `make handoff`
(scripts/handoff.py) copies the views that sign-off and flat timing judged
into build/handoff with a manifest, and writes a stand-alone SDC of each
level for each mode and corner.

## Test command

    scripts/ci.sh

It runs signoff's lock, design, bench, coverage and mutant checks, the
four-state reset simulation, the tile through placement with its gate
checks and early sign-off, the library set check (no SLVT view) with its
self-test, the scan shift and Vt report self-tests, the
floorplan and scan target check with its self-test, and the top's
synthesis on the placed tile's views with its early sign-off. Its last line
counts the steps that passed and failed.
