Top route, eleventh revision: release 1.2
=========================================

Run route_r11_top is both levels built and signed off by one
``SIGNOFF_RECORD=1 make signoff`` from an empty build/ at commit df530a2,
started at 02:21 UTC on 23 December 2026 on the 15-core machine. It is
route_r10_top (runs/route_r10_top.rst) with one change: the top's clock
balance counts each tile's insertion from its view times the late derate of
the functional constraints. The tile is route_r5's, rebuilt with its
sign-off figures unchanged.

The run ended with exit status 0 after 1 h 31 min 9 s:

    SIGNOFF PASS mvu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat: FLAT TIMING PASS, CLOCK TREE PASS
    signoff: failed steps: none
    12 passed, 0 failed

``SIGNOFF_RELEASE=1 make signoff`` then passed at commit 287c155 (below),
and this run is release 1.2.

Clock skew: the fix and how it was judged
-----------------------------------------

Run route_r10_top failed flat timing's clock tree check with 102.5 ps of
skew at SS, because the flow's clock report added each tile's insertion from
its slow view (min and max clock tree path, 150.4 and 232.9 ps) without the
5% late derate that flat timing applies inside the tiles. Commit df530a2
scales both figures by the design-wide late derate that the clock report
now reads from func.sdc (158.0 and 244.6 ps), and stops with FLW-9328 if the
file sets none, or FLW-9329 if cells and wires differ (each seen to stop a
Tcl session once, on an altered copy of func.sdc). Nothing else in the flow changed.

The balance that post_cts.tcl makes puts each group's middle at the latest
group's middle, and a tile's group now stands about 10 ps later, so the
four tile branches lost the balance pad that each had taken in
route_r10_top (88 balance pads in all, against 92); the register tap and the
clock gates kept theirs. After the tree step's repair the report read, at SS
with the tiles derated (route_r10_top's own report, without the derate, read
447.4 to 530.2 ps for the tiles and 82.8 ps of skew):

======================  ===========================  ===========================
Group                   route_r10_top, derated       route_r11_top
======================  ===========================  ===========================
Tiles                   454.9 to 541.8 ps            429.1 to 516.1 ps
Register tap            449.0 to 491.8 ps            449.0 to 491.8 ps
Clock gates             459.4 to 502.8 ps            459.4 to 502.8 ps
Insertion, skew         541.8 ps, 92.8 ps            516.1 ps, 87.0 ps
======================  ===========================  ===========================

The top's sinks now lie inside the tiles' own spread, so the skew is the
tiles' own, from the memories (earliest) to the latest row registers.

The change was first judged as run skew_r11_top, on the build of
route_r10_top from its placed top: clock tree, global route, detailed route,
final report and ECO (37 min), then ``signoff run signoff/mvu_top.toml -D
variant=eco --only timing`` into a folder of its own (4 min, 8 of 8 timing
checks passed, setup +33.9 ps, hold +12.1 ps) and scripts/flat_timing.py
on that run's netlist and parasitics with route_r10_top's tile (5 min 40 s):

    func    slow    core_clk    15162    392.7      478.5    85.8  pass
                          latest u_regfile.g_entry[0].entry[8]$_SDFF_PN0_/CLK, earliest u_tile_2/g_row[1].u_row.u_bank_b.u_macro/clk
                          top 402 to 478, u_tile_0 393 to 474, u_tile_1 395 to 477, u_tile_2 393 to 474, u_tile_3 395 to 476

Flat setup read +27.8 ps and hold +11.5 ps in both modes. The run from an
empty build/ at df530a2 (below) repeated the tree and global route of
skew_r11_top exactly (the same clock report and timing figures at global
route), as the pinned thread counts promise.

The flow's clock report at the end of the ECO stage reads 94.9 ps, 9 ps
more than flat timing, because it spreads each tile over its view's min
and max clock tree path (86.6 ps derated), while flat timing finds the
tiles' own sinks 81 ps apart. The report thus errs on the safe side. The
register file's clock gates are now the top's latest sinks (478.5 ps): their
gates share balance pads four to a BUFx4 at the tree step and lost less
delay to routing (20 to 29 ps) than the tile branches (44 ps).

Stages
------

==============================  ============  ==============================
Step                            Time          Result
==============================  ============  ==============================
Tile, synthesis to views        28 min 37 s   as route_r5
Tile sign-off                   9 min 30 s    SIGNOFF PASS (28)
Top, synthesis to ECO           41 min 12 s   see below
Top sign-off                    15 min 17 s   SIGNOFF PASS (29)
Scan shift, top                 3 min 25 s    40 chains flushed
Flat timing                     6 min 3 s     timing and clock tree pass
==============================  ============  ==============================

