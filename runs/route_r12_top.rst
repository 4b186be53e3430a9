Top route, twelfth revision: reset drain and reset-pin timing
=============================================================

Run route_r12_top is both levels built and signed off by one
``SIGNOFF_RECORD=1 make signoff`` at commit 80caf7a, started at 22:40 UTC on
23 December 2026 on the 15-core machine. It carries two changes against
release 1.2 (route_r11_top): a core reset no longer loses the words of a
packet received whole before it, and the reset pins are timed through their
synchronizers' clear arcs. The tile was built from an empty build/ by a first
run at commit 38fa2cb, which was stopped once the top had been routed,
because a review of the change on RTL copies found two faults in the top's
RTL (below). This run reused that tile, whose inputs had not changed, and
built the top again from synthesis. It ended after 2 h 10 min 51 s (exit status 0):

    SIGNOFF PASS mvu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat: FLAT TIMING PASS, CLOCK TREE PASS
    signoff: failed steps: none
    12 passed, 0 failed

Reset drain
-----------

A core reset in the four edges after a packet's last beat lost up to four
of its words, since the skid buffer, the parser, the output slot, the tile
port register ctl_write and the tile's pin_write all reset synchronously.
The new bench case reset_after_load sends a weight packet and a scale packet,
each followed 0 to 4 core_clk cycles after its last beat by a core reset, and
runs a step that reads every word of both. On the RTL of release 1.2 it
failed:

    BENCH FAIL reset_after_load at 1368.038 ns: output word 3 is 08fe0c0a02fff4f3 last 0, expected 08fe0c0a02fffaf3 last 0
    BENCH FAIL reset_after_load at 2063.038 ns: output word 7 is fa02030d18fd11ef last 0, expected 08e9000518fd11ef last 0

The input interface now lets a packet whose last beat is in its skid buffer
run on for at most five edges of the reset (push follows in_ready, so no
beat is taken meanwhile, and the slot keeps a vector word that an h write
stalled), ctl_write and pin_write carry no reset, and the vector buffer
keeps its bank select until the packet is written. The case passes in the
tile's bench (RTL, and the tile's netlists in gatesim) and as the top's
extra bench. The top's bench already has the twelve runs that sign-off
allows, so the case is not run on the top's netlists.

Register port and core reset
----------------------------

core_rst_n is asynchronous to reg_clk, so its bound cannot be met against a
reg_clk edge. The register port's reg_clk logic now takes a core reset
through a further two-flop synchronizer, after the reg_clk synchronizer
that forces reg_ack and reg_rdata low, and the gate stays closed until that
logic is reset. The first version failed the bench run core_reset: after a
4-cycle core reset the port raised reg_ack for a write that the reset had
erased. A review of the change on RTL copies then found that after a short
core reset the late logic launched a waiting access while the core side was
already out of reset (a CTRL write made before the port left reset and again
after, 49 of 380 fall offsets), and that an h write could stall the last
word of a drained vector packet into the flush (2 of 605 cases). Commit
80caf7a holds the launch until the reg_clk synchronizer releases and keeps
the stalled word; the review's cases then gave 0 failures. Its other
findings stay open (README). A new extra bench, scan_reset_tb, checks the
port through a core reset with scan_mode at 1 and catches the mutant that
survived there.

Reset-pin timing
----------------

OpenSTA follows preset and clear arcs only with
sta_preset_clear_arcs_enabled, so the 1,111-ps bounds of func.sdc ended at
the synchronizers' RESETN pins. func.sdc now sets the variable, bounds
core_rst_n to one core_clk period into the core_clk domain and to one
reg_clk period into the register port's reg_clk side, and bounds reg_rst_n to
one reg_clk period. In the sign-off of this run the worst reset path at SS is:

    Startpoint: core_rst_n (input port)
    Endpoint: out_data[61] (output port clocked by core_clk)
    Path Group: path delay
                                            0.5095   data arrival time
                                            0.0465   slack (MET)

The worst path of all is inside the loop pipeline (+29.8 ps), and the
reset path is the worst of its group.

Flat timing's reset report at SS (build/owncheck/flat/reset_paths_slow.txt):

    flat: reset core_rst_n to core_clk endpoints: slack 46.5 ps at out_data[61]
    flat: reset core_rst_n to in_ready and out_*: slack 46.5 ps at out_data[61]
    flat: reset core_rst_n to reg_clk endpoints: slack 4983.0 ps at reg_rdata[10]
    flat: reset core_rst_n to reg_ack and reg_rdata: slack 4983.0 ps at reg_rdata[10]
    flat: reset reg_rst_n to reg_clk endpoints: slack 4882.4 ps at reg_rdata[10]
    flat: reset reg_rst_n to reg_ack and reg_rdata: slack 4882.4 ps at reg_rdata[10]

That is 509.5 ps from core_rst_n to out_data[61] against 556 ps, through
the clear arc of u_core_reset_sync's second stage (runs/route_r12_top_reset_path.txt).
The integration notes take from these lines the time within which each pin
must fall after its clock edge: 46.5 ps for core_rst_n and 4.88 ns for
reg_rst_n, and 1.02 ns within which a core reset closes the gate on reg_ack.

Figures
-------

==================================  =========================  =========================
Figure                              route_r11_top (1.2)        route_r12_top
==================================  =========================  =========================
Tile setup, hold (sign-off)         +57.3, +10.3 ps (route_r5) +31.8, +8.3 ps
Top setup, hold (sign-off)          +33.9, +12.1 ps            +29.8, +12.1 ps
Flat setup, hold                    +27.8, +11.5 ps            +29.8, +8.3 ps
Flat insertion, skew                478.5, 85.8 ps             482.7, 89.8 ps
Worst slew at SS (sign-off)         311.5 ps                   298.3 ps
Clock slew at TT (sign-off)         38.6 ps                    47.6 ps
Top's own cells, area               42,253, 5,867.97 um2       42,467, 5,911.77 um2
Tile logic cells                    19,025                     18,960
Die                                 380.106 x 251.640 um       380.214 x 251.640 um
IR drop, top (sign-off)             1.45%                      1.45%
Engine power, workload at TT        271.69 mW                  271.71 mW
Detailed routing of the top         7 min 53 s, 7 passes       18 min 29 s, 4 passes
==================================  =========================  =========================

Top sign-off setup misses the +30 ps asked for release 1.2 by 0.2 ps (a
path inside the loop pipeline's tanh), and flat hold at FF, +8.3 ps inside a
tile, is below the +10 ps asked for 1.2. Both pass sign-off and closure's
+5 ps. The ECO stage read +30.1 ps of setup before extraction.

Not run for this layout: ``SIGNOFF_RELEASE=1 make signoff``, ``make
handoff``, scripts/compare_views.py and scripts/integration_tables.py. The
integration notes' tables other than the reset timing still name
route_r11_top.

Layout
------

.. image:: route_r12_top_floorplan.png
