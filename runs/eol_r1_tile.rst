Router end-of-line rule on M1 to M3 (eol_r1_tile)
=================================================

The first attempt at the spacing misses at short edges. ASAP7's design rule
manual (section 3.12, M1-M3 design rules) keeps an edge of 36 nm or less 25
nm from another wire's side (S.2) and 27 to 31 nm from another such edge
(S.3 to S.5). The kit's technology LEF gives the router 18 nm, and only for
ends under 25 nm that have a parallel edge near them, so the routed tile of
this session's build, which is the tile of route_r13_top again (same
stamps, same sign-off slacks: setup +29.5 ps, hold +10.5 ps), carries 7,886
markers of rules/short_edges.drc over its whole die (scripts/short_edges.py):

=========  =======  ==============  ====================================================
Rule       Markers  Gaps (nm)       Where (sampled markers)
=========  =======  ==============  ====================================================
M1.S.2     3,989    18 to 24        the router's M1 via pads on cell pins, 1 to 9 nm
                                    off the pin, facing the cell's next M1 shape
M1.S.4     2,606    19 to 28        the same, tip to tip
M1.S.5     549      18 to 30        the same; one lies inside the kit's cell
                                    AO31x2_ASAP7_75t_L
M3.S.2     742      21              M3 wires beside the 34-nm ends of the M3 pads of
                                    the supply via stacks (VIA23 1 x 3, VIA34 1 x 2)
=========  =======  ==============  ====================================================

Sign-off's own deck on the same GDS counts 2,366 of M1.S.4 where the
whole-die run counts 2,606; the other rules agree. The difference was not
traced.

The run
-------

The tile was built from an empty build folder with every stage as in the
stock build, but a technology LEF whose M1, M2 and M3 carry the rule
``SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0 ENDTOEND 0.031`` (M2 and M3 in
place of their stock end-of-line rule, M1 in addition to its rules). It
was made on a scratch branch whose flow/setup_libs.py wrote the copy;
flow/router_eol.py now writes the same rule lines, and ``make ROUTER_EOL=1
BUILD=<folder> tile-abstract`` repeats the run (the LEF differs only in its
first comment line). It ran beside the stock tile on 8 threads each, at
commit 0e53bb1 plus that change.

Results, both tiles read the same way:

================================  ==============  ==============
Figure                            Stock LEF       With the rule
================================  ==============  ==============
Markers of rules/short_edges.drc  7,886           1,360
Detailed routing                  7 passes, 0     7 passes, 0
                                  left, 38:17     left, 37:09
Routed wire, signal nets          135,215 um      133,996 um
Setup, sign-off (SS)              +29.5 ps        +34.3 ps
Hold, sign-off (FF)               +10.5 ps        +11.3 ps
Slew at SS                        no pin over     one pin over,
                                                  336.6 ps (320)
================================  ==============  ==============

The stock figures are the record run's tile sign-off (route_r14_top); those
with the rule are from ``signoff run signoff/mvu_tile.toml --only timing``
and scripts/short_edges.py on the experiment's GDS. The M3 markers are all
gone, and of M1 remain 584 of M1.S.2, 726 of M1.S.4 and 50 of M1.S.5.
Counting, for each remaining marker, the merged M1 polygons that its gap
touches: 1,088 lie within one polygon (a notch between a via pad and the
cell pin it lands on, at sampled markers), 38 between two polygons, and 234
touched none by that count and are not classified. The rule can't reach a
notch: the router treats an edge as an end of line only between two convex
corners.

The one slew miss is net _04504_, from an FAx1's SN output to an INVx1 5.7
um away: the router took 45.8 um of wire for it, against 24.1 um in the
stock tile, and FAx1 has no larger size.

The top was then built on this tile with the same rule, from synthesis to
the base flow's GDS (eol_r1_top, at the lowest priority beside route_r14_top,
stopped before its ECO stage): global route 22.58% with no overflow,
detailed route from 10,738 violations to 0 in 8 passes, and 3,621 markers
over the whole top (top's own 2,267, one tile 1,353, kit's cells 1) against
23,128 with the stock LEF (runs/route_r14_top.rst).

The rule is not in the build yet. The tile needs its slew miss mended (the
flow has no tile ECO stage), and the top's timing with the rule was not
read. This is the first of the attempts at these misses.
