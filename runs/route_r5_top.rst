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

======================================  ==================  ============  ===============
Order of the core_clk chains            Failing endpoints   Hold buffers  Scan wiring (*)
======================================  ==================  ============  ===============
Location, at placement                  5,280               6,786         47 mm
Leaves from the latest to the earliest  1,238               1,117         111 mm
Flops in 25-ps windows of arrival       5,161               (stopped)     --
Leaves in the order of the tree         1,130               907           80 mm
======================================  ==================  ============  ===============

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
3,210 violations; the third had 2,870 at 30% when the first session ended.

The next session ran ``make top-final`` again with the flow's files
unchanged since commit 37d2e5c. The stamps restarted it at detailed routing
from the same global route, and the first two passes repeated the earlier
counts exactly (19,453 and 3,210). The router finished after its ninth pass
(iteration 8) with no violation, in 4 h 28 min on 13 threads (36 h 15 min
of CPU time)::

   Pass   Violations after   Elapsed   Threads busy (CPU / elapsed)
   0      19,453             39 min    11.3
   1       3,210             48 min    12.0
   2       2,256             46 min    10.7
   3         136             28 min     9.6
   4          25             19 min     3.3
   5          14             38 min     1.0
   6           2             17 min     1.0
   7           2              7 min     1.0
   8           0             23 min     ~1

Passes 5 to 8, 85 minutes, ran one worker at a time. The router's report
after pass 5 places every one of its 14 violations in a window of about
6 x 2 um at (193 to 200, 111 to 113) um: metal spacing on M3, M4 and M6
between the register-file entry clocks (u_regfile.g_entry[*].entry_clk and
their root nets clknet_0_*), supply rails and a balance pad's net
(clock_pad_136_net), and one short to VDD on M3. Routed wirelength is
398 mm (M2 82, M3 145, M4 80, M5 63, M6 13, M7 14 mm) with 587,769 vias.

Global routing also showed where the clock nets crowd the die centre. The 32
register-file entry gates sit together near (199, 114) um, and each drives a
root buffer whose net reaches four branch buffers spread over the whole
register file (about 27 x 21 um), on M5 to M7 with the tree builder's
double-spacing rule. Those 32 root nets overlap, and the region held most
of the global-route cells left over capacity. The cause is not settled: the
same clock tree database, routed globally in a session of its own (4
threads, the platform's adjustments, no repair), reached no overflow at the
8th extra iteration both with and without the tree builder's rule.

Balance pads at the register file (experiment)
----------------------------------------------

The balance loop after the tree (flow/mvu_top/post_cts.tcl) puts each clock
gate's pads, BUFx4 cells of 31.2 ps each, at the gate itself: 293 pads for
87 groups in this run. The 32 register-file entry gates sit together where
detailed routing stalled, so their pads stack there too. In the window of
190 to 203 x 109 to 116 um of the globally routed top, 531 cells stand on
91 um2: 30 ICGx5 entry gates, 31 BUFx8 root buffers of their trees, 104
BUFx4 (almost all pads), 62 scan flops and the rest logic.

flow/mvu_top/experiments/post_cts_shared_pads.tcl, which the flow does not
use, lets gates share one chain of pads. It was run on a copy of this
placed top (build/top_pad, CTS on the flow's 4 threads) while detailed
routing went on:

================================================  =====  =========  ========  ==============  ============
Pads shared by                                    Pads   Insertion  Skew      Hold endpoints  Hold buffers
================================================  =====  =========  ========  ==============  ============
none (the flow, run route_r5_top)                 293    569.2 ps   65.6 ps   1,130           907
gates and tiles on one net, same count            45     602.1 ps   103.3 ps  1,116           1,004
gates on one net, same count                      48     601.9 ps   103.2 ps  (stopped)       --
gates on one net, same count, same 10-um square   84     569.2 ps   66.5 ps   987             756
================================================  =====  =========  ========  ==============  ============

Insertion and skew are the flow's clock report after repair (before repair
for the stopped run), tiles counted at their pin plus 232.9 ps. A chain
shared by gates far apart puts its pad at their centre and adds long wires
below it: u_loop.g_stage[2]'s gate came 51 ps later than before, past the
595-ps limit. Shared within 10-um squares, the pads fall to 84, the window
above holds 450 cells with 9 BUFx4, setup after the tree is +16.7 ps (+18.5
in the flow) and 151 fewer hold buffers are needed. Its global route was
stopped at the ninth of its ten extra iterations to free the cores for the
sign-off run, so its overflow was not read; by then it had taken the
double-spacing rule off 7 of the entry trees' root nets (12 in the flow's
run). The pads are therefore only part of the crowding there: the 32 root
nets of the entry trees still overlap over the register file. Not adopted
yet; a change to the tree stage reruns the top's routing, about 4.5 hours.

