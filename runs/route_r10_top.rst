Top route, tenth revision: the release 1.2 candidate from an empty build/
=========================================================================

Run route_r10_top is both levels built and signed off by one
``SIGNOFF_RECORD=1 make signoff`` from an empty build/ at commit c596ca7,
started at 23:29:58 UTC on 22 December 2026 on the 15-core machine. The top
has the half-rate loop pipeline, the 50.49-um spine, clock gate copies at
100 um, hold repair by path class, the ECO stage's hold margin of 12 ps and
the top's M7 straps every 5.4 um (runs/area_r10_top.rst). The tile is
route_r5's, rebuilt with its sign-off figures unchanged except for the bench
figures and the timed endpoints of shift mode.

The run ended with exit status 1 after 1 h 31 min 35 s:

    SIGNOFF PASS mvu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat: FLAT TIMING PASS, CLOCK TREE FAIL
    signoff: failed steps: flat-timing
    11 passed, 1 failed

Both levels are signed off by the signoff command, and every own check but
the flat clock tree check passes. That check reads 102.5 ps of skew over the
15,162 core_clk sinks at SS, against the specification's 100 ps, so the
release bars are not met and release 1.1 stays the release.

Stages
------

==============================  ============  ==============================
Step                            Time          Result
==============================  ============  ==============================
Tile, synthesis to views        about 26 min  as route_r5
Tile sign-off                   8 min 32 s    SIGNOFF PASS (28)
Top, synthesis to ECO           42 min 41 s   see below
Top sign-off                    16 min 58 s   SIGNOFF PASS (29)
Scan shift, top                 3 min 24 s    40 chains flushed
Flat timing                     5 min 23 s    timing pass, clock tree fail
==============================  ============  ==============================

Global route ended with no overflow at 22.73% of the resources (M7 at 11.6%
after the denser straps took 9% of its tracks). Detailed routing on 13
threads took 8 min 49 s and 7 passes, with 6,361, 1,093, 767, 16, 2, 2 and
0 violations (2:57, 3:04, 1:42, 0:45, then under 15 s each). The final
report read setup +23.6 ps and hold +6.3 ps. The ECO stage split one leaf
clock net over 50 ps at TT, found no slew, capacitance or fanout violation
(repair_design skipped), changed 29 cells for setup and hold, routed 55
nets again with no violation, and left setup +35.6 ps and hold +11.2 ps:

    [INFO FLW-9412] eco: detailed routing left no violation
    [INFO FLW-9409] eco: done: 1 clock nets split, 29 cells changed

Sign-off and flat timing
------------------------

==============================  ==================  ==================
Figure                          route_r9_top (1.1)  route_r10_top
==============================  ==================  ==================
Verdict, mvu_tile               SIGNOFF PASS        SIGNOFF PASS
Verdict, mvu_top                SIGNOFF PASS        SIGNOFF PASS
Setup, SS (sign-off)            +40.1 ps            +36.3 ps
Hold, FF (sign-off)             +6.6 ps             +11.2 ps
Setup, SS (flat)                +19.4 ps            +13.9 ps
Hold, FF (flat, both modes)     +6.6 ps             +11.2 ps
Insertion (flat, SS)            533.4 ps            500.9 ps
Skew over all sinks (flat, SS)  85.6 ps (16,016)    102.5 ps (15,162)
Clock slew at TT                48.4 ps             38.5 ps
Slew at SS                      278.8 ps            312.0 ps (limit 320)
IR drop, VDD and VSS            1.92%, 1.84%        1.45%, 1.14%
Power, engine (workload, TT)    271.73 mW           271.69 mW
Power, top's own logic          about 7.25 mW       7.32 mW
Top's own cells, routed         57,078              42,061
Their area                      7,545.72 um2        5,854.02 um2
Die area                        100,093 um2         95,650 um2 (1.51:1)
Wire length                     400,694 um          341,460 um
Detailed routing                8 min 21 s          8 min 49 s
From an empty build/            1 h 26 min 43 s     1 h 31 min 35 s
==============================  ==================  ==================

The top's own logic power is the sum of sign-off's per-instance power over
the top's standard cells (power/instances.tsv, 7.32 mW), beside 12.63 mW in
its four memories. The engine's power counts each tile at 60.69 mW.

The worst setup at sign-off is u_loop.u_reduce.leftover_count[0] to the
scale buffer's head clock gate enable (+36.3 ps), and the worst hold
u_loop.g_stage[12].tag[6] to the scan input of u_loop.g_stage[5].tag[11]
(+11.2 ps at FF, a scan link). Flat setup reads +13.9 ps, above the 10-ps
floor. The worst slew at SS (312 ps at _57747_/B2) lies within 10% of the
320-ps limit, which the ECO stage no longer buffers unless a limit is
missed (runs/area_r10_top.rst, "ECO routing").

