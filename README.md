# Burex-MVU

Burex-MVU is the recurrent matrix-vector engine of an LSTM serving
accelerator, built in ASAP7 with RVT and LVT cells only (no SLVT) for
900 MHz at the slow corner (SS, 0.63 V, 100 C). It keeps a layer's INT8
weights resident in four hardened tiles (mvu_tile) and runs a timestep as
passes of one 64-bit broadcast vector, with a loop pipeline at the top
(mvu_top) that dequantizes, applies piecewise-linear sigmoid and tanh,
updates the LSTM cell and writes h back for the next step.

![Routed engine, top with its four tiles, M2 and M4](runs/route_r6_top_gds.png)

The picture is the GDS of run route_r6_top, the top with its four tiles
merged (397.8 x 251.6 um, M2 and M4 drawn, flow/common/gds_picture.py):
four tiles (R0, MX, MY and R180) with their ten weight memories each,
around the spine that holds the top's logic and four memories. Streams are
on the south edge, the register port on the west edge at the mid channel,
scan on the north edge and the clock pin at the southwest corner. The
routed tile alone is in runs/route_r5_tile.png.

## Targets

Figures from sign-off are marked so; the others are the flow's own reports
or the project's checks. The tile is run route_r5 (sign-off again on 21
December 2026 at commit 2e4f1d3). The top is run route_r6_top, built by the
flow of commits 1b8ad1e, c425a78 and cd3b2fe, as the flow routed it: its
ECO stage was stopped (runs/route_r6_top.rst), and sign-off, flat timing
and the own checks read the flow's routed top (`signoff run
signoff/mvu_top.toml -D variant=base`, with the configuration of commit
ee2b413).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk period, SS, 5% OCV | 1.111 ns | tile setup +57.3 ps, hold +10.3 ps (sign-off); top setup +14.2 ps, hold +14.1 ps (sign-off); top with its tiles, flat: setup +14.2 ps, hold +3.8 ps | route_r5, route_r6_top |
| Hold margin at FF, top and flat | >= +5 ps (closure) | top +14.1 ps; flat +3.8 ps on a path out of a tile (missed) | route_r6_top |
| LSTM step, 64 units, 64-element input | <= 300 cycles | 237 | bench workload, commit 871ef18 |
| Recurrent loop | <= 30 cycles | 23 (24 when a step's last unit is fifth in its pass) | bench workload |
| SLVT instances | 0 at every level | tile 0 (16,483 RVT, 5,793 LVT); top 0 (46,103 RVT, 11,493 LVT), both routed | route_r5, route_r6_top |
| Tile utilization | 52% | 51.9% placed, 53.2% routed | place_r5, route_r5 |
| Channels between tiles | <= 10 um | mid channel 8.6 um | place_r5 |
| Outline | about 3:2; die area at most 100,100 um2 (top), 19,130 um2 (tile) | 1.58 (397.764 x 251.640 um, 100,093 um2); tile 19,127 um2 (sign-off goals pass) | route_r5, route_r6_top |
| Scan chains | 8 a tile, 8 at the top | tile 8, top 40 flushed by the shift simulation of the routed databases | route_r5, route_r6_top |
| Insertion delay, skew | <= 595 ps, <= 100 ps | 462.5 ps and 98.9 ps over all 16,016 core_clk sinks, tiles included (flat; earliest sink a tile memory) | route_r6_top |
| Clock slew at TT | 60 ps | sign-off's clocks check passes; 48.5 ps at worst in the flow's report | route_r6_top |
| Slew at SS | 320 ps | 3 port-buffer pins at up to 343.8 ps (sign-off, open) | route_r6_top |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.41%; top 1.92% VDD, 1.84% VSS with the tiles at 60.7 mW each (sign-off) | route_r5, route_r6_top |
| Detailed routing of the top | <= 2 h, no tail over 20 min on one worker | 3 h 42 min, 0 violations after 8 passes; passes 5 and 6 on one worker, 19 and 17 min (missed) | route_r6_top |
| | | 25 min, 0 violations after 7 passes, no pass over 9 min, none on one worker over 30 s (experiment; the flow of ee2b413 not yet rebuilt) | drt_load_r7_top |
| make signoff from an empty build/ | <= 6 h on 15 cores | not run | |
| Tile cells | about 25,000 | 19,025 logic cells routed (20,314 placed with scan) | route_r5, place_r5 |
| Top's own cells | about 18,000 | 57,596 routed | route_r6_top |
| Total cells, memories | about 118,000, 36 | 130,922 placed, 44 | place_r5 |

TILE_ROWS was set to 5 by the sizing rule: the trial at 4 placed 16,283
cells a tile, and 5 comes nearer the 25,000 estimate (runs/trial_r4.rst).
The counts are still off the estimates: the tile is below, and the top's own
logic, mostly the loop pipeline's multipliers and table multiplexers, is
about three times its estimate (hold and clock buffers included). No
function was cut or added to meet an estimate.

## Status

The design is not signed off.

Closed:

- The tile is routed to GDS and passes `signoff run signoff/mvu_tile.toml`
  (SIGNOFF PASS, run route_r5; again on 21 December 2026).
- Sign-off of the top's routed database (route_r6_top, the flow's own
  route): SIGNOFF OPEN, 28 checks passed, electrical open. Every miss of
  route_r5_top but the slew class is gone: slack (setup +14.2 ps, hold
  +14.1 ps in both modes), clocks, ir (1.92% VDD, 1.84% VSS with the tiles
  at their own power), drc (208 of 1,040 windows, no marker judged), lvs,
  levels and the die-area goals pass.
- Flat timing of the top with its four tiles passes in both modes at both
  corners (setup +14.2 ps, hold +3.8 ps), as do the scan shift simulation
  of all 40 chains and the tile's 8, the Vt report (no SLVT cell), the
  floorplan check, the four-state reset simulation and every check's
  self-test (build/owncheck_base on 21 December 2026).

Open (signoff/pending):

- electrical: 3 pins over the 320-ps slew limit at SS, all port buffers
  that global placement had pulled 155 to 170 um from their ports (scan_in[4],
  scan_out[0], scan_in[6]). The ECO stage's three buffers cost a whole
  second detailed route, stopped after 3 h 20 min with 13 violations on one
  worker. The base flow now moves each port buffer beside its port before
  design repair (flow/mvu_top/port_buffers.tcl, commit ee2b413); in run
  drt_load_r7_top every port buffer then stood within 8 um of its port,
  and its final report had one slew pin left, of a new kind: the net from
  a tile's scan_out[5] pin to the port buffer, 130 um on the tile's output
  driver (355.6 ps). Such buffers now go halfway between the port and the
  tile pin (run drt_load_r7c_top: no port-buffer net to a tile over 100
  um, the farthest port net 86.9 um), judged at placement only.
- Hold margin in flat timing: +3.8 ps at FF against the +5 ps that closure
  asks, on a path from a tile's output register into the top, where the
  tile's fast Liberty view reads about 10 ps more hold than flat timing.
- Detailed routing of the top: route_r6_top took 3 h 42 min. Commit
  ee2b413 folds the routing-load changes of run drt_load_r7_top into the
  base flow: the tree builder without its own spacing rule, clock nets
  from M4, and global-route adjustments of 0.5 on M2 and 0.4 on M3. At
  global route they moved 36,000 tracks of demand off M2 and 42,000 off M3
  with no overflow, and the experiment's detailed routing on 13 threads
  ended with no violation in 25 minutes, no pass over 9 minutes
  (runs/drt_load_r7_top.rst). Its final report gives setup +9.1 ps and
  hold +12.7 ps, but every clock arrival moved about 40 ps later and the
  top's skew grew from 53.1 to 63.9 ps, which flat timing (98.9 ps of
  100 in route_r6_top) must judge. The target stays open until a rebuild with
  the flow of ee2b413 (run route_r7_top) repeats it and sign-off reads
  that top.
- `make signoff` from an empty build/ has not been timed. scripts/signoff.sh
  builds the top while the tile's sign-off runs; SIGNOFF_TOP_VARIANT=base
  judges the flow's routed top without the ECO stage.

The figures above come from the flow of commit 2e4f1d3. Commit ee2b413
changes the top's placement, clock tree and global routing, so a rebuild
from it gives a new run (route_r7_top) that no record holds yet.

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
build/. scripts/signoff.sh builds the top (make top-eco, or make top-final
with SIGNOFF_TOP_VARIANT=base) while the tile's sign-off run goes on, then
runs the top's sign-off beside the project's own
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
