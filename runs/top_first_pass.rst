Top clock tree and routing, first pass
======================================

The first clock tree, global route and detailed route of mvu_top, with the
flow of flow/mvu_top (clock_tree.tcl, post_cts.tcl and the stage hooks) on
4 threads, outside the make stamps (``make do-top-cts do-top-grt
do-top-route TOP=...`` on a copy of the placed top). Each run started from
the database of the stage before it. Insertion and skew are read late at
the slow corner, with the 5% derate and the port driving cell, over every
core_clk sink of the top and each tile's clock pin plus the tile's internal
insertion. Setup is the worst core_clk slack at the slow corner and hold the
worst slack at each corner, both from the flow's own reports
(4_cts_timing.txt and 5_1_grt_timing.txt).

Runs 1 to 4 used the placed top of commit f0f086c and a scratch copy of the
placed tile's views, because those views come from a tile without a clock
tree: their core_clk pin carries 311 fF and their arcs no internal latency.
The copy had a 10 fF clock pin and 300 ps added to every clock arc at the
slow corner (228 ps typical, 177 ps fast). Run 5 used the routed tile's own
views (233 ps of insertion, a 9.6 fF pin) and the top as placed again from
the current RTL. Every figure on a memory path rests on the memories'
typical-only Liberty and is an estimate.

Trunk and taps
--------------

Before the flow runs, the trunk, taps and balance were tried in single
OpenROAD sessions on the placed top, with the clock wires estimated on M5.

The first attempt left the top's registers without a tree. The tree builder
skips a tap net whose driver it takes for one of its own buffers::

   [WARNING CTS-0105] Net "clock_tap_registers_net" already has clock buffer clock_tap_registers. Skipping...

so 1,535 registers hung on one buffer, up to 1,718 ps from the pin. The taps
now use a cell that is not in the tree builder's buffer list
(CLOCK_TAP_CELL) and are not marked as timing-repair cells.

With the placed tile's 311 fF clock pin, each branch buffer took 151 ps and
the tile pins sat at 432 to 438 ps, so the tiles' internal registers came to
about 735 ps. A trunk buffer every 60 um spent more in buffer delay than it
saved in wire, so the trunk now has BUFx12f_ASAP7_75t_L every 100 um.

Balancing only the two taps left a skew of 159 ps, because the trees below
the 83 clock gates differ by up to 150 ps: a gate of 8 registers against
one of 364. post_cts.tcl now pads each clock gate, each tile branch and the
register tap on its own, up to the latest group. The memories, hung on
shared leaf nets, were the last sinks (635 ps for the register file's two
25 fF clock pins), so each memory now gets a leaf buffer of its own. The
gates were resized from ICGx1 to ICGx5, which drives the root of a large
tree in 46 ps instead of 130 ps at 23 fF.

======================================  =========  =========  =====
Change (M5 estimate, scratch views)     Tile pin   Insertion  Skew
======================================  =========  =========  =====
Taps only, BUFx16f every 60 um          435 ps     842 ps     159 ps
Per-group pads, BUFx12f every 100 um    265 ps     635 ps     123 ps
Memories on leaf buffers of their own   265 ps     611 ps     67 ps
Clock gates at ICGx5                    265 ps     602 ps     53 ps
======================================  =========  =========  =====

Clock tree stage
----------------

Run 1 freed both scan_en and scan_mode in the flow's constraints. With
scan_mode free, core_rst_n reaches reg_rdata through the reset bypass, and
the 1,111 ps bound on the reset pin meets the 4,000 ps output budget::

   1111.0 1111.0   max_delay
  -4000.0 -2889.0   output external delay
                   -3420.4   slack (VIOLATED)

repair_timing spent 1,249 moves on that path alone. flow.sdc now frees only
scan_en, which is what the shift paths' hold repair needs.

Run 2 showed that the placed database had been made with scan_en held at 0,
so its net was never buffered (9,886 fF on one port). post_cts.tcl now runs
repair_design ahead of repair_timing, which put 343 buffers on it.

Run 4 moved the two taps ahead of the centre buffer, beside it, so that the
centre drives the tile branches alone and the gated trees start one stage
earlier.

Global route
------------

Run 1's global route had no overflow in the end, but needed two rounds of
30 congestion iterations and took the double-width rule off two branch nets::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_u_tile_0_net

The overflow of the intermediate rounds lay at the west tile pin band, near
(164, 152) to (164, 160) um. The trunk nets had been routed on M4, 20 ohm a
micron, because the database keeps the clock layers of its floorplan (M4 to
M7). The flow now sets clock nets to M5 to M7 (MIN_CLK_ROUTING_LAYER) at the
floorplan and again before global route, which puts the trunk on M6 along
the channel. In runs 1 and 2 global route added 20 to 23 ps to the
insertion that the tree stage had estimated on M5. In run 5, with the
clock on M5 to M7, it took 25 ps off.

========  =========  =========  =====  ==========  ==============  =============
Run       Tile pin   Insertion  Skew   Setup       Hold slow/fast  Hold buffers
========  =========  =========  =====  ==========  ==============  =============
CTS 1     265 ps     602 ps     53 ps  -3,420 ps   +27.3/+11.5     --
CTS 3     265 ps     602 ps     53 ps  +3.4 ps     +27.2/+10.8     8,311
GRT 1     280 ps     625 ps     54 ps  +1.4 ps     +26.9/+15.0     +177
CTS 4     275 ps     592 ps     53 ps  0.0 ps      +28.7/+9.9      9,066
GRT 2     287 ps     614 ps     54 ps  +3.3 ps     +30.4/+14.9     +179
CTS 5     302 ps     568 ps     65 ps  +16.1 ps    +22.3/+12.1     6,786
GRT 5     278 ps     543 ps     63 ps  +6.7 ps     +23.8/+15.0     +212
========  =========  =========  =====  ==========  ==============  =============

In run 5 the tiles' registers (pin plus 233 ps) were the earliest group, so
every tile branch took one pad buffer, and the tile pins lie 48 ps past the
230-ps trunk budget. The limits that bind are met at global route: 543 ps of
insertion against 595, and 63 ps of skew against 100, before the tiles' own
skew. The worst setup path at global route is the tanh(c) to h multiply of
the loop pipeline, 1,011 ps of logic launched 71 ps after its capture clock.

Global route of run 5 took 14 minutes of a 35-minute stage, with no
overflow and 18% of the routing resources used (M2 and M3 at 28%).

Detailed route
--------------

Not yet recorded.

Not run or not checked
----------------------

- The tiles' internal skew is not in these figures. The flat check over
  both levels is the one that judges the 100-ps limit.
- The flow's hold margin of 15 ps costs 6,800 to 9,100 hold buffers, mostly
  on scan-in pins. A lower margin has not been tried.
- The double-width rule on M6 and M7 is 0.064 um, which the technology's
  width table for those layers does not list. Only the DRC deck can say
  whether it is legal.
