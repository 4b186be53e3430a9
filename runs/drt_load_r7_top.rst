Run drt_load_r7_top: the top's routing load, judged at global route
=====================================================================

An experiment on the top, started from run route_r6_top's databases on
the flow of commit 2e4f1d3 with four changes given on make's command line
and in the hook scripts of flow/mvu_top/experiments (drt_load_resize.tcl,
drt_load_cts.tcl, drt_load_grt.tcl) and flow/mvu_top/port_buffers.tcl.
The placement, tree and global-route stages ran beside the sign-off of
route_r6_top, on 3 or 4 threads (the flow runs global routing on 13), so
their run times are not the flow's; detailed routing ran alone on 13.

Why
---

Two things cost time after route_r6_top was routed:

- Its detailed routing took 3 h 42 min against the 2-hour target. The
  first pass found 20,151 violations, 11,440 of them on M2 (5,424
  end-of-line keep-out, 2,836 rechecks, 1,775 shorts) and 4,955 on M3,
  while global routing had used 28% of M2, 30% of M3, 17% of M4, 18% of M5
  and 6% of M6 and M7 (stock adjustment 0.25 on every layer). The first
  three passes rip up every window, so their cost follows how crowded the
  guides are beside the cells' pins. The last passes worked on the root
  nets of the register file's entry trees, which the tree builder draws
  with its own double-spacing rule (86 rules on 172 nets), on the clock
  layers alone (M5 to M7).
- The ECO stage found three pins over the 320-ps slew limit at the slow
  corner in the routed top (input224/A 343.8 ps, output330/Y 327.3 ps,
  input226/A 326.0 ps: the port buffers of scan_in[4], scan_out[0] and
  scan_in[6]), inserted three buffers and so had to route the whole top
  again (passes of 44 to 49 minutes). Global placement had pulled the
  port buffers to their loads: 44 of them stood over 100 um from their
  ports, up to 173 um, so the port's own net ran that far on the driver
  that the constraints assume at the port.

Changes
-------

1. Port buffers beside their ports (port_buffers.tcl, from the placement
   stage's design repair): each buffer that is the only cell on a port's
   net moves to its port, 1 um inside the core, before design repair, which
   then buffers the buffer's own long net. 358 moved, the farthest by
   166.2 um.
2. The tree builder without its own non-default rule (-apply_ndr none);
   the trunk and branches keep clock_tree.tcl's rule.
3. Clock nets routed from M4 (MIN_CLK_ROUTING_LAYER = M4 in place of M5).
   M4 has M5's width and pitch; the leaves reach the registers' pins with
   one via stack less.
4. Global routing adjustments of 0.5 on M2, 0.4 on M3, 0.25 on M4, 0.2 on
   M5 and 0.15 on M6 and M7, in place of 0.25 on every layer, so that
   global routing leaves the detailed router room on M2 and M3 and uses
   the upper layers.

Run drt_load_r7a_top had changes 2 to 4 from route_r6_top's placed
database; drt_load_r7_top had all four from its global placement.

Results
-------

Placement (drt_load_r7_top): every port buffer now within 8 um of its port
(the scan_mode port's net keeps one repeater 50 um in, which design repair
added); design repair inserted 51 buffers on 25 nets (24 on 12 in
route_r6_top); setup +75.0 ps, hold +2.7 ps with ideal clocks (+74.2 and
+2.7 in route_r6_top); largest legalization move 6.8 um.

Clock tree: insertion 544.5 ps and skew 55.5 ps over 7,112 core_clk sinks
after repair (route_r6_top and drt_load_r7a_top: 541.7 and 50.0 ps); 4,471
hold buffers (4,527).

Global route, with the congestion report's usage by layer:

.. list-table::
   :header-rows: 1

   * - Run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Overflow
     - Wire (mm)
     - Setup (ps)
     - Hold (ps)
   * - route_r6_top
     - 28.0%
     - 30.4%
     - 17.2%
     - 18.3%
     - 6.6%
     - 6.4%
     - 0
     - 497.6
     - +2.9
     - +20.0
   * - drt_load_r7a_top
     - 32.9%
     - 32.8%
     - 22.0%
     - 22.3%
     - 6.5%
     - 8.9%
     - 0
     - 499.1
     - +4.1
     - +20.0
   * - drt_load_r7_top
     - 33.5%
     - 33.1%
     - 21.6%
     - 22.3%
     - 6.3%
     - 8.7%
     - 0
     - 499.2
     - +1.0
     - +20.0

The percentages are of each layer's capacity after its adjustment, so the
demand itself shows the shift: M2 from 177,286 to 140,902 tracks, M3 from
249,742 to 208,169, M4 from 106,740 to 134,443 and M5 from 111,912 to
136,853 (drt_load_r7_top against route_r6_top), with 0.3% more wire.
Global routing disabled the non-default rule on two nets (the branches to
tiles 0 and 1), three in route_r6_top. The flow's clock slew report at TT
on drt_load_r7a_top's global route (wires estimated from placement) gives
37.0 ps at worst, as in route_r6_top. Setup and hold are the flow's, with
wires estimated from global routing.

Detailed route
--------------

Detailed routing of drt_load_r7_top ran on 13 threads from 17:14 on 21
December, alone on the machine, with the flow's stock arguments (ORFS
do-5_2_route). Pin access took 4 minutes, and the router ended with no
violation after 25 min 11 s (the step 31 min 26 s, peak memory 11.8 GB):

