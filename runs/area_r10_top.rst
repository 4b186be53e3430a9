Top area recovery, tenth revision
=================================

This revision starts from the top's own standard cells as run route_r9_top
left them after its ECO stage: 57,078 cells and 7,545.72 um2, without the
tiles, the memories, taps, fill and decaps. The generator reads that
database and sorts every cell by unit, then sorts the hold buffers by the
path that they sit on:

    openroad -python -exit flow/common/area_by_unit.py build/mvu_top/results/asap7/mvu_top/eco/6_final.odb

Synthesis flattened the top, so only registers, clock gates and tie cells
keep a unit's name. The rest of the logic is given to the unit that it
feeds, as the line under the first table states. The text from here to the
end of the hold tables is the generator's output, unedited.

Database: build/mvu_top/results/asap7/mvu_top/eco/6_final.odb

==================================  ======  ==========  ======  ======  ==========  ========
Unit                                 Named  Attributed  Shared   Cells  Area (um2)  Area (%)
==================================  ======  ==========  ======  ======  ==========  ========
Loop, reduce                         1,247       4,729      40   5,976      906.51      12.0
Loop, scale buffer                     676         826      26   1,502      318.50       4.2
Loop, dequantizers                     476       9,060       0   9,536    1,133.67      15.0
Loop, gate PWL segment select          192       5,704      87   5,896      591.41       7.8
Loop, gate PWL product and sum         292       4,844       0   5,136      625.72       8.3
Loop, cell update                      183       2,546      18   2,729      332.66       4.4
Loop, tanh(c) PWL                      121       2,252      67   2,373      261.62       3.5
Loop, h product                         55         943       0     998      123.45       1.6
Loop, stage tags and step settings     205         277       4     482       93.50       1.2
Loop, o delay line                      96         107       0     203       40.96       0.5
Loop, result packing                    73         733       0     806       97.10       1.3
Output queue                         1,136       1,611      33   2,747      570.95       7.6
Sequencer                              676       2,340      18   3,016      473.75       6.3
Register file                        1,203       1,726       1   2,929      611.27       8.1
Register port                          167         423       0     590       94.22       1.2
Vector buffer                           76         361       0     437       59.76       0.8
Input interface                        391       1,308       0   1,699      261.43       3.5
Reset synchronizers                     15           3       0      18        2.80       0.0
Logic into tile pins                     0         321       0     321       14.07       0.2
Port buffers                           350           0       0     350       25.73       0.3
Clock tree                           1,721           0       0   1,721      300.09       4.0
Clock balance pads                     129           0       0     129       13.17       0.2
Hold buffers                         5,132           0       0   5,132      374.12       5.0
Other repair buffers                 2,352           0       0   2,352      219.27       2.9
Total                               16,964      40,114     294  57,078    7,545.72     100.0
==================================  ======  ==========  ======  ======  ==========  ========

Named cells keep the unit of their name. An anonymous cell goes to the unit of the register, clock gate, memory input or output port that its output reaches through the fewest cells, and the 294 cells reached at the same depth from several units go to the unit listed first (Shared). Flow-added buffers and clock cells keep rows of their own.

Not counted: 2,829 TAPCELL (82.49 um2), 32,766 FILLER (684.22 um2), 39,991 DECAP (8,075.77 um2).

=====================  ============  ==========  ============================================================
Path class             Hold buffers  Area (um2)  Largest driver and load pair
=====================  ============  ==========  ============================================================
scan link                     3,761      274.18  Output queue to Output queue (SI) (974)
to a tile pin                    16        1.17  Sequencer to Sequencer (data and SI) and tile bcast_data (5)
from a tile pin                   1        0.07  tile psum_data to Loop, reduce (1)
from or to a top port           577       42.06  port in_data to Input interface (570)
inside the spine                777       56.64  Input interface to Input interface (123)
other                             0        0.00  none
Total                         5,132      374.12
=====================  ============  ==========  ============================================================

Largest pairs, scan link (3,761 hold buffers, 69 pairs):