The tile's steps ran beside run skew_r11_top, so they took about 2 minutes
longer than in route_r10_top. Global route ended with no overflow at 22.70%
of the resources. Detailed routing on 13 threads took 7 min 53 s and 7
passes, with 10,473, 1,421, 960, 22, 2, 2 and 0 violations at their ends
(2:38, 2:43, 1:35, 0:40, then under 10 s each). The final report read setup
+29.1 ps and hold +7.3 ps. The ECO stage split one leaf clock net over 50 ps
at TT, found no slew, capacitance or fanout violation (repair_design
skipped), changed 22 cells for setup and hold, routed 45 nets again with no
violation, and left setup +33.4 ps and hold +12.1 ps:

    [INFO FLW-9412] eco: detailed routing left no violation
    [INFO FLW-9409] eco: done: 1 clock nets split, 22 cells changed

Sign-off and flat timing
------------------------

==============================  ==================  ==================  ==================
Figure                          route_r9_top (1.1)  route_r10_top       route_r11_top (1.2)
==============================  ==================  ==================  ==================
Verdict, mvu_tile               SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Verdict, mvu_top                SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Setup, SS (sign-off)            +40.1 ps            +36.3 ps            +33.9 ps
Hold, FF (sign-off)             +6.6 ps             +11.2 ps            +12.1 ps
Setup, SS (flat)                +19.4 ps            +13.9 ps            +27.8 ps
Hold, FF (flat, both modes)     +6.6 ps             +11.2 ps            +11.5 ps
Insertion (flat, SS)            533.4 ps            500.9 ps            478.5 ps
Skew over all sinks (flat, SS)  85.6 ps (16,016)    102.5 ps (15,162)   85.8 ps (15,162)
Clock slew at TT                48.4 ps             38.5 ps             38.6 ps
Slew at SS (limit 320 ps)       278.8 ps            312.0 ps            311.5 ps
IR drop, VDD and VSS            1.92%, 1.84%        1.45%, 1.14%        1.45%, 1.14%
Power, engine (workload, TT)    271.73 mW           271.69 mW           271.69 mW
Power, top's own logic          about 7.25 mW       7.32 mW             7.31 mW
Top's own cells, routed         57,078              42,061              42,253
Their area                      7,545.72 um2        5,854.02 um2        5,867.97 um2
Die area                        100,093 um2         95,650 um2          95,650 um2 (1.51:1)
Wire length                     400,694 um          341,460 um          340,898 um
Detailed routing                8 min 21 s          8 min 49 s          7 min 53 s
From an empty build/            1 h 26 min 43 s     1 h 31 min 35 s     1 h 31 min 9 s
==============================  ==================  ==================  ==================

The top's own logic power is the sum of sign-off's per-instance power over
the top's standard cells (power/instances.tsv, 7.31 mW), beside 12.63 mW in
its four memories. The engine's power counts each tile at 60.69 mW.

The worst setup at sign-off is u_loop.g_stage[5].tag[13] to
u_loop.u_cell.product_sum[17] (+33.9 ps), a path inside the loop pipeline
between two gated groups, and the worst hold u_input_if.scale_data[57] to
the scan input of u_input_if.entry_data[1][126] (+12.1 ps at FF, a scan
link, in both modes). Flat setup reads +27.8 ps on in_valid, whose budget
flat timing counts from the mean arrival over the tiles' registers too. The
tiles now sit about 25 ps earlier against the top than in route_r10_top, so
that mean moved towards the top's own, and flat setup gained 13.9 ps. The
worst slew at SS (311.5 ps at _57747_/B2) lies within 3% of the 320-ps
limit; the ECO stage buffers no slew unless a limit is missed
(runs/area_r10_top.rst, "ECO routing").

Area by unit
------------

flow/common/area_by_unit.py on the routed top after its ECO stage
(build/mvu_top/results/asap7/mvu_top/eco/6_final.odb) gives every unit of
the logic the cells and area of route_r10_top (runs/area_r10_top.rst; cell
update 202.75 against 202.73 um2). The rows that changed:

======================  =====================  =====================
Row                     route_r10_top          route_r11_top
======================  =====================  =====================
Clock balance pads      92, 9.39 um2           88, 8.98 um2
Hold buffers            1,652, 120.43 um2      1,850, 134.87 um2
Other repair buffers    2,035, 198.80 um2      2,033, 198.71 um2
Total                   42,061, 5,854.02 um2   42,253, 5,867.97 um2
======================  =====================  =====================

================  =============  =============
Hold buffers      route_r10_top  route_r11_top
================  =============  =============
scan link         547            543
to a tile pin     11             2
from a tile pin   0              231
top port          535            534
inside the spine  559            540
================  =============  =============

The tiles' clocks now arrive about 25 ps earlier against the top's
registers, so the paths from the tiles' partial sum pins into the reduce
stage took 231 hold buffers, and the paths into the tiles lost 9. The top
stays within its targets of 45,000 cells and 6,000 um2.

Shift-mode scan_en and ports
----------------------------

