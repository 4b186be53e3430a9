Top route, sixth revision
=========================

Run route_r6_top rebuilds the top from synthesis with the answers to the
misses of route_r5_top's sign-off run (route_r5_top.rst) folded into the
base flow, instead of an ECO on the routed database (eco_r5_top.rst). The
tile is that of run route_r5, unchanged. The flow files are those of
commits 1b8ad1e and c425a78, and the bump points of cd3b2fe.

Power grid
----------

Sign-off's ir check of route_r5_top read 3.23% on VDD at the cell memory,
but it counted the four tiles at no power, because its levels check had
found no verdict of the tile's run. With a verdict, sign-off counts each
tile at its own run's power, 60.7 mW (run route_r5). The flow now has an
estimate of sign-off's check (flow/mvu_top/ir_check.tcl, ``make top-ir``)
with sign-off's resistances, the bump patches of bumps.toml and that
power. It reproduces sign-off's figures on route_r5_top when the tiles are
left at zero (3.23% VDD, 2.86% VSS at the cell memory), and with the tiles
counted gives:

=====================================  =========  =========  ======================
M8 and M9 straps of each net           VDD        VSS        Worst point
=====================================  =========  =========  ======================
1.6 um on a 17.6-um pitch (route_r5)   4.98%      4.50%      inside u_tile_1, u_tile_2
1.6 um on an 8.8-um pitch              2.62%      2.53%      inside u_tile_0, u_tile_2
1.8 um on a 6.0-um pitch               1.92%      1.84%      inside u_tile_0, u_tile_2
=====================================  =========  =========  ======================

The first row is the routed top of route_r5_top; the other two are the
placed top of a first attempt at this run, stopped in its tree stage, with
its grid made again by pdngen. The specification derives the last grid
("Power grid"): most of the drop is spread along M8 and M9, in proportion
to the ratio of strap pitch to width, which the last grid brings from 11 to
3.3. Each memory also has a grid of its own (M5 every 1.08 um, M6 every
2.7 um, M7 every 2.72 um). ``make top-ir`` on the placed top of this run
gives the same 1.92% and 1.84%.

Clock tree
----------

The first attempt set the tree builder's sink clusters to 25 um and 20
sinks. Its skew before repair rose from 63 to 82 ps, since the tree of
u_loop.g_stage[1] (364 registers) then spread over 79 ps, and it was
stopped. This run keeps the builder's clusters and mends the leaves after
the tree instead (post_cts.tcl):

- 18 leaves whose registers spanned more than 60 um (half perimeter) were
  split at their widest gap, and 2 leaf buffers that stood more than 60 um
  from their registers moved to them. route_r5_top's 18 clock pins over
  60 ps at TT were on such leaves.
- The tree builder moves every clock gate to the centre of its registers,
  which put the register file's 32 entry gates, and their trees' root
  buffers, on one spot near (195, 114) um. Each gate now gets a free slot
  of its own on a 4.32-um grid, nearest to where the builder put it, and its
  root buffer beside it: 57 of 83 gates moved.
- Gates on one net in the same 10-um square that ask for the same number
  of balance pads share one chain of pads.
- The trunk rule draws M6 and M7 at three times the minimum width (twice
  was an even multiple, which the deck refuses); the tree stage stops on an
  even multiple.