==============================  ===================================  ============
Driver                          Loads                                Hold buffers
==============================  ===================================  ============
Output queue                    Output queue (SI)                             974
Loop, scale buffer              Loop, scale buffer (SI)                       486
Sequencer                       Sequencer (SI)                                454
Loop, reduce                    Loop, reduce (SI)                             343
Loop, dequantizers              Loop, dequantizers (SI)                       311
Register file                   Register file (SI)                            208
Input interface                 Input interface (SI)                          177
Loop, gate PWL product and sum  Loop, gate PWL product and sum (SI)           175
Loop, cell update               Loop, cell update (SI)                         99
Register port                   Register port (SI)                             69
==============================  ===================================  ============

Largest pairs, inside the spine (777 hold buffers, 62 pairs):

==================================  ================================================  ============
Driver                              Loads                                             Hold buffers
==================================  ================================================  ============
Input interface                     Input interface                                            123
Loop, scale buffer                  Loop, scale buffer (data and SI)                            90
Loop, stage tags and step settings  Loop, stage tags and step settings                          88
Loop, o delay line                  Loop, o delay line (data and SI)                            63
Loop, stage tags and step settings  Loop, stage tags and step settings (data and SI)            60
Loop, o delay line                  Loop, o delay line                                          48
Loop, scale buffer                  Loop, scale buffer                                          39
Vector buffer                       Vector buffer                                               23
Loop, cell update                   Loop, cell update (SI) and Loop, tanh(c) PWL                18
Register file                       Register file (data and SI) and Sequencer                   16
==================================  ================================================  ============

Of the 777 spine hold buffers, 178 are driven by logic, and 129 of those have input ports in that logic's fan-in: in_data, in_valid (120); core_rst_n, scan_mode (4); out_ready (3).

Hold buffers named hold*: 5,132. HB* or DLY* cells under other names: none.

The loop pipeline holds about 4,525 um2, 60% of the top's own area, led by
the dequantizers (1,133.67 um2), the reduce unit (906.51 um2) and the four
gate PWL units (1,217.13 um2, of which the segment select with its table
multiplexers takes 591.41 um2). Cells that the flow added come to
932.38 um2 (12.4%), with the hold buffers (374.12 um2) as their largest
part. Of the 5,132 hold buffers, 3,761 sit on scan links and 2,845 of
those join two registers on the same clock leaf net, where the direct link
that was timed without a buffer (u_input_if.entry_data[1][106] to
entry_data[0][106], FF, routed) reads +20.0 ps, exactly the flow's hold
margin (HOLD_SLACK_MARGIN, 20 ps). With every hold buffer taken out and the
change in slack estimated from placement, 3,581 of the scan-link buffers
would still meet hold with 0 to 20 ps to spare, so the margin and not a
violation placed them, while 571 of the 577 port buffers, nearly all on
in_data into the input interface, would fail because that port's minimum
input delay of 0 counts from the mean clock arrival. The tiles account for
17 hold buffers only, and no HB* or DLY* cell or other buffer was inserted
for hold under another name: the buffers named otherwise that appeared
after placement match repair_design's counts (194 at the clock tree, 15 at
global route and 3 at the ECO stage). The database after the clock tree
stage (base/4_cts.odb) holds 5,037 hold buffers where the stage's log
reports "Inserted 4206 hold buffers", and global route added the 95 that
its log reports (base/5_1_grt.odb, 5,132), which stayed to the end.

Loop pipeline at the rate of its passes
---------------------------------------

The table above shows the loop pipeline as the largest part of the top,
built to take one unit of four rows every cycle while the passes supply at
most one unit every two cycles. The loop now takes one pair of rows a cycle
(commits 5c8b449 to 3246388): two dequantizer slots, two gate PWL units,
one cell-update multiplier shared by the forget and input products, and the
tanh(c) and h units as before, each unit's two pairs following one another.
The specification's "Loop pipeline" and "Step time" give the new stage
table and counts. Only a step's last pass adds cycles, so the bench's
relation between the loop and the step holds.