Clock skew
----------

Flat timing's clock tree report (build/owncheck/flat/clock_tree.txt)::

    func    slow    core_clk    15162    398.4      500.9   102.5  FAIL
                          latest u_tile_1/g_row[4].u_row.partial_sum[68]$_DFF_P_/CLK, earliest u_sequencer.chunk[0]$_SDFFE_PP0P_/CLK
                          top 398 to 473, u_tile_0 416 to 498, u_tile_1 419 to 501, u_tile_2 416 to 498, u_tile_3 419 to 500

In route_r9_top the top's sinks lay at 451 to 521 ps and the tiles' at 448
to 533 ps. The smaller top now sits about 50 ps earlier against tiles that moved
by 32 ps, and 48 of its sinks, all in the sequencer and the vector buffer,
lie more than 100 ps before the latest tile sink (247 more than 95 ps
before it). The flow's own clock report of the same top reads 87.3 ps of
skew and 485.8 ps of insertion, because it adds each tile's insertion from
its view without the 5% late derate, 15 ps short of the latest tile sink
that flat timing finds. The tree was therefore balanced to a spread that
flat timing reads 15 ps wider. All 247 top sinks more than 95 ps before the
latest tile sink hang on 26 leaves of the register tap's tree, the tree of
the registers without a clock gate. The fix, not made in this run, is to
balance the top's tree against the derated tile insertion (the register
tap about 10 ps later), or to delay those leaves in the ECO stage, and then
to repeat this run.

Shift-mode scan_en
------------------

scan_en is now timed in shift mode from its pin against the 4.0-ns budget.
A session of sign-off's netlist, parasitics and shift constraints
(report_checks from scan_en, not committed) reads 6,435 endpoints at SS and
6,431 at FF, none violated. The tile pins read +1,552.6 ps at SS against
their 6-ns bound (u_tile_0, the worst), and the worst register endpoint
+4,481.4 ps. The worst hold is +31.6 ps at FF, on the scan enable of
u_loop.g_slot[1].u_dequant.product_sum[23]. In route_r9_top 37 such pins of
one dequantizer missed hold by up to 23.7 ps at FF, and the tile pins missed
their bound by 620 ps, before the flow timed scan_en.

Ports
-----

The same kind of session in func mode reads the worst port slacks: setup at
SS of +38.1 ps from out_ready, +49.7 ps from in_valid and +74.0 ps from
in_data, and +108.2 ps to scan_out, +127.1 ps to out_data; hold at FF of
+17.1 ps from scan_in, +22.4 ps from in_data and +48.0 ps to scan_out. The
integration notes keep release 1.1's port table until 1.2 is released.

Views against flat timing
-------------------------

scripts/compare_views.py compared the top timed on the tile views with flat
timing, endpoint by endpoint, for the slow and fast views in both modes
(runs/route_r10_top_views.txt). Out of a tile the views read within -5.1
and +3.3 ps of flat setup and -0.8 and +2.3 ps of flat hold. Into a tile
they are optimistic: setup by +25.3 to +57.8 ps on all 324 tile inputs,
because a view gives each input one setup figure with neither the input's
slew nor the derate, and hold by up to +8.1 ps, with flat hold into the
tiles at +15.6 ps at worst. Shift mode reads as func on every tile path.
The script's own verdict is VIEWS CHECK FAIL, for one reason only: the four
tile scan_en pins, which shift mode bounds with set_max_delay, appear as
hold endpoints in flat timing and not through the views, which are written
in func mode and carry no check on that pin. Port paths differ by the
shift of the budget reference (+24.8 ps at SS, +21.5 ps at FF).

Layout
------

.. image:: route_r10_top_floorplan.png

The floorplan picture of the routed top (make top-picture): four tiles and
their memories, the 50.49-um spine with its logic and four memories, and the
mid channel.

CI
--

.ci/run on a clean clone of commit 268b032 with an empty HOME: 15 steps
passed, 0 failed, in 12 min 0 s. Later commits change documents only.

Not done in this run
--------------------

- ``SIGNOFF_RELEASE=1 make signoff`` and ``make handoff`` were not run,
  since the record run's own checks did not all pass.
- The integration notes' outline, pin, grid and bump tables were printed for
  this run (runs/route_r10_top_integration.txt) but not put in the notes,
  which describe the release.
