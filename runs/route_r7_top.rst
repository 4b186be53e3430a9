Top route, seventh revision: the release build
==============================================

Run route_r7_top is the top built from an empty build/ by
``SIGNOFF_RECORD=1 make signoff`` at commit d4401fd, started at 18:42 UTC on
21 December 2026 on 15 cores. Its base flow carries the routing-load changes
of run drt_load_r7_top (commit ee2b413), port buffers halfway to a tile pin
(f005ec2), the new clock-to-output tables of the block views (71f0e03) and
each tile's clock spread in the top's balance (089de5c), all described in
runs/drt_load_r7_top.rst and runs/clock_balance_r8_top.rst. The same run
rebuilt the tile: its netlist and DEF are those of route_r5, byte for byte.

Build from an empty build/
--------------------------

=================================  ============  ========
Stage                              Ended (UTC)   Time
=================================  ============  ========
Library set                        18:42         under 1 min
Tile synthesis to placement        18:55         13 min
Tile clock tree                    18:58         3 min
Tile routing                       19:39         40 min
Tile GDS and views                 19:43         4 min
Tile sign-off (beside the top)     20:01         17 min 34 s
Top synthesis and floorplan        19:47         4 min
Top placement                      20:02         15 min
Top clock tree                     20:10         8 min
Top global route                   20:20         10 min
Top detailed route                 20:51         30 min
Top final report and GDS           20:58         8 min
Top ECO stage (no change)          21:11         13 min
=================================  ============  ========

The routed and ECO-checked top stood 2 h 29 min after the start.

Its top sign-off was stopped after 12 minutes, when its electrical check
had failed on a pending row under which nothing failed any more (the
port-buffer slew pins of route_r6_top are gone), and flat timing, run on
its sign-off netlist and parasitics, had read setup -4.5 ps at SS.

Base flow
---------

==========================  ==============================================
Stage                       Flow's figures (setup at SS, hold at FF)
==========================  ==============================================
Placement                   358 port buffers beside their ports, 64 of
                            them halfway to a tile pin
Clock tree                  skew 83.0 ps over every sink, tiles at both
                            ends; 150 balance pads; 4,210 hold buffers;
                            setup +10.4 ps, hold +17.3 ps
Global route                no overflow (21.4% of the resources);
                            setup +7.5 ps, hold +20.0 ps, skew 83.6 ps
Detailed route, 13 threads  0 violations after 8 passes in 26 min 2 s:
                            14,617, 1,659, 1,082, 22, 3, 2, 2, 0 (7:49,
                            9:24, 5:34, 2:15, then under 40 s each);
                            peak 12.5 GB
Final report                setup +13.5 ps, hold +11.6 ps, skew 84.8 ps,
                            insertion 522.5 ps; worst clock slew at TT
                            48.3 ps
==========================  ==============================================

Flat timing of the base top with its tiles read setup -4.5 ps at SS on
in_valid to u_input_if.entry_data[0][44], where sign-off read +17.7 ps.
Both count the input's 500-ps budget from the mean clock arrival at the
registers, but flat timing sees the tiles' 12,000 registers as well, and
with each tile's spread now centred on the top's groups the tiles stand
later than the top's own registers (tiles 460 to 543 ps, top 456 to 515
ps in clock_balance_r8_top), so the flat reference was 22 ps later. The
ECO stage's setup margin went from 5 to 30 ps (commit 6cf1d0e); its first
run then stopped with signal 11 in the resizer's buffer-removal move
(Resizer::stitchTrees), which the stage now skips (commit 8e5930b).

ECO stage
---------

repair_timing -setup resized 11 cells (10 by Vt swap) on 18 endpoints and
took the top's worst setup from +13.5 to +30.6 ps; hold and slew needed
nothing. 17 nets were routed again: pin access 3 min 37 s, detailed
routing 9 min 4 s (197, 6, 1, 0 violations). The stage took 24 min 32 s
with its final report and GDS: setup +30.5 ps, hold +11.6 ps, skew
84.8 ps, insertion 522.6 ps.

Sign-off
--------

``SIGNOFF_RECORD=1 make signoff`` at commit 8e5930b, on the build above
with the ECO stage run again, took 73 min 11 s (ECO stage 24 min 32 s,
tile sign-off beside it, top sign-off 40 min, own checks beside it, flat
timing 8 min 43 s):

    SIGNOFF PASS mvu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS, CLOCK TREE PASS
    12 passed, 0 failed

==========================  ==================  ==================
Figure                      route_r6_top        route_r7_top
==========================  ==================  ==================
Verdict, top                SIGNOFF OPEN        SIGNOFF PASS
Slew pins over 320 ps       3                   0
Setup, SS (sign-off)        +14.2 ps            +36.5 ps
Hold, FF (sign-off)         +14.1 ps            +11.6 ps
Setup, SS (flat)            +14.2 ps            +12.5 ps
Hold, FF (flat)             +3.8 ps             +11.5 ps
Insertion (flat, SS)        462.5 ps            537.6 ps
Skew over 16,016 sinks      98.9 ps             84.0 ps
IR drop, VDD and VSS        1.92%, 1.84%        1.92%, 1.84%
Power                       271.69 mW           271.81 mW
Standard cells              57,596              57,304
Detailed routing            3 h 42 min          26 min 2 s
==========================  ==================  ==================

The hold margin out of the tiles now reads the same at the top and flat,
since the tile's fast view holds the earliest clock-to-output arrival.
Flat timing's setup (+12.5 ps on in_data[38]) stays below sign-off's
(+36.5 ps) by the port budget reference above. The scan shift simulation
flushed all 40 chains of the top and the tile's 8; the Vt report counts no
SLVT cell (runs/route_r7_top_vt.txt); runs/route_r7_top_flat.txt holds
flat timing's tables. The drc check ran the kit's deck on 208 of the die's
1,040 windows, as sign-off draws them.

Release
-------

``signoff run signoff/mvu_top.toml --release`` on the same top, after the
record above was committed (commit aa51111), took 42 min on 12 cores:

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mvu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile passed the same bars at commit d4401fd and again at the release
commit 7b2acbf (29 passed, its record check 16 of 16 each time). The
release commit is tagged v1.0; make handoff at it wrote 62 files and
MANIFEST.tsv in 11 min 47 s.

Not run or not met
------------------

- The build from an empty build/ was not repeated after commits 6cf1d0e
  and 8e5930b changed the ECO stage, so no single run from an empty build/
  shows SIGNOFF PASS. By the stage times above, such a run takes about
  2 h 29 min to the routed top, 25 min for the ECO stage, 40 min for the
  top's sign-off and 9 min for flat timing: about 3 h 45 min, inside the
  6-hour target, but measured in two runs.
- The top's views (make top-abstract) give the core_clk clock tree path
  arcs a min above the max (SS min fall 416 ps, max 270 ps), as
  write_timing_model wrote them; the integration notes tell you to time the
  clock from the netlists and SPEF. flow/mvu_top/abstract.tcl replaces these
  arcs from run route_r9_top on (runs/route_r9_top.rst).
