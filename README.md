# Burex-MVU

Burex-MVU is the recurrent matrix-vector engine of an LSTM serving
accelerator, built in ASAP7 with RVT and LVT cells only (no SLVT) for
900 MHz at the slow corner (SS, 0.63 V, 100 C). It keeps a layer's INT8
weights resident in four hardened tiles (mvu_tile) and runs a timestep as
passes of one 64-bit broadcast vector, with a loop pipeline at the top
(mvu_top) that dequantizes, applies piecewise-linear sigmoid and tanh,
updates the LSTM cell and writes h back for the next step.

![Floorplan of the routed engine, run route_r11_top](runs/route_r11_top_floorplan.png)

The picture is the routed top of run route_r11_top, release 1.2
(380.1 x 251.6 um, make top-picture): four tiles (R0, MX, MY and
R180) with their ten weight memories each, around the 50.5-um spine that
holds the top's logic and four memories, and the mid channel. Streams are
on the south edge, the register port on the west edge at the mid channel,
scan on the north edge and the clock pin at the southwest corner. The
routed tile alone is in runs/route_r5_tile.png.

## Targets

Release 1.2 is the release: commit 287c155, runs route_r5 (tile) and
route_r11_top, built and signed off by one `SIGNOFF_RECORD=1 make signoff`
from an empty build/ at commit df530a2 (runs/route_r11_top.rst), and
passed by `SIGNOFF_RELEASE=1 make signoff` at 287c155. Release 1.1 was
commit 840359b, runs route_r5 and route_r9_top (runs/route_r9_top.rst).
Figures from sign-off are marked so; the others are the flow's own reports
or the project's checks. Rows that name place_r5 or a bench commit were not
measured again.

| Target | Limit | Release 1.1 (route_r9_top) | Release 1.2 (route_r11_top) |
|---|---|---|---|
| core_clk period, SS, 5% OCV | 1.111 ns | tile setup +57.3 ps, hold +10.3 ps; top setup +40.1 ps, hold +6.6 ps (sign-off); flat setup +19.4 ps, hold +6.6 ps | tile as 1.1; top setup +33.9 ps, hold +12.1 ps (sign-off); flat setup +27.8 ps, hold +11.5 ps |
| Setup, 1.2 | top sign-off >= +30 ps, flat >= +10 ps | as left | +33.9 ps, +27.8 ps |
| Hold at FF, top and flat | >= +5 ps (closure); +10 ps asked for 1.2 | +6.6 ps, both modes | +12.1 ps sign-off, +11.5 ps flat, both modes |
| LSTM step, 64 units, 64-element input | <= 300 cycles | 237 (bench workload, commit 871ef18) | 241 (bench workload); 256 at H = 65 (loop_edges) |
| Recurrent loop | <= 30 cycles | 23 (24 when a step's last unit is fifth in its pass) | 27 (workload); 29 with five units in the last pass (loop_edges) |
| SLVT instances | 0 at every level | tile 0 (16,483 RVT, 5,793 LVT); top 0 (45,572 RVT, 11,506 LVT) | tile as 1.1; top 0 (32,840 RVT, 9,413 LVT) |
| Tile utilization | 52% | 51.9% placed, 53.2% routed (place_r5, route_r5) | tile as 1.1 |
| Channels between tiles | <= 10 um | mid channel 8.6 um | mid channel 8.6 um |
| Outline | about 3:2; die area at most 100,100 um2 (top), 19,130 um2 (tile); 1.2: at most 96,000 um2, 1.4 to 1.6 | 1.58 (397.764 x 251.640 um, 100,093 um2); tile 19,127 um2 | 1.51 (380.106 x 251.640 um, 95,650 um2); tile as 1.1 |
| Scan chains | 8 a tile, 8 at the top | tile 8, top 40 flushed by the shift simulation of the routed databases | the same |
| Insertion delay, skew (flat, every core_clk sink) | <= 595 ps, <= 100 ps | 533.4 ps, 85.6 ps over 16,016 sinks | 478.5 ps, 85.8 ps over 15,162 sinks |
| Clock slew at TT | 60 ps | 48.4 ps (sign-off) | 38.6 ps (sign-off) |
| Slew at SS | 320 ps | 278.8 ps, no pin over (sign-off) | 311.5 ps, no pin over (sign-off) |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.41%; top 1.92% VDD, 1.84% VSS (sign-off) | tile as 1.1; top 1.45% VDD, 1.14% VSS (sign-off) |
| Power, workload at TT | reported | engine 271.73 mW, top's own logic about 7.25 mW | engine 271.69 mW, top's own logic 7.31 mW |
| Detailed routing of the top | <= 2 h, no tail over 20 min on one worker | 8 min 21 s on 13 threads, 7 passes, no pass over 2:39 | 7 min 53 s on 13 threads, 7 passes, no pass over 2:43 |
| make signoff from an empty build/ | <= 6 h on 15 cores | 1 h 26 min 43 s, SIGNOFF PASS at both levels, 12 of 12 own checks | 1 h 31 min 9 s, SIGNOFF PASS at both levels, 12 of 12 own checks |
| Tile cells | about 25,000 | 19,025 logic cells routed (20,314 placed with scan) | tile as 1.1 |
| Top's own cells, routed | about 18,000; 1.2: at most 45,000 cells and 6,000 um2 | 57,078, 7,545.72 um2 | 42,253, 5,867.97 um2 |
| Total cells, memories | about 118,000, 36 | 130,922 placed, 44 (place_r5) | 119,982 placed, 44 |

TILE_ROWS was set to 5 by the sizing rule: the trial at 4 placed 16,283
cells a tile, and 5 comes nearer the 25,000 estimate (runs/trial_r4.rst).
The counts are still off the estimates: the tile is below, and the top's own
logic is still more than twice its estimate after the loop pipeline was
rebuilt at the rate of its passes (hold and clock buffers included). No
function was cut or added to meet an estimate.

## Status

Release 1.2 (commit 287c155) is the release. Both levels were signed off by
one run from an empty build/: `SIGNOFF_RECORD=1 make signoff` at commit
df530a2 gave SIGNOFF PASS for mvu_tile (28 checks) and mvu_top (29 checks)
with 12 of 12 own checks, and `SIGNOFF_RELEASE=1 make signoff` at 287c155
passed the release bars (tile 29 checks, top 30); `make
handoff RUN=route_r11_top` wrote its 62 views. .ci/run passed 15 of 15 steps
on a clean clone of 287c155 with an empty HOME (14 min 24 s). Release 1.1 was
commit 840359b (run route_r9_top), release 1.0 commit 7b2acbf (run
route_r7_top).

Release 1.2 is the smaller top of runs/area_r10_top.rst: the loop pipeline
takes one pair of rows a cycle with its arithmetic shared in time, the spine
is sized for 55% (50.49 um), clock gates whose registers lie over 100 um
apart get a copy, hold is repaired by path class, and the top's M7 straps
stand every 5.4 um. Its first run from an empty build/, route_r10_top
(commit c596ca7), failed flat timing's clock tree check with 102.5 ps of
skew, because the top's clock balance took each tile's insertion from its
view without the 5% late derate that flat timing applies inside the tiles.
The balance now scales it by the derate of the functional constraints
(runs/route_r11_top.rst), and route_r11_top reads 85.8 ps. Every target of
the job is met; runs/signoff.csv holds route_r11_top's figures.

Fixed in 1.2 from the review of 1.1: scan_en is timed in shift mode from
its pin (6,435 endpoints, none violated); committed report excerpts name
paths relative to the project; the README picture tells tiles, spine,
memories and channel apart; the views were compared with flat timing for
the slow and fast views in both modes (runs/route_r11_top_views.txt); and
the integration notes' outline, pin, grid and bump tables were read again
from route_r11_top.

Seen and left open in 1.2 (runs/route_r11_top.rst):

- The worst slew at SS is 311.5 ps against the 320-ps limit. The ECO stage
  repairs slew only where a limit is missed, because its 10% margin put
  long-wire buffers in the centre that routing could not finish.
- The spine stays at 55% (50.49 um). At the floorplan's narrowest,
  46.0 um (die 94,522 um2), global route ended with 2 overflows on M3 at
  the upper tiles' partial sum pins beside the mid channel (run
  spine46_top, runs/route_r11_top.rst); widths between were not tried.
