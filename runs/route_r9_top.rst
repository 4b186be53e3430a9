Top route, ninth revision: one make signoff from an empty build/
================================================================

Run route_r9_top is both levels built and signed off by one
``SIGNOFF_RECORD=1 make signoff`` from an empty build/ at commit be27e83,
started at 12:44:56 UTC on 22 December 2026 on a 15-core machine (48 GB).
The flow is that of commit 3cfeb13: route_r7_top's flow with the block views
whose clock-to-output tables are timed again after each output load
(runs/views_r7_top.rst), so this is the first top placed, routed and
repaired on the re-timed tile views. Commits after 3cfeb13 up to be27e83
change records only. The same run rebuilt the tile; its sign-off figures are
route_r5's, unchanged in runs/signoff.csv.

The run ended with exit status 0 after 1 h 26 min 43 s (5,203 s):

    SIGNOFF PASS mvu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat: FLAT TIMING PASS, CLOCK TREE PASS
    signoff: failed steps: none
    12 passed, 0 failed

The stage times below are about a third of route_r7_top's. The machine was
replaced between the two runs; the earlier one's processor was not recorded,
so the cause of the difference is not known. The results do not depend
on it: the top's detailed routing passes left the same violation counts
(14,264, 1,643, 1,117, 17, 4, 4, 0) as a run of commit 3cfeb13 on the
earlier machine, which that machine's shutdown cut off before its ECO
stage, and the tile's sign-off figures equal route_r5's.

Build from an empty build/
--------------------------

=================================  ============  ==========
Stage                              Ended (UTC)   Time
=================================  ============  ==========
Library set                        12:45         under 1 min
Tile synthesis to placement        12:49         4 min
Tile clock tree                    12:50         1 min
Tile routing                       13:04         14 min
Tile GDS and views                 13:08         4 min
Tile sign-off (beside the top)     13:15         7 min 24 s
Top synthesis and floorplan        13:09         2 min
Top placement                      13:16         6 min
Top clock tree                     13:20         4 min
Top global route                   13:25         5 min
Top detailed route                 13:36         10 min
Top final report and GDS           13:40         4 min
Top ECO stage                      13:51         11 min 27 s
Own checks (beside sign-off)       13:58         6 min 31 s
Top sign-off                       14:07         15 min 19 s
Flat timing                        14:12         4 min 50 s
=================================  ============  ==========

The own checks are the scan shift simulations, the Vt report, the
floorplan check, the four-state reset simulation and the self-tests; flat
timing follows both sign-off runs. The times come from the logs'
modification times and from the step times in build/owncheck/logs
(``*.seconds``). The tile's views were written one
corner a session (abstract_slow, abstract_typical, abstract_fast).

Base flow
---------

==========================  ==============================================
Stage                       Flow's figures (setup at SS, hold at FF)
==========================  ==============================================
Clock tree                  skew 83.0 ps over 7,116 core_clk sinks; 129
                            balance pads; 18 leaves split; 4,206 hold
                            buffers; setup +18.3 ps, hold +16.9 ps
Global route                no overflow (21.45% of the resources); 95 hold
                            buffers; setup +9.6 ps, hold +20.0 ps, skew
                            84.1 ps
Detailed route, 13 threads  0 violations after 7 passes in 8 min 21 s:
                            14,264, 1,643, 1,117, 17, 4, 4, 0 (2:39, 2:39,
                            2:07, 0:39, then under 10 s each); peak
                            11.8 GB
Final report                setup +21.8 ps, hold +6.6 ps, skew 89.2 ps,
                            insertion 521.2 ps; worst clock slew at TT
                            48.4 ps
==========================  ==============================================

ECO stage
---------

The stage found no leaf clock net over 50 ps at TT and no slew, capacitance
or fanout violation in either scan_mode setting. repair_design at its 10%
margin inserted 3 buffers on 2 nets; repair_timing -setup resized 3 cells
(all by Vt swap) on the 2 endpoints under its 30-ps margin and took the
worst setup from +21.8 to +35.5 ps; hold (+6.6 ps, above its 5-ps margin)
needed nothing. 11 nets were routed again, with 106, 8, 1 and 0 violations
in 3 min 37 s of detailed routing. After the stage: setup +35.5 ps, hold
+6.6 ps, skew 89.2 ps, insertion 521.2 ps.

Sign-off
--------

