Top routed to GDS
=================

The run route_r5_top takes the top at TILE_ROWS = 5 from synthesis to GDS
through ``make top-final``, on the views of the routed tile of run
route_r5. Its clock tree is the one of top_first_pass.rst, run 5. Three
changes came out of this session's runs, each judged at the clock tree
stage or at global route before detailed routing started.

Scan order after the tree
-------------------------

The first run of this session repeated the development run of
top_first_pass.rst exactly (5,280 failing hold endpoints after the tree,
6,786 hold buffers), with the core_clk chains still stitched in location
order at placement. The worst endpoints were scan inputs: two neighbours in
a chain often hung below different clock gates, and the 5% derate on their
unshared clock paths broke hold with no skew at all. For example, at the
fast corner::

   u_loop.u_scale_buffer.g_slot[5].word[61]$_DFF_P_/QN   launch clock 385.5
   u_loop.u_scale_buffer.g_slot[3].word[61]$_DFF_P_/SI   capture clock 438.3
                                                         slack -0.1 (15-ps margin counted)

flow/mvu_top/scan_order.tcl now orders each core_clk chain again after the
tree, before timing repair. A chain keeps its flops, so that chain lengths
and the split by clock stay as placed, and visits them clock leaf by clock
leaf in the order of the tree above the leaves. The orders were tried on
the same placed top:

=====================================  ==================  ============  ===============
Order of the core_clk chains           Failing endpoints   Hold buffers  Scan wiring (*)
=====================================  ==================  ============  ===============
Location, at placement                 5,280               6,786         47 mm
Leaves from the latest to the earliest 1,238               1,117         111 mm
Flops in 25-ps windows of arrival      5,161               (stopped)     --
Leaves in the order of the tree        1,130               907           80 mm
=====================================  ==================  ============  ===============

(*) Half-perimeter length of the nets on the scan inputs, which also carry
the flops' functional loads. The windows failed because equal arrival does
not save a pair below two clock gates from the derate. The tree order was
kept: it has the fewest failing endpoints and less wire than the arrival
order. After repair the flow's report gave +18.5 ps of setup at the slow
corner, against +4.9 ps with the arrival order.

Global routing
--------------

Global routing with M2 to M5 adjustments of 0.7, 0.6, 0.4 and 0.4 had shown
no overflow on the placed top without a tree. With the tree, about 1,220
cells stayed over capacity after 20 extra iterations, so the run was
stopped and the platform's 0.25 came back. That still left about 300 cells
over capacity after 15 extra iterations, at the tiles' pin bands, whose edge
cells hold little capacity beside the tile obstruction, and at clock roots,
which may use only M5 to M7. Global routing now stops after 10 extra
iterations and leaves the rest to the detailed router
(-allow_congestion). Its final report shows no overflow on any layer::

   M2   633579   175863   27.76%   0 / 0 / 0
   M3   820319   245008   29.87%   0 / 0 / 0
   M4   621849   105896   17.03%   0 / 0 / 0
   M5   619113   113359   18.31%   0 / 0 / 0
   Total wirelength: 491215 um

The flow's reports at global route: setup +6.7 ps at the slow corner, hold
+15.0 ps at the fast one, 72 more hold buffers, and 545.0 ps of insertion
with 65.2 ps of skew, tiles counted at their clock pin plus the tile's
232.9 ps.

Detailed routing
----------------

The first pass of detailed routing took 36 minutes on 13 threads, the last
20 of them with one straggling region, and ended with 19,453 violations::

   Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5
   EOL             0   1018      0    298      0    117      0     15
   Metal Spacing  81    465      0   1311      0    222      0    238
   Recheck        17   2766      0   1865      0    530      0     73
   Short           0   1774     68    595     19    175     22    137
   eolKeepOut      0   5352      0    899      0    583      0     63

That is as many as the first route of top_first_pass.rst (19,263), although
this top carries about 5,800 fewer hold buffers, so the hold buffers were
not what crowded M2. Per placed cell the top has twice the tile's first-pass
violations (0.36 against 0.18). The second pass took 53 minutes and left
3,210 violations; the third had 2,870 at 30% when this record was written,
and the run ended with the session.

Global routing also showed where the clock nets crowd the die centre. The 32
register-file entry gates sit together near (199, 114) um, and each drives a
root buffer whose net reaches four branch buffers spread over the whole
register file (about 27 x 21 um), on M5 to M7 with the tree builder's
double-spacing rule. Those 32 root nets overlap, and the region held most
of the global-route cells left over capacity. The cause is not settled: the
same clock tree database, routed globally in a session of its own (4
threads, the platform's adjustments, no repair), reached no overflow at the
8th extra iteration both with and without the tree builder's rule.

What is left
------------

No GDS, extraction, IR check or sign-off of the top came from this session.
The shift simulation of the top after global route (scripts/scan_shift.sh on
5_1_grt.odb with the routed tile) flushed all 40 chains in the new order with
no mismatch. The next steps are the rest of detailed routing, the final
stage, the whole sign-off run and the project's own checks on the routed
top.