=============================  ==================  ==================
Tree stage (flow's report)     route_r5_top        route_r6_top
=============================  ==================  ==================
balance pads                   293                 127
insertion, skew after repair   569.2 ps, 65.6 ps   541.7 ps, 50.0 ps
hold endpoints, buffers        1,130, 907          4,881, 4,527
setup, hold (slow, fast)       +18.5, +13.1 ps     +13.2, +15.4 ps
stage time                     43 min              14 min
=============================  ==================  ==================

The hold margin is now 20 ps (15 in route_r5_top), because route_r5_top's
one hold miss lost 16 ps between global and detailed routing. Most of the
extra hold buffers are on scan shift paths between neighbouring registers,
whose slack lies between 15 and 20 ps.

Die centre
----------

In the 13 x 7 um window at (190 to 203, 109 to 116) um where route_r5_top's
detailed routing stalled, the placed top after the tree holds:

=====================  ==============  ==============
Window                 route_r5_top    route_r6_top
=====================  ==============  ==============
cells                  517             414
cell area of 91 um2    77.2 um2        58.2 um2
ICGx5 gates            30              7
BUFx8 root buffers     31              7
BUFx4 balance pads     104             9
=====================  ==============  ==============

.. image:: centre_density_r5_top.png
   :width: 45%

.. image:: centre_density_r6_top.png
   :width: 45%

Placement density after the tree stage in 3-um bins over 170 to 230 x 90
to 140 um (flow/common/area_picture.tcl), route_r5_top on the left,
route_r6_top on the right. The dense block of about 10 x 8 um at the
register file's entry gates is gone.

Global route
------------

Global routing took 20 minutes (72 in route_r5_top). After its extra
iterations it took the non-default rule off three clock nets
(clknet_0_u_loop.u_reduce.column_clk and the branch nets of u_tile_0 and
u_tile_1) and ended with no overflow::

   Total          3513521        699663           19.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 497636 um

The flow's report at global route: setup +2.9 ps at the slow corner, hold
+20.0 ps at the fast one, insertion 517.5 ps and skew 57.5 ps (tiles at
their clock pin plus 232.9 ps), 142 more hold buffers. The clock slew
report at TT (clock_slew.tcl, wires estimated from placement) gives 37.0 ps
at worst over 7,198 register clock pins, none over 50 ps.

A lower placement density was tried beside the detailed route, to spread
the spine's cells and ease the router's pin access (run route_d45_top,
PLACE_DENSITY 0.45 instead of 0.60, in a work area of its own). Setup after
placement fell from +74.2 to +11.2 ps, and the tree stage gave 598 ps of
insertion, 114 ps of skew and -0.2 ps of setup with 5,099 hold buffers, so
it was stopped and not adopted.

Detailed route
--------------

Detailed routing ran on 13 threads from 08:11 and ended with no violation
after eight passes, in 3 h 42 min (detailed_route alone; 4 h 28 min in
route_r5_top). Its passes, against route_r5_top's:

=====  ===========================  ===========================
Pass   route_r5_top                 route_r6_top
=====  ===========================  ===========================
0      19,453, 36 min               20,151, 31 min
1      3,210, 53 min                3,270, 47 min
2      2,256, 46 min                2,177, 38 min
3      136, 28 min                  124, 29 min
4      25, 19 min                   14, 11 min
5      14, 38 min, one worker       4, 19 min, one worker
6      2, 17 min                    4, 17 min, one worker
7      2, 7 min                     0, 28 min
8      0, 23 min
=====  ===========================  ===========================

The first four passes cost what they cost before: they work through every
window of the die, and the violations after the first pass are spread
over it (5,424 M2 end-of-line keep-out, 2,836 M2 rechecks and 1,775 M2
shorts of 20,151). The centre changed the tail: the 14 violations left
after pass 4 are on M5 to M7 (metal spacing, a short and end-of-line on M6,
cut spacing on V5 and V6), not on the register file's M3 and M4.

The four left after pass 5 are all on the root nets of the register file's
entry trees (clknet_0_u_regfile.g_entry[19], [25] and [30]) near (200 to
204, 119 to 121) um, on M5 to M7: metal spacing on each layer and a V5
cut spacing. The gates and their root buffers now stand apart, but each
root net still runs to four branch buffers at the same four points over
the register file, on the clock layers alone (M5 to M7) and with the tree
builder's double-spacing rule, so the 32 root nets still meet there. The
router cleared them in passes 6 and 7.

The 2-hour target for the top's detailed routing is missed. The first four
passes took 2 h 5 min, as in route_r5_top, because they work through every
window of the die. Passes 5 and 6 ran on one worker, 19 and 17 minutes,
each inside the 20-minute bound for a tail but 36 minutes together. The next attempt should take the tree
builder's spacing rule off the entry trees (the trunk keeps its own rule)
or open M4 to the clock, and lower the hold buffers (4,669 at the 20-ps
margin against 907 at 15 ps in route_r5_top, most on scan shift paths),
judged at global route.

Final report
------------

Fill, the final report with extracted parasitics at both corners, and the
GDS took about 10 minutes (``make top-final``). The flow's final report::

   slow setup core_clk   +14.2 ps    fast hold core_clk   +14.1 ps
   slow setup reg_clk    +4998.9 ps  fast hold reg_clk    +19.3 ps
   insertion 462.5 ps, skew 53.1 ps over every core_clk sink, tiles at
   their clock pin plus 232.9 ps (6_final_clock_tree.txt)
   pins 7198  worst 48.5 ps at u_loop.g_row[2].u_pwl.value[3]$_DFF_P_/CLK
   bound 50.0 ps  over 0 on 0 nets (6_final_clock_slew_tt.txt, extracted)

Against route_r5_top's final report (+7.0 ps setup, -0.9 ps hold, 492 ps
and 72 ps), setup and hold both pass with margin and every register clock
pin is within 50 ps at TT. Neither the ECO stage, sign-off nor flat timing
has read this database yet.