Final stage and hand-off
------------------------

Fill, the final report with extracted parasitics at both corners and the
GDS took a few minutes (``make top-final``). The flow's final report::

   slow setup core_clk   +7.0 ps     fast hold core_clk   -0.9 ps
   slow setup reg_clk    +5027.9 ps  fast hold reg_clk    +14.5 ps
   insertion 492.3 ps, skew 72.4 ps over every core_clk sink, tiles at
   their clock pin plus 232.9 ps (6_final_clock_tree.txt)

Insertion fell from 545 ps at global route to 492 ps once the routed clock
wires were extracted. The top has 53,905 standard cells (42,426 RVT and
11,479 LVT, no SLVT; scripts/vt_report.py), 4 memories and the 4 tiles.
``make handoff`` then wrote the top's LEF and its slow, typical and fast
Liberty, one corner a session, and copied both levels' GDS, netlist, SPEF,
views and SDC to build/handoff. The routed top is in route_r5_top.png.

Sign-off of the routed top
--------------------------

``SIGNOFF_RECORD=1 make signoff`` on commit 48ce9c8 ran the tile's and the
top's sign-off runs side by side with the own checks. The tile gave
SIGNOFF PASS again (27 passed). The top's run read every check but drc: the
deck had read 88 of the top's 208 windows, at about 2.7 windows a minute on
8 jobs, when the run was stopped to land this state, so it has no verdict. Its lines, as
the tool printed them, with the pending reasons cut::

   PASS  lock, size, design, coverage, bench, mutants
   OPEN  electrical   4 of 13 items passed
         fail slew/func/SS: 77 pins over; worst _76617_/B1 1.399 ns (at most 0.32)
         fail capacitance/shift/SS: 1 pins over; worst _51371_/Y 76.93 fF (at most 46.08)
   OPEN  slack        40 of 42 items passed
         fail hold/func/FF: -0.000905 ns (at least 0),
           u_output_if.g_entry[12].entry[2]$_DFF_P_/QN to
           u_regfile.g_entry[3].entry[8]$_SDFF_PN0_/SI; 1 of 15168 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 88.183 ps (at most 60),
           u_loop.g_stage[2].tag[1]$_DFF_P_/CLK; 18 of 7190 pins over
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.2323 % (at most 2.5), 22.6 mV at u_loop.u_cell_memory.u_macro (227.686, 186.72)
         fail drop/VSS: 2.8631 % (at most 2.5), 20 mV at u_loop.u_cell_memory.u_macro (227.686, 186.72)

The same lines stand in the shift mode. antenna, placement, grid,
structure, parasitics, corners, equiv, crossings, exceptions, constrained,
sdc, macros, gatesim, power, routing, rtl and lvs each failed on one item
only, "nothing fails under the pending row ...: remove the row": the rows
written for the unrouted top. Those rows are removed, and the four checks
above have rows of their own in signoff/pending.

The slew misses have one main cause. The flow's final report lists 79
pins over the limit: 49 on net _11850_, which a NAND2x1 (_51371_) of scan_mode
and a buffered net (net6248) drives to 48 AO32 inputs spread over 173 um of
the spine, and 5 on the scan_mode port's own net. The flow
holds scan_mode at 0 (flow.sdc), so both nets are constant to the
resizer and it never buffered them; they were over the limit from
placement on (54 pins in 3_detailed_place.rpt). 16 more are on the outputs
of two flops (u_loop.u_reduce.handout_index[1] and column_part[145]), not
yet read. The IR drop is worst at the cell memory in the north of the
spine; its cause is not read yet.

