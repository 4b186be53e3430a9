Run clock_balance_r8_top: each tile's clock spread in the top's balance
=======================================================================

An experiment on the top, started from the placed database of run
drt_load_r7c_top (the flow of commit f005ec2 from route_r6_top's global
placement), with the flow of commit 089de5c from the clock tree stage on
and the ECO stage of commit d4401fd. The tile views were those of route_r5
rewritten by flow/common/abstract.tcl of commit 71f0e03. It ran beside the
release build (route_r7_top) on 4 threads for the tree stage and 8 for
routing, so its run times are not the flow's. Folder:
/var/cache/burex-mvu/exp_r8 (scripts run.sh, route.sh and eco.sh there);
not committed, since the release build repeats every stage.

Why
---

Flat timing of experiment drt_load_r7_top, run on its routed database
with the tile's sign-off netlist and parasitics
(scripts/flat_timing.py --modes func), failed two ways:

======================  =================  ==================  ===========
Figure                  route_r6_top       drt_load_r7_top     Limit
======================  =================  ==================  ===========
Skew, all core_clk      98.9 ps            117.2 ps            100 ps
sinks, slow
Top sinks               409 to 462 ps      453 to 517 ps
Tile sinks              364 to 448 ps      400 to 485 ps
Hold, FF (func)         +3.8 ps            -1.8 ps             +5 ps
======================  =================  ==================  ===========

Both have one cause each:

- The balance (post_cts.tcl) placed each tile at its clock pin plus the
  view's max_clock_tree_path (232.9 ps), so the tiles' latest registers
  met the middle of the top's groups and their weight memories, which the
  tile clocks 40 to 90 ps early on purpose, stood 82 ps ahead of it. The
  skew over all sinks was then the tile's own spread plus half the top's.
- write_timing_model fills a view's clock-to-output tables with the
  latest arrival at each output (OpenSTA's MakeTimingModel takes the max
  path and always the max margin) and scales it by the driving cell's own
  load table. The fast view gave u_tile_0/psum_data[113] 183.8 ps at the
  top where the earliest arrival is 168.3 ps, and the top read +18.9 ps of
  hold on the path into u_loop.u_reduce.capture_data[113] where flat
  timing read +3.8 ps.

Changes
-------

1. abstract.tcl (commit 71f0e03) times every output again at each load of
   its table, with the port loaded by that capacitance and no derate, and
   writes the earliest arrival into the fast view and the latest into the
   slow and typical views. On route_r6_top's routed top the new fast view
   reads +3.83 ps on the path above, as flat timing does; the largest
   change to a table was 18.7 ps (fast) and 18.4 ps (slow).
2. clock_report.tcl (commit 089de5c): a tile's group holds its clock pin
   plus both min_clock_tree_path (150.4 ps) and max_clock_tree_path
   (232.9 ps), so its middle meets the middle of the top's groups; each
   tile branch gets two more balance pads.
3. eco.tcl (commit d4401fd): repair_timing -setup with a margin of 5 ps
   before the hold repair, because the final report of this run missed
   setup (below).

Results
-------

=========================  ===============================================
Stage                      Figures (flow's reports, slow corner for setup
                           and skew, fast for hold)
=========================  ===============================================
Clock tree                 skew 83.2 ps over every sink, tiles at both
                           ends (55.5 ps in drt_load_r7_top with tiles at
                           their latest only); 135 pads; 4,352 hold
                           buffers (4,471); setup +14.5 ps (+17.1)
Global route               no overflow; setup +3.5 ps, hold +20.0 ps,
                           skew 84.1 ps
Detailed route (8 threads  0 violations after 8 passes in 28 min 42 s:
beside other runs)         13,899, 1,587, 1,103, 37, 2, 2, 0 (passes of
                           11:15, 10:09, 4:41, 1:56, then under 30 s)
Final report               setup -10.4 ps, hold +7.9 ps, skew 83.7 ps,
                           insertion 528.0 ps, no slew or capacitance pin
                           over its limit (the ECO stage's count)
Flat timing, func          setup -10.4 ps slow, hold +11.5 ps fast; skew
                           86.9 ps, insertion 543.1 ps (top 456 to 515 ps,
                           tiles 460 to 543 ps): clock tree PASS, timing
                           FAIL on setup
ECO stage                  1 slew buffer (within the 10% margin), 2 cells
                           resized for setup, 8 nets routed again: pin
                           access 7 min 34 s, detailed routing 16 min 5 s
                           (77, 2, 1, 0 violations); setup +16.9 ps, hold
                           +7.9 ps
=========================  ===============================================

The setup miss of the final report is a clock gate's enable check:
u_core_reset_sync.second_stage to u_loop.g_stage[6].u_gate.u_icg/ENA, the
reset fan-out through five buffers (860 ps of data) to a gate clocked
180 ps ahead of the registers. Global routing's estimate read it 14 ps
better than the extracted wires.

Verdict: the skew target is met with 13 ps to spare and the flat hold
margin with 6.5 ps, with both changes in the base flow; the last setup
miss goes to the ECO stage, which routed it clean in 24 minutes. The
release build route_r7_top repeats all of it from synthesis.
