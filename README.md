# Burex-MVU

Burex-MVU is the recurrent matrix-vector engine of an LSTM serving
accelerator, built in ASAP7 with RVT and LVT cells only (no SLVT) for
900 MHz at the slow corner (SS, 0.63 V, 100 C). It keeps a layer's INT8
weights resident in four hardened tiles (mvu_tile) and runs a timestep as
passes of one 64-bit broadcast vector, with a loop pipeline at the top
(mvu_top) that dequantizes, applies piecewise-linear sigmoid and tanh,
updates the LSTM cell and writes h back for the next step.

![Routed engine, top with its four tiles, M2 and M4](runs/route_r9_top_gds.png)

The picture is the GDS of run route_r9_top, the top with its four tiles
merged (397.8 x 251.6 um, M2 and M4 drawn, flow/common/gds_picture.py):
four tiles (R0, MX, MY and R180) with their ten weight memories each,
around the spine that holds the top's logic and four memories. Streams are
on the south edge, the register port on the west edge at the mid channel,
scan on the north edge and the clock pin at the southwest corner. The
routed tile alone is in runs/route_r5_tile.png.

## Targets

Figures from sign-off are marked so; the others are the flow's own reports
or the project's checks. Both levels come from one `SIGNOFF_RECORD=1 make
signoff` run from an empty build/ at commit be27e83 (flow of commit
3cfeb13): the tile is run route_r5, rebuilt with the same sign-off figures,
and the top is run route_r9_top, the first top built on the re-timed tile
views (runs/route_r9_top.rst). The tile's sign-off figures came out as
route_r5's; rows that name place_r5 or a bench commit were not measured
again.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk period, SS, 5% OCV | 1.111 ns | tile setup +57.3 ps, hold +10.3 ps (sign-off); top setup +40.1 ps, hold +6.6 ps (sign-off); top with its tiles, flat: setup +19.4 ps, hold +6.6 ps | route_r5, route_r9_top |
| Hold margin at FF, top and flat | >= +5 ps (closure) | top +6.6 ps; flat +6.6 ps, both modes | route_r9_top |
| LSTM step, 64 units, 64-element input | <= 300 cycles | 237 | bench workload, commit 871ef18 |
| Recurrent loop | <= 30 cycles | 23 (24 when a step's last unit is fifth in its pass) | bench workload |
| SLVT instances | 0 at every level | tile 0 (16,483 RVT, 5,793 LVT); top 0 (45,572 RVT, 11,506 LVT), both routed | route_r5, route_r9_top |
| Tile utilization | 52% | 51.9% placed, 53.2% routed | place_r5, route_r5 |
| Channels between tiles | <= 10 um | mid channel 8.6 um | place_r5 |
| Outline | about 3:2; die area at most 100,100 um2 (top), 19,130 um2 (tile) | 1.58 (397.764 x 251.640 um, 100,093 um2); tile 19,127 um2 (sign-off goals pass) | route_r5, route_r9_top |
| Scan chains | 8 a tile, 8 at the top | tile 8, top 40 flushed by the shift simulation of the routed databases | route_r5, route_r9_top |
| Insertion delay, skew | <= 595 ps, <= 100 ps | 533.4 ps and 85.6 ps over all 16,016 core_clk sinks, tiles included (flat) | route_r9_top |
| Clock slew at TT | 60 ps | 48.4 ps at worst (sign-off's clocks check and the flow's report) | route_r9_top |
| Slew at SS | 320 ps | 278.8 ps at worst, no pin over (sign-off) | route_r9_top |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.41%; top 1.92% VDD, 1.84% VSS with the tiles at 60.7 mW each (sign-off) | route_r5, route_r9_top |
| Detailed routing of the top | <= 2 h, no tail over 20 min on one worker | 8 min 21 s on 13 threads, 0 violations after 7 passes; passes of 2:39, 2:39, 2:07 and 0:39, the other three under 10 s | route_r9_top |
| make signoff from an empty build/ | <= 6 h on 15 cores | 1 h 26 min 43 s in one run, SIGNOFF PASS at both levels and 12 of 12 own checks (commit be27e83) | route_r9_top |
| Tile cells | about 25,000 | 19,025 logic cells routed (20,314 placed with scan) | route_r5, place_r5 |
| Top's own cells | about 18,000 | 57,078 routed | route_r9_top |
| Total cells, memories | about 118,000, 36 | 130,922 placed, 44 | place_r5 |

TILE_ROWS was set to 5 by the sizing rule: the trial at 4 placed 16,283
cells a tile, and 5 comes nearer the 25,000 estimate (runs/trial_r4.rst).
The counts are still off the estimates: the tile is below, and the top's own
logic, mostly the loop pipeline's multipliers and table multiplexers, is
about three times its estimate (hold and clock buffers included). No
function was cut or added to meet an estimate.

## Status

Both levels are signed off by one run from an empty build/:
`SIGNOFF_RECORD=1 make signoff` at commit be27e83 built the tile and the
top, gave SIGNOFF PASS for mvu_tile (28 checks) and mvu_top (29 checks),
and every own check passed (12 of 12 steps), in 1 h 26 min 43 s on 15
cores; runs/signoff.csv holds that run's figures. `SIGNOFF_RELEASE=1 make
signoff` at commit 840359b then passed the release bars (`signoff run
--release`, which also compares the figures with runs/signoff.csv):
mvu_tile with 29 checks and mvu_top with 30. This is release 1.1, commit
840359b, runs route_r5 and route_r9_top (runs/route_r9_top.rst);
`make handoff RUN=route_r9_top` wrote the 62 views of both levels with
their manifest into build/handoff. Release 1.0 was commit 7b2acbf (run
route_r7_top), built before the block views' clock-to-output tables were
timed again at each output load (runs/views_r7_top.rst).

Closed:

- The tile passes `signoff run signoff/mvu_tile.toml` (SIGNOFF PASS, run
  route_r5 rebuilt from an empty build/), also with `--release`.
- The top passes `signoff run signoff/mvu_top.toml` (SIGNOFF PASS, 29
  checks, run route_r9_top after its ECO stage), also with `--release`
  (30 checks): slack, electrical, clocks, ir, drc, lvs, levels and the
  die-area goals included.
- Flat timing of the top with its four tiles: setup +19.4 ps and hold
  +6.6 ps at worst over both modes and corners, insertion 533.4 ps and skew
  85.6 ps over all 16,016 core_clk sinks.
- The scan shift simulation of all 40 chains of the top and the tile's 8,
  the Vt report (no SLVT cell), the floorplan check, the four-state reset
  simulation and each check's self-test pass (build/owncheck).
- Detailed routing of the top: 8 min 21 s on 13 threads, no pass over
  2 min 39 s (route_r6_top took 3 h 42 min).
- The whole build from an empty build/ in one run: 1 h 26 min 43 s against
  the 6-hour target. The machine was replaced between route_r7_top and this
  run, and each stage ran about three times faster than before; the earlier
  machine's processor was not recorded (runs/route_r9_top.rst).
- The top's Liberty views carry clock tree path arcs timed over every sink,
  the tiles' own insertion included (SS core_clk rising 384.6 to 480.0 ps);
  write_timing_model's arcs, whose max lay below their min, are replaced
  (flow/mvu_top/abstract.tcl).

Open:

- Hold at FF is +6.6 ps at the top and flat (route_r7_top: +11.6 ps), on a
  path inside the loop pipeline (u_loop.last_row_mask[3] to
  u_loop.g_stage[1].tag[3]). It meets the +5 ps closure margin with 1.6 ps
  to spare. Its capture clock comes through the leaf buffer
  clkbuf_leaf_45 of u_loop.g_row[0].u_dequant.product_clk, whose stage
  reads 75.1 ps in sign-off's FF report (the tree's other stages below the
  taps 15 to 25 ps), on a net from a driver that carries 48.1 fF; four hold buffers on
  the data path make up for it. The flow read +20.0 ps at global route;
  how much of the loss after it is on that net was not measured.
- Flat timing reads input setup about 21 ps worse than sign-off, because
  it counts the port budgets from the mean clock arrival over the tiles'
  registers too; the ECO stage keeps 30 ps in the top's own timing to
  cover it (specification, "Port budgets").
- The tile's fast view and flat timing were compared path by path on the
  paths out of a tile only on route_r7_top (runs/views_r7_top.rst), where
  two endpoints read 1.2 and 1.5 ps better through the view than flat; the
  slow and typical views and the shift mode were not compared path by path.
- sign-off's drc check runs the deck on 208 of the top's 1,040 windows, as
  the command draws them.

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