Flat timing of the routed top with the four tiles' netlists and SPEFs
(scripts/flat_timing.py, 6 threads, run on its own beside the sign-off
runs from their layout/final.v and parasitics, since ``make signoff`` runs
it only after the top's run)::

   Mode    Corner    Setup ps   Hold ps  Unconstrained   Unannotated
   func    slow           7.0       6.5              0             0  pass
   func    fast         270.4      -0.9              0             0  FAIL
   shift   slow         509.6       6.5              1             0  FAIL
   shift   fast         937.6      -0.9              1             0  FAIL

   func    slow    core_clk    16016    398.3      492.3    94.0  pass
   func    slow    reg_clk        87    167.7      188.3    20.6  pass

The hold miss is sign-off's. The unconstrained endpoint in the shift mode is
u_sequencer.tile_reset_n[0]$_DFF_P_/D, probably reached from core_rst_n
through the reset bypass, which shift.sdc bounds only by set_max_delay from
the port; not confirmed. Insertion and skew over all 16,016 core_clk sinks,
tiles included, are within the 595 and 100 ps limits.

The scan shift simulation of the routed top (scripts/scan_shift.sh on
6_final.odb with the routed tile) flushed all 40 chains with every flop
seen in place and no mismatch (524 s), and the routed tile's 8 chains
passed too. The Vt report, the floorplan check, the four-state reset
simulation and the three self-tests passed.

Whole sign-off run in make signoff
----------------------------------

``SIGNOFF_RECORD=1 make signoff`` on commit c66c9ce, with the flat-timing
change of commit d82fde7 (scan flops' D pins left out of the shift-mode
unconstrained count), ran end to end on the cached build: every stage was
up to date, and scripts/signoff.sh ran the tile's and the top's sign-off
runs side by side with the own checks, then flat timing. It ended with 9
steps passed and 2 failed (top-signoff, flat-timing).

- Tile: SIGNOFF PASS, 27 passed (1,600 s).
- Top: SIGNOFF FAIL, 23 passed (4,414 s; drc alone 4,394 s into the run,
  208 windows on 8 jobs)::

     OPEN  electrical   4 of 13 items passed
     OPEN  slack        40 of 42 items passed
     OPEN  clocks       14 of 16 items passed
     OPEN  ir           0 of 2 items passed
     OPEN  drc          3 of 5 items passed
             fail rule/M6.W.3: 6 of 'M6 vertical width may not be an even integer
               multiple of its minimum width' at (198.75, 115.79) ... and 3 more
             fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer
               multiple of its minimum width' at (189.46, 123.38), (189.46, 123.63)
             note: the deck ran on 208 of the die's 1040 windows
     OPEN  levels       0 of 1 items passed
             fail mvu_tile: no run of its own has judged this GDS
     FAIL  record       0 of 1 items passed
             fail pending/*: nothing fails under the pending row mvu_top:record

  electrical, slack, clocks and ir repeat the misses above. drc is new:
  the deck refuses a line end whose width is an even multiple of the
  layer's minimum, and the clock trunk's non-default rule (clock_tree.tcl)
  draws M6 and M7 at twice the minimum (64 nm), so the trunk's line ends
  near the die centre fail. The other deck rules that the run judged
  passed. levels failed because the two runs went side by side: the tile's
  run had not written its verdict when the top's run looked, and the same
  check alone (``--only levels``, after the tile's run) passed;
  scripts/signoff.sh now runs the tile's sign-off first. The record row
  was removed, since the run finished.
- Own checks: scan shift of the tile (8 chains) and the top (40 chains),
  Vt report, floorplan check, four-state reset simulation and the three
  self-tests passed. Flat timing failed on the hold path alone::

     Mode    Corner    Setup ps   Hold ps  Unconstrained   Unannotated
     func    slow           7.0       6.5              0             0  pass
     func    fast         270.4      -0.9              0             0  FAIL
     shift   slow         509.6       6.5              0             0  pass
     shift   fast         937.6      -0.9              0             0  FAIL

  The shift-mode endpoint u_sequencer.tile_reset_n[0]/D is no longer
  counted: synthesis merged the four tile reset flops into it, its D comes
  only from core_rst_n through the reset bypass, and with SE held at 1 the
  scan flop captures SI, so the D pin has an arrival and no check.

What is left
------------

The misses above want an ECO stage on the routed top:
buffers on the scan_mode nets and the two flop outputs with scan_mode free
for repair_design, the 0.9-ps hold path, and the clock slew at the
u_loop.g_stage[2] leaves, the trunk's width, and a stronger grid or more
source points at the cell memory for the IR drop.