An OpenSTA session of sign-off's netlist, parasitics and shift constraints,
set up as sign-off's timing step sets it up (report_checks from scan_en, not
committed), reads 6,435 endpoints at SS and 6,431 at FF, none violated. The
tile pins read +1,557.2 ps at SS against their 6-ns bound (u_tile_0, the
worst), the worst register endpoint +4,482.7 ps, and the worst hold
+30.3 ps at FF, on the scan enable of
u_loop.g_slot[1].u_dequant.product_carry[25].

The same kind of session in func mode reads the worst port slacks: setup at
SS of +35.6 ps from in_valid, +40.9 ps from out_ready, +77.9 ps from in_data
and +275.9 ps from in_last, +127.3 ps to scan_out and +129.8 ps to out_data;
hold at FF of +18.6 ps from scan_in[39] (the reg_clk chain), +20.4 ps from
out_ready, +22.5 ps from in_valid and in_data and +50.7 ps to scan_out. The
integration notes now carry these figures.

Views against flat timing
-------------------------

scripts/compare_views.py compared the top timed on the tile views with flat
timing, endpoint by endpoint, for the slow and fast views in both modes
(runs/route_r11_top_views.txt), on a copy of this run's sign-off outputs.
Out of a tile the views read within -4.3 and +4.2 ps of flat setup and -1.1
and +2.0 ps of flat hold. Into a tile they are optimistic: setup by +25.4 to
+57.0 ps on all 324 tile inputs and hold by up to +8.2 ps, with flat hold
into the tiles at +25.1 ps at worst. Shift mode reads as func on every tile
path. The script's own verdict is again VIEWS CHECK FAIL, for the reason
that route_r10_top gave: the four tile scan_en pins, which shift mode bounds
with set_max_delay, are hold endpoints in flat timing and not through the
views, which are written in func mode. Port paths differ by the shift of
the budget reference (+8.8 ps at SS, +14.6 ps at FF; +24.8 and +21.5 ps in
route_r10_top).

Integration tables
------------------

scripts/integration_tables.py printed the outline, pin, grid and bump tables
from the routed top and its abstract LEF (make top-abstract)
(runs/route_r11_top_integration.txt). They equal route_r10_top's, and the
LEF adds the obstruction's east edge. The integration notes now carry them.

Release
-------

``SIGNOFF_RELEASE=1 make signoff`` at commit 287c155 (signoff/pending empty,
the record above in runs/signoff.csv) reused the build and passed the
release bars in 37 min 2 s: SIGNOFF PASS mvu_tile (29 checks, the record
compared) and mvu_top (30 checks), flat timing and clock tree pass, 12 of 12
own checks. ``make handoff RUN=route_r11_top`` then wrote 62 files and
MANIFEST.tsv into build/handoff in 4 min 33 s.

Layout
------

.. image:: route_r11_top_floorplan.png

The floorplan picture of the routed top (make top-picture): four tiles and
their memories, the 50.49-um spine with its logic and four memories, and the
mid channel. The placement density in 3-um bins over the centre (x 160 to
220 um, y 90 to 162 um, flow/common/area_picture.tcl on 5_1_grt.odb):

.. image:: route_r11_top_centre_density.png
   :width: 45%

A narrower spine
----------------

Run spine46_top tried the spine at the floorplan generator's narrowest,
46.0 um (SPINE_WIDTH), on top of commit 999b179 with TARGET_DENSITY 0.62 in
flow/mvu_top/floorplan.py (a trial commit not on main), from synthesis to
global route: die 375.624 x 251.640 um (94,522 um2, 1.49:1), spine
46.008 um. Global route used 24.14% of the resources (22.70% at 50.49 um),
with M2 at 32.3% and M3 at 34.6%, and ended after its ten extra iterations
with 2 overflows on M3 and the warning GRT-0115 (5 min 10 s against
1 min 51 s). Both overflows lie in gcells of no capacity at the spine's
edges just north of the mid channel, at x = 164.2 and 210.9 um, y = 131.1 um,
on the partial sum nets psum_data[313] and psum_data[633] from the upper
tiles' pins. Setup read +27.3 ps and hold +14.9 ps there (+20.1 and +15.0 ps
at 50.49 um), with 42,313 cells and 5,877 um2. A layout that ends global
route with overflow does not go on to detailed routing, so the narrowest
spine does not route as the flow stands. The spine stays at 50.49 um (55%),
which routes with no overflow; the width between them was not tried, and
would save at most 4.5 um x 251.64 um = 1,128 um2.

CI
--

.ci/run on a clean clone of commit 287c155 with an empty HOME: 15 steps
passed, 0 failed, in 14 min 24 s. Later commits change documents only.

Not done in this run
--------------------

- The spine was tried at 46.0 um only at global route (run spine46_top,
  above), not between 46.0 and 50.49 um.
- Sign-off's drc check ran the deck on 203 of the top's 1,014 windows, as the
  command draws them.
