views_r7_top: block views of route_r7_top against flat timing
=============================================================

The routed tile and top of run route_r7_top (tile route_r5) were read again
at the FF corner in the func mode: flat, with both netlists and their
parasitics as flat timing loads them, and at the top with the tile's fast
Liberty view as a macro. Every session read the files of the sign-off runs
of route_r7_top, which equal the flow's final databases and parasitics. The
aim was the 4.7 ps by which hold out of a tile read better through the view
than flat (+17.7 ps against +13.0 ps), which had been listed with its cause
unread.

Worst path out of a tile
------------------------

Both analyses give the same path, from u_tile_0's psum_data[51] register to
u_loop.u_reduce.capture_data[51]. All delays carry the 0.95 early derate.

.. list-table::
   :header-rows: 1

   * - Segment
     - Flat (ps)
     - View (ps)
     - View minus flat
   * - Top tree, core_clk to clock_branch_u_tile_0/A
     - 152.78
     - 152.78
     - 0.00
   * - Branch buffer (load 9.61 fF flat, 10.74 fF as a lumped macro pin)
     - 11.72
     - 12.50
     - +0.78
   * - Tile clock pin to tile output (flat: clock net 4.66, tile tree
       105.64, clock to QN 30.71, inverter, output buffer and net 18.27;
       view: top wire 1.01 and arc 162.24)
     - 159.28
     - 163.25
     - +3.97
   * - Top net to the capture D pin
     - 0.18
     - 0.09
     - -0.09
   * - Data arrival
     - 323.95
     - 328.62
     - +4.67
   * - Capture clock, uncertainty (+8.00), CRPR at clock_trunk_1/Y (-8.96)
     - same
     - same
     - 0.00
   * - Slack
     - +12.99
     - +17.66
     - +4.67

The whole difference is on the launch side, and 4.8 ps of it is the view's
table. The tile was timed alone as flow/common/abstract.tcl times it. At
loads of 1.44 and 2.88 fF the session read 170.78 ps (fall) for both, which
is the arrival at 5 fF, the constraints' own port load. With the SPEF read
again after set_load the same points read 165.71 and 167.93 ps. The timer
keeps the wire models that it reduced for the first load, so every table in
the three views of both levels held the 5 fF arrival at its two lowest
points (5.0 to 5.7 ps late at 1.44 fF and 2.8 to 3.3 ps at 2.88 fF in the
tile's fast view). At 5.76 fF and above the tables were 0.3 to 17 ps early,
which is pessimistic for hold in the fast view and optimistic for setup in
the slow one.

The rest of the 4.67 ps splits into the table's flat part below 2.88 fF
(the top loads the pin with 1.05 fF, +0.58 ps), the ideal clock edge at the
tile's clock pin while the view is written (the view has no clock slew
index, -1.53 ps) and the lumped pin capacitance at the branch buffer
(+0.78 ps). write_timing_model was also run with and without the derates of
the constraints: both views are identical, so the input arcs carry no
derate.

Fix
---

clocked_output_arcs reads the SPEF again (or, on a placed block, the
placement estimate) after each set_load (commit 3cfeb13). The fast view
written this way from route_r5 gives the same path +12.55 ps, and the 39 of
the worst 40 out-of-tile hold endpoints that both analyses list read from
-0.53 to +1.50 ps of flat timing (median -0.37 ps), where the old view read
+2.91 to +4.87 ps (median +4.41 ps).

The tile's views written at commit 3cfeb13 (from a layout identical to
route_r5) differ from route_r5's views as follows, over all 338
clock-to-output tables (new minus old, ps):

.. list-table::
   :header-rows: 1

   * - Load (fF)
     - Slow view
     - Fast view
   * - 1.44
     - -12.60 to -8.29
     - -5.66 to -4.48
   * - 2.88
     - -7.42 to -4.80
     - -3.30 to -2.59
   * - 5.76
     - +0.43 to +2.78
     - +0.29 to +1.66
   * - 11.52
     - +0.57 to +7.92
     - +0.45 to +4.43
   * - 23.04
     - +0.88 to +9.60
     - +0.79 to +5.81
   * - 46.08
     - +1.45 to +12.95
     - +1.44 to +8.53
   * - 92.16
     - +3.51 to +19.67
     - +3.46 to +17.25

.. list-table::
   :header-rows: 1

   * - Worst out-of-tile hold (FF, func)
     - Flat
     - Old fast view
     - Fast view re-timed
   * - psum_data[51] to capture_data[51]
     - +12.99 ps
     - +17.66 ps
     - +12.55 ps

The top's own views, written by the same procedure, had the same stale
points. Their clock ports also carried clock tree path arcs that match no
sink (slow view, core_clk rising 241.7 ps min and 251.1 ps max, falling
416.3 ps min above 269.9 ps max). Timed over every sink with each tile's own
arcs added at its clock pin, without derate, they read 392.1 to 484.1 ps
rising at SS and 250.2 to 327.2 ps at FF (commit 749087c). The earliest
sink at SS lies in u_tile_3 and the latest in u_tile_1.

Not run
-------

- The slow and typical views were not compared path by path with flat
  timing, and the shift mode was not read.
- capture_data[8] and capture_data[5] still read 1.2 and 1.5 ps better
  through the re-timed view than flat. The missing clock slew index and the
  lumped clock pin are the likely causes, but these two paths were not
  broken down.
- The cause of the stale load was read from the timer's behaviour, not from
  its source.
- Since the tile's views feed the top's flow and sign-off, the fix is judged
  by the build from an empty build/ at commit 3cfeb13, not on
  route_r7_top.
