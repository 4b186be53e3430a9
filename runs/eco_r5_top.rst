ECO on the routed top
=====================

The run eco_r5_top takes the routed top of run route_r5_top (its
6_final.odb and 6_final.spef) through a scripted ECO stage, ``make top-eco``
(flow/mvu_top/eco.tcl, eco_clock_nets.tcl and eco_power.tcl), for the
misses of the whole sign-off run in route_r5_top.rst. The stage writes the
"eco" variant of the top (build/mvu_top/results/asap7/mvu_top/eco), whose
final report and GDS follow in the same target, and the top's sign-off
configuration, abstract, hand-off and own checks now read that variant.

What the stage does
-------------------

Each part answers one miss, with its cause read from the routed top:

1. Clock slew (clocks: 18 pins at 88.2 ps against 60 ps at TT). A session
   with the typical corner alone (eco_clock_nets.tcl) lists the register
   clock pins over 50 ps: 20 pins on 4 leaf nets, the worst 88.2 ps on
   u_loop.g_stage[2].tag[1], as sign-off found. Each leaf net is split:
   its sinks, sorted along the longer side of their box, are cut at the
   widest gap, a copy of the leaf buffer takes the far group, and both
   buffers stand at their group's centre on the same parent net. The four
   nets reached 61 to 103 um from end to end, driver included, with 6 to 8
   sinks; the widest gaps between sinks were 31, 1, 58 and 65 um. Where the gap is 1 um the sinks lie together
   and the buffer stood far from them, so the split amounts to moving it.
2. Slew and capacitance (electrical: 77 pins). With scan_mode free, which
   the flow holds at 0, repair_design (10% margins) found 19 nets over the
   limits, resized one cell and inserted 38 buffers. Among them are the
   NAND2x1 of scan_mode with 48 loads, the scan_mode port's own net, and
   the two flop outputs (u_loop.u_reduce.handout_index[1] and
   column_part[145]).
3. Hold (slack: -0.9 ps at FF). repair_timing -hold with a 5-ps margin at
   every corner: the splits had moved some clock arrivals, and 15 endpoints
   were under the margin (worst -10.2 ps against it, on
   u_loop.g_row[0].u_dequant.z_sum[2]/SI); 15 hold buffers, worst after
   +5.0 ps against the margin.
4. Supply straps (ir: 3.23% on VDD, 2.86% on VSS). M8 and M9 carry only
   power, so straps added there meet no signal wire. Each supply gets a
   second strap halfway between two of its own on M9 (42 straps, 588 via
   arrays) and then on M8 (26 straps, 2,054 via arrays), joined by copies
   of the grid's via arrays to every strap of its net that it crosses.
   make top-bumps then writes the bump points again from the ECO's
   database, where a pad covers two straps of its net.
5. Clock trunk width (drc: M6.W.3 and M7.W.3). The trunk's non-default
   rule drew M6 and M7 at 64 nm, twice the minimum, and the deck refuses
   a line end of an even multiple of the minimum. The rule becomes 96 nm,
   three times, and the 8 trunk nets lose their wires and are routed again.

Unchanged cells are locked around detailed placement, so that only the 62
new, resized or moved cells move; the 105 nets on them, the trunk's
included, lose their wires; global routing ends its incremental round and
detailed routing runs on the whole top (12 threads, at most 30 passes);
antennas are checked, fill cells go back, and the result is
6_1_fill.odb of the eco variant.

Supply straps
-------------

The straps were judged first in sessions of their own
(flow/mvu_top/experiments/ir_straps.tcl): the routed top with the memories
at their IR power, the other cells at OpenSTA's default activity at the
slow corner, fed from the bump points. That cell power is about three
times sign-off's (96 mW against 29 mW), so its figures run high and only
the comparison counts:

============================  ============  ========  ===========  ==========
Variant                       Worst drop    Mean      Cell memory  Bank 1
============================  ============  ========  ===========  ==========
Grid as routed                5.27%         2.22%     4.92%        2.63%
Second M8 strap               3.98%         1.34%     3.39%        1.76%
Second M8 and M9 straps (*)   3.30%         1.01%     2.95%        1.48%
============================  ============  ========  ===========  ==========

(*) with 702 bump points instead of 351, written by bumps.py from the
database with the straps.

At the cell memory, a 2-mW register file 8.4 um wide, one M5 strap of
each net crosses its pins, its current reaches M7 through five via arrays,
and one M7 strap 0.544 um wide carries it to the nearest M8 strap, up to
8.8 um away. The drop there fell by 40% with both layers; scaled alike,
sign-off's 3.23% would come to about 1.9%. This is an estimate until
sign-off's IR check reads the ECO's database.

Runs of the stage
-----------------

1. Stopped after the first report: it read flow/mvu_top/flow.sdc, whose
   port budgets take the clock arrival only once the tree is marked built,
   so slack read -327.5 ps. The stage now reads the final report's
   6_final.sdc, and its first report repeats the flow's: setup +7.0 ps at
   the slow corner, hold -0.9 ps at the fast one, 78 slew, capacitance and
   fanout violations with scan_mode held and 79 with it free. In that run
   a clock-path transition limit listed no clock pin at the typical
   corner, and a pin's slew_max gave the same value for every corner, so
   the clock nets are now found in a session of the typical corner alone.
2. Stopped in the first pass of detailed routing (50% done, 739
   violations) to add the trunk width, once sign-off's drc had read all
   its windows.
3. On 12 threads. The first pass of detailed routing took about 40
   minutes and left 1,365 violations, the second 729 (about 35 minutes).
   The passes were slow in the same windows near the die centre that
   slowed the top's first route, and the router grew to about 24 GB. At
   the start of the third pass the router stopped with DRT-1231: pin
   u_output_if.g_entry[8].entry[47]/D had no access point, on a net that
   the ECO had not touched, as the closing guide warns. The stage now
   catches DRT-1231, finds the pin in its log, takes the wires off that
   pin's net and routes again (at most 4 attempts).
4. The same with that handling (commit 5fff505), on 12 threads. It
   repeated run 3 exactly (1,365 and 729 violations, then DRT-1231 on the
   same pin at the start of the third pass). The stage took the wires off
   that pin's net (net5518) and routed again; the second attempt's first
   pass was at 80% with 1,827 violations when the run was stopped, 2 h 9
   min after it began, to land this state. No result of the stage exists
   yet.

What is left
------------

The router works through every window of the top for any change, so an
ECO costs about what the top's first route cost: 35 to 40 minutes a pass
on 12 threads, with the slow windows near the die centre. The stage needs
about 3 to 4 hours and then its final report and GDS, before sign-off can
read it. The congestion near the centre that makes each pass slow is the
register file's entry gates and their balance pads (route_r5_top.rst),
which the shared pads would ease at the next rebuild of the tree.
