Clock pin width and spacing at short edges (route_r14_top)
=========================================================

Two faults were found in the GDS of route_r13_top after its release, where
sign-off's drc check had passed:

- The core_clk pin was 0.128 um wide on M7, four times the layer's minimum
  width, which the design rule manual forbids (M6-M7 design rules, M7.W.3).
  The flow's deck flags its top edge at (7.504, 0.500) um. Sign-off's deck
  reads a fifth of a large die's 10-um windows (203 of the top's 1,014),
  and those of route_r13_top's runs did not cover the pin.
- The flow's deck leaves the manual's M1 to M3 spacing at short edges
  (M1-M3 design rules, S.2 to S.5) unchecked wherever a polygon also has a
  long edge, that is at every wire end.

Commit 7ccb73d draws the pin as wide as the clock trunk, 0.096 um, and
commit 0e53bb1 adds rules/short_edges.drc, which sign-off runs as an own
deck at both levels and make signoff over both whole dies
(scripts/short_edges.py). The record run did not finish: the top's ECO
stage left 526 routing violations, and the top was not signed off.

The runs
--------

The tile was built from an empty build/ by ``make tile-abstract`` at commit
1af0054, whose tile inputs are those of the later commits: the same stamps
as route_r13_top, and the same sign-off slacks (setup +29.5 ps, hold
+10.5 ps). ``SIGNOFF_RECORD=1 make signoff`` at commit 0e53bb1 then built
the top from synthesis on 4 to 13 threads and ran the tile's sign-off
beside it. The tile failed only drc, on the four own-deck rules below; with
the misses listed in signoff/pending (commit 33e6c2e) its sign-off was run
again, alone, and gave::

   OPEN  drc          4 of 8 items passed, 1515 s
   SIGNOFF OPEN mvu_tile (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top routed clean in the base flow: global route at 22.54% with no
overflow, detailed route from 10,428 violations to 0 in 5 passes (23 min
31 s on 13 threads). Global routing took the clock trunk's double-width
rule off the four tile branches to clear intermediate overflow::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_u_tile_0_net

(also for tiles 1 to 3). route_r13_top's global route ended at the same
22.54%; its log was not kept, so whether it did the same is not known.

The ECO stage
-------------

The ECO stage read the routed top at::

   [INFO FLW-9421] eco: before: corner slow setup -4.4 ps hold 18.9 ps
   [INFO FLW-9421] eco: before: corner fast setup 281.2 ps hold -13.7 ps

and changed 38 cells: 20 hold buffers (11 endpoints, the worst in
u_regport.hold_address and hold_wdata, 7 of the buffers at the west edge
beside the register port's pins), 4 buffers from repair_design, two leaf
clock buffer copies for clock slew with two leaf buffers moved, and
resized cells, five of them to a larger size (two AO32x2, an AO21x2, an
AND3x2 and an INVx2). Its routing of the 71 nets on those
cells went::

   [INFO DRT-0199]   Number of violations = 866.
   [ERROR DRT-1231] Pin u_loop.previous_cell\[12\]$_SDFF_PP0_/SE does not have access point
   [WARNING FLW-9417] eco: DRT-1231 on u_loop.previous_cell\[12\]$_SDFF_PP0_/SE in attempt 1: net net5405 loses its wires
   [INFO DRT-0199]   Number of violations = 1395.
   [INFO DRT-0199]   Number of violations = 561.
   [INFO DRT-0199]   Number of violations = 535.
   [INFO DRT-0199]   Number of violations = 526.

and stayed at 526 through the 30 iterations, and again after a round that
ripped up the 207 nets named in them (185 shorts, 168 end-of-line
keep-outs, 36 spacing, 30 cut spacing, 3 rect-only at the new clock pin's
top edge). The run was stopped in its second round. A second attempt
(commit 5df8662) routed every signal net again from its guide after the
DRT-1231: 10,891, 1,858, 1,450, 540, then 528 to the end (527 in its
report), on the same nets and places. The cause is therefore where the ECO's cells landed, not the
routing order, and commit 31255dc took the change back. Counting the
violations within 5 um of each changed cell (the ECO's placement written
out before its routing): 50 and 52 around the two AO32x2, 15 around the
AO21x2, 16 to 19 around the clock buffer copies and the moved leaf
buffers, and 4 to 5 around each of the west-edge hold buffers. Which of
these blocks the router was not found in the time.

The top therefore has no ECO database, no sign-off run and no hand-off
views; the own checks and flat timing were not run on it. The base flow's
GDS (variant base) carries the new clock pin and was measured.

Checks on the base GDS
----------------------

``signoff run signoff/mvu_top.toml -D variant=base --only drc --seed 78``
gave ``OPEN  drc  4 of 8 items passed`` (45 min on 8 jobs): the flow's deck
ran its 258 rules on 203 of the 1,014 windows with no marker beyond the
classes that stock blocks break, and one of those windows (window124)
holds the pin, whose M7 there is a single 0.096 x 2.368 um rectangle, pin
and trunk. The four failing items are the own deck's, as pending: M1.S.2
11,945, M1.S.4 6,407, M1.S.5 2,207 and M3.S.2 2,264 over the whole GDS,
each tile counted once.

scripts/short_edges.py over the whole top (the tile cell counted once, in
its own context):

=========  =====================  ===============  ==============
Rule       Top's own (gaps, nm)   One tile         Kit's cells
=========  =====================  ===============  ==============
M1.S.2     7,956 (18 to 24)       3,989            --
M1.S.4     4,096 (19 to 25)       2,614            2 (DHLx1, OAI22x1)
M1.S.5     1,657 (20 to 30)       549              1 (DHLx1)
M3.S.2     1,522 (21)             742              --
=========  =====================  ===============  ==============

The flow's own gcd design, built by the stock flow on asap7 in a scratch
folder (4 min 44 s), breaks the same four rules: 84, 19, 10 and 8 markers,
one of them inside the kit's OR5x1 cell. The classes are a stock block's,
which the requirements' DRC bar for ASAP7 accepts; the project lists them
as misses all the same, since the manual's rules are not met.

The router end-of-line rule (make ROUTER_EOL=1, runs/eol_r1_tile.rst) was
also built at the top on its own tile and this floorplan (eol_r1_top, at
the lowest priority beside these runs, stopped after the base flow's GDS):
global route 22.58%, no overflow; detailed route 10,738 to 0 in 8 passes
(48 min 29 s, sharing the machine); 3,621 markers over the whole top (top's
own 2,267, one tile 1,353, kit's cells 1), against 23,128.

Not run
-------

The top's ECO, sign-off, flat timing, own checks, abstract and hand-off, and
the flow's deck over the whole of either die (a trial on the tile alone had
not passed its front-end rules after 27 minutes and was stopped).