ECO stage
---------

``make top-eco`` (started by ``make signoff`` at 12:33 on 21 December, 12
threads) read the routed top with its extracted parasitics. Before it
changed anything: setup +14.2 ps slow, hold +14.1 ps fast, +26.6 ps
typical; no clock leaf over 50 ps at TT; three slew violations, the same
with scan_mode free. Its design repair at a 10% margin inserted three
buffers on four nets, hold repair at 5 ps found nothing, legalization moved
no cell, and six nets lost their wires. The three pins are port buffers
(input224/A of scan_in[4] at 343.8 ps, output330/Y of scan_out[0] at 327.3
ps, input226/A of scan_in[6] at 326.0 ps at SS, from the flow's final
report), which global placement had put 155 to 170 um from their ports,
beside the tiles' scan pins; the port's own net ran that far on the driver
that the constraints assume at the port.

The ECO's detailed routing works on the whole die:

====  ===========  ==========  ======================================
Pass  Violations   Minutes     Note
====  ===========  ==========  ======================================
0     706          49          every window; 164 on M1, 427 on M2
1     591          44          every window
2     590          25
3     14           27
4     13           21          one worker
5     13           24          one worker
6     --           8, stopped  at 30%, one worker
====  ===========  ==========  ======================================

The 13 left after pass 4 were metal spacing, end-of-line and a cut
spacing on M5, V5 and M6, a short on M4 and three rechecks on M1 and M2.
The stage was stopped at 16:06, 3 h 20 min into its routing, since it could
no longer end in time for the top's sign-off in this session. Adding three
buffers costs a whole second route of the top, so the answer belongs in the
base flow: each port buffer now moves beside its port before the placement
stage's design repair (flow/mvu_top/port_buffers.tcl), which was placed and
globally routed in run drt_load_r7_top.

Sign-off
--------

``signoff run signoff/mvu_top.toml -D variant=base -j 13 --record`` read
the flow's routed top (base/6_final.odb and .gds) from 16:06 on 21
December, with the tile's sign-off of the same session (SIGNOFF PASS, run
route_r5, figures unchanged). It took 50 minutes, drc most of it::

   SIGNOFF OPEN mvu_top (not signed off): 28 passed; open: electrical;
   not applicable: frozen, antenna, rebuilt, faults, record
   electrical  slew/func/SS and slew/shift/SS: 3 pins over; worst
               input224/A 0.3438 ns, output330/Y 0.3273 ns (at most 0.32)
   slack       42 of 42 items passed (setup +14.2 ps at SS, hold +14.1 ps
               at FF, both modes)
   clocks      16 of 16 items passed
   ir          VDD 1.92%, VSS 1.84% (the tiles at 60.71 mW each)
   drc         3 of 3 items passed; the deck ran on 208 of 1,040 windows
   figures     power 271.69 mW, cell area 7,580.1 um2, wire 402,118 um,
               30,634 timed endpoints

Every miss of route_r5_top but the slew class is gone, and the grid reads
in sign-off what the flow's estimate gave on the placed top (1.92% and
1.84%). The three slew pins are the port buffers that the ECO stage was
repairing (above).

Flat timing (scripts/flat_timing.py, 8 threads, 14 minutes) on sign-off's
netlists and parasitics of both levels::

   func   slow  setup  +14.2 ps  hold +12.0 ps
   func   fast  setup +264.7 ps  hold  +3.8 ps
   shift  slow  setup +807.2 ps  hold +12.0 ps
   shift  fast  setup +948.2 ps  hold  +3.8 ps
   core_clk at SS: insertion 462.5 ps, skew 98.9 ps over 16,016 sinks
   (earliest a tile memory's clock pin, latest a top register)

Flat timing passes, but its hold is 1.2 ps short of the +5 ps that closure
asks. The path runs from u_tile_0/psum_data[113] to
u_loop.u_reduce.capture_data[113]: out of a tile into the top's reduce
capture register, which the top's flow and sign-off time through the
tile's fast view at +14.1 ps. The view gives those output arcs about
10 ps more delay than the flat netlist does, so the top's hold repair,
which keeps 20 ps at FF, stops too early on them. A derate of the tile's
early arcs in the top's flow constraints, or a hold margin of its own for
paths out of the tiles, is the next step; neither is built yet.

The own checks on the same database (build/owncheck_base): the scan shift
simulation flushed all 40 chains of the top and the tile's 8, the Vt report
finds no SLVT cell (top 46,103 RVT and 11,493 LVT cells), and the floorplan
check, the four-state reset simulation and every self-test pass.