====  ======================  ======================  ==========================
Pass  route_r6_top            drt_load_r7_top         Note
====  ======================  ======================  ==========================
0     20,151 in 31 min        14,582 in 8 min 42 s    every window
1     3,270 in 47 min         1,624 in 8 min 43 s     every window
2     2,177 in 40 min         1,131 in 4 min 36 s
3     124 in 29 min           34 in 2 min 23 s
4     14 in 11 min            2 in 13 s
5     4 in 19 min             2 in under 1 s
6     4 in 17 min             0 in 29 s
7     0 in 28 min             --
====  ======================  ======================  ==========================

The first pass cost 1 h 39 min of processor time against 6 h 33 min, and
the router's memory stayed under 12 GB (28 GB). No pass ran on one worker
for more than half a minute. Both targets for the top's detailed routing
(at most 2 hours at the pinned thread count, no tail over 20 minutes on one
worker) are met by this run. The flow of commit ee2b413 holds the same
four changes, but a rebuild with it from synthesis (run route_r7_top) has
not run, so the targets stay open until that run repeats the figures.

Final report
------------

Fill and the flow's final report with extracted parasitics (ORFS
do-5_3_fillcell, do-5_route, do-finish on 13 threads, about 12 minutes; no
GDS was written)::

   slow setup core_clk  +9.1 ps     fast hold core_clk  +12.7 ps
   slow setup reg_clk   +5021.0 ps  fast hold reg_clk   +18.9 ps
   insertion 517.3 ps, skew 63.9 ps over 7,112 core_clk sinks, tiles at
   their clock pin plus 232.9 ps (route_r6_top: 462.5 ps and 53.1 ps)
   max slew: 1 pin, place3873/A 355.6 ps against 320 ps

Every clock arrival moved about 40 ps later than in route_r6_top, the
tiles' branches with the registers (tile branches 466 to 469 ps against 430
to 432 ps), and the spread among the top's registers grew by 11 ps. Flat
skew in route_r6_top was 98.9 ps against the 100-ps limit, so the new tree
has to be judged by flat timing before it stands; the likely causes are
the root nets at the default spacing and the leaves on M4, and neither has
been separated yet.

The port buffers removed the three slew misses of route_r6_top, but left
one of a new kind: place3873 is the repeater that design repair put beside
the scan_out[5] port buffer, at the north edge, and its input net runs
from u_tile_0's scan_out[5] pin about 130 um on the tile's own output
driver. For a port whose buffer meets a tile pin, the buffer at the port
moves the long wire onto the tile's driver. The next step is to place such
buffers between the port and the tile pin, or to let design repair buffer
that net along its length, judged at placement; it is not built. Until
then the ECO stage answers it.

Port buffers that meet a tile pin (run drt_load_r7c_top)
--------------------------------------------------------

port_buffers.tcl now puts a buffer whose other net reaches a tile pin
halfway between its port and that pin; the others stay at their ports.
Placed from route_r6_top's global placement with the flow of this commit
(13 threads, 18:00 on 21 December): 63 of the 358 port buffers went
halfway, the farthest port net is 86.9 um (the scan inputs), and no net
from a port buffer to a tile pin is longer than 100 um, against up to
170 um from the buffers at their ports in drt_load_r7_top (where design
repair left them unbuffered). Setup +71.7 ps and hold +2.7 ps with ideal
clocks, largest legalization move 14.7 um. Judged at placement only: the
tree, routing and the slew at the routed top have not run.