==========================  ==================  ==================
Figure                      route_r7_top        route_r9_top
==========================  ==================  ==================
Verdict, mvu_tile           SIGNOFF PASS        SIGNOFF PASS
Verdict, mvu_top            SIGNOFF PASS        SIGNOFF PASS
Setup, SS (sign-off)        +36.5 ps            +40.1 ps
Hold, FF (sign-off)         +11.6 ps            +6.6 ps
Setup, SS (flat)            +12.5 ps            +19.4 ps
Hold, FF (flat)             +11.5 ps            +6.6 ps
Insertion (flat, SS)        537.6 ps            533.4 ps
Skew over 16,016 sinks      84.0 ps             85.6 ps
Clock slew at TT            48.3 ps             48.4 ps
IR drop, VDD and VSS        1.92%, 1.84%        1.92%, 1.84%
Power                       271.81 mW           271.73 mW
Standard cells              57,304              57,078
Wire length                 400,619 um          400,694 um
Detailed routing            26 min 2 s          8 min 21 s
From an empty build/        two runs, about     1 h 26 min 43 s,
                            3 h 45 min          one run
==========================  ==================  ==================

The worst hold at FF, in sign-off and flat alike, is inside the top's loop
pipeline: u_loop.last_row_mask[3] to u_loop.g_stage[1].tag[3] at +6.6 ps
(the flow's report names u_loop.u_reduce.unit_number[3] to
u_loop.g_stage[1].tag[7], also +6.6 ps). It is 1.6 ps above the project's
+5 ps closure margin and 5 ps below route_r7_top's. The flow read +16.9 ps
after the tree's hold repair and +20.0 ps at global route; the loss came
with the routed wires, and the ECO stage repairs hold only below its 5-ps
margin. In sign-off's FF report the capture clock reaches
u_loop.g_stage[1].tag[3] through the leaf buffer clkbuf_leaf_45 of
u_loop.g_row[0].u_dequant.product_clk, whose stage reads 75.1 ps (the
tree's other stages below the taps, on both clock paths, 15 to 25 ps), on a net
from clkbuf_2_0__f of that clock, which carries 48.1 fF; the data path
holds four hold buffers that make up for the late capture.

Flat timing's setup (+19.4 ps) stays below sign-off's (+40.1 ps) by the
port budget reference of route_r7_top's record. The scan shift simulation
flushed all 40 chains of the top and the tile's 8; the Vt report counts no
SLVT cell (runs/route_r9_top_vt.txt); runs/route_r9_top_flat.txt holds flat
timing's tables, and runs/route_r9_top_gds.png the routed GDS. The drc check
ran the kit's deck on 208 of the die's 1,040 windows, as sign-off draws
them. runs/signoff.csv holds this run's figures (SIGNOFF_RECORD=1).

Release and hand-off
--------------------

``SIGNOFF_RELEASE=1 make signoff`` at commit 840359b, after the record
above was committed, found every stage up to date and ran both sign-off runs
under the release bars, the own checks and flat timing again in 28 min 11 s
(exit status 0):

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mvu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mvu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    12 passed, 0 failed

Flat timing read the same figures as above. ``make handoff RUN=route_r9_top``
wrote 62 files and MANIFEST.tsv in 10 min 27 s, with the top's views from
flow/mvu_top/abstract.tcl, one corner a session. Their clock tree path arcs,
timed over every sink with the tiles' own insertion added at their clock
pins, now run from the earliest to the latest sink:

==============  =======================  =======================
Corner          core_clk, rise (fall)    reg_clk, rise (fall)
==============  =======================  =======================
SS              384.6 to 480.0 ps        155.5 to 179.9 ps
                (405.3 to 518.5)         (166.1 to 191.3)
TT              298.2 to 380.5 ps        124.7 to 146.6 ps
                (315.4 to 406.8)         (133.8 to 157.6)
FF              247.5 to 324.2 ps        106.0 to 125.9 ps
                (260.6 to 346.3)         (114.0 to 136.0)
==============  =======================  =======================

The earliest core_clk sink is a top register at SS and TT
(u_output_if.g_entry[1].entry[14]) and at FF
(u_loop.g_row[2].u_dequant.product_sum[25]); the latest is u_tile_1's clock
pin plus that tile's own latest sink. write_timing_model's max arcs for
core_clk, which the abstract replaces, were 247.1 ps at SS, 197.6 ps at TT
and 168.7 ps at FF, below the min. The arcs carry no derate, so flat timing's
figures, derated by 5%, lie above them.

CI
--

.ci/run on a clean clone of commit 83ef7bc, with an empty HOME, ended with
"15 passed, 0 failed" in 11 min 5 s. The commits after it change documents
only.

Not run or not met
------------------

- The paths out of a tile were not compared path by path between the
  re-timed fast view and flat timing on this top; runs/views_r7_top.rst did
  so on route_r7_top.
- The loss of hold margin between global route and the routed top was not
  measured net by net; only the worst path was read, as above.