==============================  ==================  ==================
Figure                          Release 1.1         Release 1.2
==============================  ==================  ==================
Top, synthesized cells          50,827              39,121
Top, synthesized area           6,328 um2           4,957 um2
Top, flops                      7,190               6,336
LSTM step, workload             237 cycles          241 cycles
Recurrent loop, workload        23 cycles           27 cycles
Worst loop (loop_edges, H=65)   not measured        29 cycles, step 256
==============================  ==================  ==================

The bench figures come from ``signoff run signoff/mvu_top.toml --only
lock,design,bench,coverage,mutants`` at commit ca58c86 (all five PASS,
coverage and mutants included, three mutants surviving as the
specification's "Verification plan" lists). The locked limits are 300 and
30 cycles.

Spine width
-----------

route_r9_top's spine of 68.148 um placed the top at 50% of its free area
and routed with 21.45% of the global-route resources and no overflow. With
the smaller loop, the floorplan generator now sizes the spine for 55%
(TARGET_DENSITY 0.55): a spine of 50.490 um and an outline of
380.106 x 251.640 um (95,649.87 um2, 1.51 to 1), against 397.764 x
251.640 um (100,093 um2). Mid channel, tile orientations, pin edges and
memory places are unchanged. Global routing of run route_r10_top ended with
no overflow at 22.73% of the resources, with M2 at 34.5% and M3 at 34.2%. The placement density in 3-um bins over the
centre (x 160 to 220 um, y 90 to 162 um, flow/common/area_picture.tcl on
5_1_grt.odb) lies between 40% and 80% in most bins, with scattered bins
above 80%:

.. image:: route_r10_top_centre_density.png
   :width: 45%

A narrower spine was not tried in this job. The 55% spine meets the
96,000 um2 goal, and route_r10_top's detailed routing took 8 min 49 s with
no violation left. How much
narrower the spine could be was not measured.

Clock gate copies
-----------------

route_r9_top's worst hold (+6.6 ps) came through the leaf
clkbuf_leaf_45 of u_loop.g_row[0].u_dequant.product_clk, on a gated net
whose registers lay north and south of the loop. The clock tree stage now
copies a clock gate whose registers lie more than CLOCK_GATE_SPAN_UM apart:
the registers are cut at the widest gap along the longer side, the copy
(same clock, enable and test enable) takes the far group, and every gate is
placed at the centre of its registers (flow/mvu_top/clock_tree.tcl). Two
spans were run to global route side by side on the same RTL and floorplan:

==============================  ==================  ==================
At global route                 60 um               100 um
==============================  ==================  ==================
Gates copied, gates in all      133, 214            22, 103
Clock tree cells                1,748 (302.05 um2)  1,469 (263.08 um2)
Balance pads                    274 (27.96 um2)     97 (9.90 um2)
Hold buffers                    2,411 (175.76 um2)  1,738 (126.70 um2)
Top's own cells                 43,465              42,206
Top's own area                  6,018.67 um2        5,871.29 um2
Setup at SS                     +26.2 ps            +29.3 ps
Hold at FF                      +15.0 ps            +14.8 ps
Skew, insertion (flow)          83.2 ps, 544.0 ps   83.1 ps, 542.6 ps
Worst clock slew at TT          34.4 ps             59.4 ps on 15 pins
==============================  ==================  ==================

At 60 um the first hold pass of the tree stage stayed at -2.1 ps against
its margin on u_output_if.word_taken for over 700 iterations while it
buffered other endpoints, and the extra gates brought 177 more balance
pads. The 100-um span was kept (commit 671feef). Its one slow leaf at global
route was not slow once routed: the ECO stage's clock slew check at TT
found no leaf over 50 ps on the routed top.

Hold buffers by path class
--------------------------

The hold repair of release 1.1 placed 3,761 buffers on scan links, 2,845
of them between registers on one leaf, all at the 20-ps margin. The top's
repair now leaves the scan inputs out of its first pass (SE does not gate
their hold checks), and repairs them in a second pass at 15 ps
(repair_timing_by_class, flow/mvu_top/repair.tcl); the ECO stage repairs
hold at 12 ps so that sign-off and flat timing keep +10 ps.

=====================  ==============  ==============
Path class             route_r9_top    route_r10_top
=====================  ==============  ==============
scan link              3,761           547
to a tile pin          16              11
from a tile pin        1               0
from or to a top port  577             535
inside the spine       777             559
Total                  5,132           1,652
=====================  ==============  ==============

The counts are those of area_by_unit.py on each run's routed top after its
ECO stage. route_r10_top's own cells come to 42,061 and 5,854.02 um2, with
the loop pipeline at 3,143.91 um2 (54%) against about 4,525 um2 (60%).

The port buffers are nearly all on in_data into the input interface, whose
minimum input delay of 0 counts from the mean clock arrival (specification,
"Port budgets"), so they stay.

ECO routing
-----------

The first ECO stage on the routed release top inserted three long-wire
buffers on 40-um nets into u_loop.u_reduce.pair_data (repair_design at its
10% slew margin, with no limit missed), resized three cells by Vt and added
one hold buffer. Detailed routing of the 18 touched nets left 9 violations
(shorts and end-of-line spacing on M3 against two register-file clock
leaves, and a V4 cut spacing) after all 30 iterations:

    [WARNING FLW-9411] eco: detailed routing left 9 violations

Ripping up every net of a violation, old and new, and routing them again
(commit e4b073e) left the same 9 in each of three rounds. The stage now
runs repair_design only where the routed top misses a limit (none did, in
either scan_mode setting), and keeps the wires of cells that only change
Vt (commit 7c785f1). The third ECO run routed 2 nets again with no
violation:

    [INFO FLW-9423] eco: no slew, capacitance or fanout violation, repair_design skipped
    [INFO FLW-9412] eco: detailed routing left no violation

First sign-off of the smaller top
---------------------------------

``make signoff`` on the top of commit 7c785f1 (the ECO run above, in a build
of its own, not from an empty build/) failed three checks:

- The tile's gate-level runs (sign-off's gatesim, the tile's netlists with
  the top's RTL) stopped at 1 ns in every case on the loop's new assertion
  that column-split sums arrive one at a time::

      %Error: mvu_reduce.sv:329: Assertion failed in mvu_tb.dut.u_loop.u_reduce: two column-split partial sums arrived in one cycle

  At the first edge the core reset synchronizer still holds the value that
  the simulator gave it, so the assertions ran before any reset. They are
  now checked only once the reset has been seen (commit 154d65b), and the
  tile's gatesim passed, 22 of 22.
- The four-state reset simulation did not compile, because Icarus does not
  parse concurrent assertions. tests/fourstate.sh now defines
  MVU_NO_ASSERTIONS, which leaves them out (commit 154d65b).
- The top's IR drop read 2.54% on VDD and 2.74% on VSS, both at the
  mirrored tiles u_tile_2 and u_tile_3 (295.434 um), against 1.92% and
  1.84% in route_r9_top. The analysis draws each tile's current near one
  point of its M6 pins. The tiles' own position is mirrored about the die
  centre, but the top's M7 straps at a 10.8-um pitch are not, and on the
  narrower outline the mirrored tiles' point lay 4 um from the nearest M7
  pair, against 0.4 um for u_tile_0 and u_tile_1, whose drop read 1.74%.
  The flow's own estimate (flow/mvu_top/ir_check.tcl) reproduced both
  figures exactly on the placed top with its grid drawn again, and gave
  1.45% and 1.14% with the M7 straps every 5.4 um, which the grid now has
  (commit 1731a6d). Sign-off of route_r10_top read the same 1.45% and 1.14%.

Setup (+36.2 ps) and hold (+12.6 ps) passed in that run. The top was built
again for the changes above, as route_r10_top.