- The tile's views are optimistic into a tile against flat timing (setup by
  25 to 57 ps, hold by up to 8.2 ps), and they carry no check on a tile's
  scan_en pin, so scripts/compare_views.py ends with VIEWS CHECK FAIL; flat
  timing of both modes, which make signoff runs, passes.
- The flow's own clock report reads 94.9 ps of skew where flat timing reads
  85.8 ps, since it spreads each tile over its view's min and max clock
  tree path.
- sign-off's drc check ran the deck on 203 of the top's 1,014 windows, as
  the command draws them.

RTL freeze is declared again at commit 154d65b, the last commit that changes
rtl/ (the loop assertions checked only after a reset), with the outline of
380.106 x 251.640 um (1.51 to 1): four tiles of 160.272 x 119.340 um, a
spine of 50.49 um and a mid channel of 8.64 um. Release 1.1's outline was
397.764 x 251.640 um.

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
    make top-picture           # floorplan picture of the routed top (PICTURE=file.png)
    make handoff               # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make signoff               # both levels to GDS, then scripts/signoff.sh

Each stage reruns only when the content of its inputs changes, or the
checkout's path, since the stamps name each input by its absolute path. Builds go to
build/. scripts/signoff.sh builds the top (make top-eco, or make top-final
with SIGNOFF_TOP_VARIANT=base) while the tile's sign-off run goes on, then
runs the top's sign-off beside the project's own
checks: the scan shift simulation through every chain, the Vt report, the
floorplan check, the four-state reset simulation and each check's
self-test. Flat timing with insertion delay and skew over every sink comes
last, since it reads both sign-off runs' netlists and parasitics. Each
step's log is in build/owncheck/logs. With SIGNOFF_RECORD=1 the sign-off
runs write their figures to runs/signoff.csv; with SIGNOFF_RELEASE=1 they
apply the release bars and compare their figures with that record instead. `make handoff`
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
