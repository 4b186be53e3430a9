Burex-MVU interface
===================

Burex-MVU is seen from outside through four groups of pins: a 128-bit input
stream that carries vectors and loads, a 64-bit output stream of results, a
32-bit register port on its own clock, and the scan pins. This page gives
everything that can be observed at those pins, so that you can build a
bench or a driver from it alone. The number formats and the arithmetic are
in the specification, section "Arithmetic".

``TILE_ROWS`` (R below) is 5. A row-split pass of the engine computes 4R = 20
rows, and a column-split pass R = 5 rows.

Pins
----

=================  =====  =====  ==========  ==================================================
Pin                Dir    Width  Clock       Use
=================  =====  =====  ==========  ==================================================
core_clk           in     1                  core clock, 900 MHz
core_rst_n         in     1      async       core reset, active low
in_valid           in     1      core_clk    input beat valid
in_data            in     128    core_clk    input beat
in_last            in     1      core_clk    last beat of a packet
in_ready           out    1      core_clk    input beat accepted when high with in_valid
out_valid          out    1      core_clk    output word valid
out_data           out    64     core_clk    output word
out_last           out    1      core_clk    last word of a step
out_ready          in     1      core_clk    output word taken when high with out_valid
reg_clk            in     1                  register port clock, 100 MHz, asynchronous to core_clk
reg_rst_n          in     1      async       register port reset, active low
reg_req            in     1      reg_clk     access request
reg_write          in     1      reg_clk     1 for a write, 0 for a read
reg_addr           in     10     reg_clk     register word address
reg_wdata          in     32     reg_clk     write data
reg_ack            out    1      reg_clk     access done, one cycle
reg_rdata          out    32     reg_clk     read data, valid with reg_ack
scan_en            in     1      core_clk    scan shift enable
scan_mode          in     1      core_clk    scan test mode
scan_in            in     40     see Scan    scan chain inputs
scan_out           out    40     see Scan    scan chain outputs
=================  =====  =====  ==========  ==================================================

In functional use, tie scan_en and scan_mode to 0, and core_clk must run at
least twice as fast as reg_clk. Every output comes
straight from a register, except where a reset forces it low.

Streams
-------

Both streams transfer on a rising edge of core_clk at which valid and ready
are both high. The sender holds valid, data and last steady from the cycle
it raises valid until the transfer. The receiver may raise and drop ready at
any time. The engine follows the same rule on the output stream, and it
drives out_data and out_last to 0 in every cycle in which out_valid is low.

Packets
~~~~~~~

The input stream carries packets. A packet is a header beat followed by
payload beats, and its last beat has in_last set. Each payload beat holds
two 64-bit words, in_data[63:0] first and in_data[127:64] second.

============  ========  =========================================================
Header bits   Field     Meaning
============  ========  =========================================================
[3:0]         kind      1 vector, 2 weights, 3 scales; any other value: discarded
[4]           start     vector only: first vector of a sequence
[9:8]         tile      weights only: tile 0 to 3
[14:12]       row       weights only: dot-product row, 0 to R-1
[24:16]       address   weights: first word address, 0 to 511; scales: [23:16], 0 to 255
[41:32]       count     number of 64-bit words W, 1 or more
other         reserved  write as 0
============  ========  =========================================================

A field that the packet's kind does not use is ignored.

A packet normally has ceil(W/2) payload beats. If W is odd, the upper half of
the last beat is ignored. If in_last comes early, the packet ends there and
only the words received are used. If it comes late, the extra beats are
accepted and dropped. Either case sets STATUS.frame_error, and a vector
packet that ends so is still marked loaded. A packet of an unknown kind is
accepted and dropped up to its in_last, and sets only STATUS.bad_packet,
whatever its length. So is a packet whose header has W = 0, a vector packet
with W over 128, and a weight packet for a row of R or more. A packet that is
dropped never waits at its header.

Vector packets
~~~~~~~~~~~~~~

A vector packet writes words 0 to W-1 of the idle vector buffer. Word k holds
elements 8k to 8k+7 of v, element 8k+b in bits 8b+7 to 8b, as signed INT8.
When its last beat is accepted, the idle buffer is marked loaded.

The vector v of a step is laid out as follows, where CX is LAYER_X_WORDS and
CH = ceil(H/8) for an LSTM layer of H units.

==================  =============================  =============================
Layer               Words 0 to CX-1                Words CX to CX+CH-1
==================  =============================  =============================
LSTM, start set     x(t), padded with zeros        h(t-1), padded with zeros
LSTM, start clear   x(t), padded with zeros        not sent: h of the last step
Dense               the whole input, C = CX words  not used
==================  =============================  =============================

So an LSTM vector packet has W = CX + CH with the start flag and W = CX
without it, and a dense packet has W = CX. A vector without the start flag
continues a sequence, so its step must directly follow an LSTM step of the
same layer (the same LAYER_MODE, LAYER_X and LAYER_ROWS): after any other step, words CX onwards hold whatever that step
left in the buffer. You must pad x and h separately,
with h starting on a word boundary, because every word of the buffer has
exactly one writer.

While the idle buffer is loaded, a vector packet waits at its header
(in_ready low for it). A vector packet with the start flag also waits while
any step is in progress, and while an LSTM step is in progress so does one
with W larger than that step's CX. Both wait at their header until the step
ends, because the step writes its h into words CX onwards of the idle
buffer.

Weight and scale packets
~~~~~~~~~~~~~~~~~~~~~~~~

A weight packet writes W words into the weight memory of one row of one tile,
at addresses address to address+W-1 (modulo 512). A scale packet writes W
words into the scale memory at address to address+W-1 (modulo 256).

Both wait at their header while a step is in progress, and while a vector
packet that has been received, or is being received, can start a step
(CTRL.run is 1 and the layer registers are valid). Once the header has been
accepted, no step starts until the packet ends. If a step could start in the
same cycle as such a header is accepted, the step starts first. A step
therefore uses the weights and scales that are in place when it starts.

While the engine runs, these are the words of every weight and scale packet
sent before the step's vector and of none sent after it, so you can send the
next model's weights and scales right behind the last vector of a model.
While CTRL.run is 0 or the layer registers are invalid, a loaded vector holds
no packet back, and its step uses every packet that has ended by the time it
starts.

Weight layout
~~~~~~~~~~~~~

A weight word holds eight signed INT8 weights of one matrix row, the weight
for column 8j+b in bits 8b+7 to 8b. Let C be the vector length in words, P
the pass number within a step, and B the value of WEIGHT_BASE.

- Row split (the default): row r of tile t holds matrix row m = 4R P + R t + r.
  Its word for chunk j is at address B + P C + j.
- Column split: every tile holds the same R rows for its quarter of the
  columns. Row r of tile t holds matrix row m = R P + r, and its word for
  chunk j, with t C/4 <= j < (t+1) C/4, is at address B + P C/4 + j - t C/4.

Addresses wrap modulo 512. Address bit 8 selects the bank, so only one of the
two memories of a row is read in a cycle. A layer fits when each row memory
pair holds its words: ceil(M/4R) C words in row split, or ceil(M/R) C/4 in
column split, at most 512. A layer that does not fit wraps onto its own
first words and gives wrong results.

Scale layout
~~~~~~~~~~~~

Row m takes its scale and bias from the scale memory word SCALE_BASE +
floor(m/2), modulo 256: bits [15:0] scale and [31:16] bias for an even m,
bits [47:32] scale and [63:48] bias for an odd m. Both are signed 16-bit
numbers.

Layers and steps
----------------

A step multiplies the active vector by the layer's matrix, one pass of the
vector for every 4R rows (row split) or every R rows (column split). Passes
follow each other without idle cycles, but a pass lasts at least 2R cycles.

An LSTM layer of H units has M = 4H rows. Rows 4u to 4u+3 are the i, f, g and
o gates of unit u. The rows of a pass are taken in order, two a cycle and
four to a unit, so a unit can take rows from two tiles (row split) or from
two passes (column split). For each unit the engine computes

- i, f, o = sigmoid of the gate's pre-activation, g = tanh of it;
- c(t) = f c(t-1) + i g, kept in the cell memory;
- h(t) = o tanh(c(t)), rounded to INT8.

With the start flag set in the step's vector, c(t-1) is taken as zero for
every unit. Without it, c(t-1) is the value left by the last LSTM step, which
survives a core reset but is unknown after power-up.

A dense layer of M rows applies the function in LAYER_MODE to each row's
pre-activation and rounds it to INT8. It has no cell update.

A step starts when all of the following hold: CTRL.run is 1, the idle buffer
is loaded, no step is in progress, no weight or scale packet is in progress,
and the layer registers are valid. At the start the buffers swap, the loaded
flag is cleared, and the layer registers are sampled for the whole step.
The step ends when its last output word has been written to the output
queue. If the layer registers are not valid while every other condition
holds, STATUS.config_error is set in every cycle in which this holds, so
writing 1 clears it only once the condition has ended, and no step starts
until the registers are corrected.

============================  =============================================
Layer registers are valid if  Condition
============================  =============================================
Vector length                 1 <= CX and C <= 128, where C = CX + CH (LSTM) or CX (dense)
Rows                          1 <= H <= 128 (LSTM), 1 <= M <= 512 (dense)
Column split                  C is a multiple of 4, so C is at least 4
============================  =============================================

Output words
~~~~~~~~~~~~

A step gives ceil(H/8) words (LSTM) or ceil(M/8) words (dense), in order.
Word k holds the INT8 results of units (or rows) 8k to 8k+7, result 8k+b in
bits 8b+7 to 8b. Results past H (or M) are zero. out_last is set on the last
word of each step.

An LSTM step also writes word k of h(t) into word CX+k of the idle vector
buffer, for the next step.

The output queue holds 16 words. The engine starts a pass only when the queue
has room for every word that the passes in flight can produce, so out_ready
held low stops the engine between passes and no word is lost or repeated.

Register port
-------------

The register port runs on reg_clk. To make an access, raise reg_req with
reg_write, reg_addr and reg_wdata, and hold all four until reg_ack is high.
reg_ack is high for exactly one cycle, and the access completes at the
rising edge of reg_clk that ends that cycle. In that cycle reg_rdata holds
the read data, or 0 for a write. In every other cycle reg_rdata is 0. Both
change only at a rising edge of reg_clk, except that reg_rst_n forces them to
0 at once, and core_rst_n does so while reg_clk is high (section "Resets").
From the edge at which the access completes you may drop reg_req or present
the next access, but not earlier, because a core reset can still withdraw
reg_ack within its cycle. Because an access crosses into the core_clk domain
and back, it takes at most 8 reg_clk cycles plus 10 core_clk cycles, from the
start of the cycle in which reg_req rises, or the next access is presented,
to the end of the cycle in which reg_ack is high. At the rated clocks an
access takes at most 8 reg_clk cycles, counting both of those cycles.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Reads of an address not listed return 0, and
writes to it are ignored. Bits not listed read 0.

============  ===========  ======  ============  ==================================================
Address       Name         Access  Reset         Contents
============  ===========  ======  ============  ==================================================
0x000         ID           RO      0x4D560105    [31:16] 0x4D56, [15:8] version 1, [7:0] TILE_ROWS
0x001         CTRL         RW      0             [0] run: steps may start
0x002         STATUS       RO/W1C  0             see below
0x003         LAYER_MODE   RW      0             [0] kind (0 LSTM, 1 dense), [2:1] dense function
                                                 (0 sigmoid, 1 tanh, 2 and 3 identity), [3] column split
0x004         LAYER_X      RW      1             [7:0] CX, words of x (the whole input for dense)
0x005         LAYER_ROWS   RW      1             [9:0] H units (LSTM) or M rows (dense)
0x006         WEIGHT_BASE  RW      0             [8:0] first weight address of the layer
0x007         SCALE_BASE   RW      0             [7:0] first scale word of the layer
0x008         STEP_COUNT   RO      0             steps completed since core reset
0x009         STEP_CYCLES  RO      0             core_clk cycles of the last step, start to end
0x00A         LOOP_CYCLES  RO      0             recurrent loop cycles before the last LSTM step
0x040-0x04F   SIGMOID[s]   RW      table below   [31:16] slope, [15:0] intercept of segment s
0x050-0x05F   TANH[s]      RW      table below   [31:16] slope, [15:0] intercept of segment s
============  ===========  ======  ============  ==================================================

=====  ============  ======  ===============================================================
Bit    STATUS field  Access  Meaning
=====  ============  ======  ===============================================================
0      busy          RO      a step is in progress
1      active        RO      the active vector buffer (0 or 1)
2      loaded        RO      the idle vector buffer is loaded
3      loading       RO      a weight or scale header that is not dropped has been accepted and its packet has not ended
8      frame_error   W1C     a packet's in_last disagreed with its count
9      bad_packet    W1C     a packet of unknown kind was dropped
10     config_error  W1C     a step could not start on invalid layer registers
=====  ============  ======  ===============================================================

W1C bits clear when written with 1. Writing 0 leaves them.

LOOP_CYCLES counts the core_clk cycles from the edge at which a tile presents
the last partial sum of an LSTM step to the edge at which the first chunk of
the next step is captured at a tile's input. It is updated only when an LSTM
step follows an LSTM step, at the capture of that chunk, so it holds 0 until
the second LSTM step after a core reset.

STEP_CYCLES counts from the cycle in which a step starts to the cycle in
which its last output word enters the output queue.

PWL tables
~~~~~~~~~~

Each function is 16 line segments over the Q3.12 pre-activation, one for each
unit interval from -8 to 8. Segment s covers [s-8, s-7), and its entry gives
a Q1.14 slope and intercept. A core reset loads the chords of sigmoid and
tanh below, generated by the project's PWL table script.

=======  ==============  =======  =========  =======  ==========
Segment  Input range     Sigmoid  Sigmoid    Tanh     Tanh
                         slope    intercept  slope    intercept
=======  ==============  =======  =========  =======  ==========
0        [-8, -7)        9        81         0        -16384
1        [-7, -6)        26       194        0        -16383
2        [-6, -5)        69       455        1        -16376
3        [-5, -4)        185      1035       10       -16335
4        [-4, -3)        482      2224       70       -16093
5        [-3, -2)        1176     4305       508      -14778
6        [-2, -1)        2453     6860       3317     -9161
7        [-1, 0)         3786     8192       12478    0
8        [0, 1)          3786     8192       12478    0
9        [1, 2)          2453     9524       3317     9161
10       [2, 3)          1176     12079      508      14778
11       [3, 4)          482      14160      70       16093
12       [4, 5)          185      15349      10       16335
13       [5, 6)          69       15929      1        16376
14       [6, 7)          26       16190      0        16383
15       [7, 8)          9        16303      0        16384
=======  ==============  =======  =========  =======  ==========

Requests that meet
------------------

==================================================  ================================================
Case                                                Outcome
==================================================  ================================================
Vector packet while the idle buffer is loaded       waits at its header until the next step starts
Vector packet with start flag during a step         waits at its header until the step ends
h(t) write and a vector packet in the idle buffer   different words, since a packet with W > CX
                                                    waits for the step's end; order free
Weight or scale packet during a step                waits at its header until the step ends
Weight or scale packet behind a vector              waits at its header until that vector's step
                                                    ends, while CTRL.run is 1 and the layer
                                                    registers are valid
Step start and weight or scale header, same cycle   the step starts first
Layer register write during a step                  applies from the next step
PWL table write during a step                       rows of that step may use the old or new entry;
                                                    write tables only while STATUS.busy is 0
CTRL.run cleared during a step                      the step completes; no further step starts
W1C write and a new error of that bit, same cycle    the bit stays set
Register access during core reset                   waits; acknowledged after the core leaves reset
Core reset while reg_ack and reg_clk are high       reg_ack and reg_rdata fall at once; the access
                                                    is served again after the reset
Core reset while reg_ack is high and reg_clk low    the access completes at the next rising edge of
                                                    reg_clk, with its whole read data
==================================================  ================================================

Resets
------

core_rst_n and reg_rst_n are asynchronous and active low. Clocks run during
reset. A reset must be held for at least 4 cycles of its clock, and must fall
early enough in a cycle of its clock for the outputs to be low by the end of
that cycle (integration notes, section "Resets").

While core_rst_n is low, in_ready and out_valid are low, starting in the same
cycle in which core_rst_n falls, and the register port acknowledges no
access after the first rising edge of reg_clk that follows the fall. On release, the core stays in reset for two more core_clk edges. A
core reset then leaves the engine as follows:

- CTRL, LAYER_*, STATUS, counters and the PWL tables hold their reset values;
- the output queue is empty, no step is in progress, and neither vector
  buffer is loaded;
- a packet whose last beat was accepted before core_rst_n fell is written
  whole;
- a packet that was partly received is lost (any of its words may or may not
  be written), and the next beat is taken as a header;
- the weight, scale and cell memories and the vector buffer words keep their
  contents.

core_rst_n is asynchronous to reg_clk, so it reaches reg_ack and reg_rdata
only while reg_clk is high. If core_rst_n falls while reg_clk is high, both
drop at once. If it falls while reg_clk is low, both drop at the next rising
edge of reg_clk, and an access whose reg_ack is high in that cycle completes
at that edge with its whole read data, or 0 for a write. That access is the
only one that can be acknowledged after core_rst_n falls. The core made it
before the reset, so a write that it acknowledges is then erased by the
reset. No other acknowledge comes until four reg_clk edges after core_rst_n
rises.

An access that was waiting at the register port when the core reset came,
including one whose reg_ack dropped before the end of its cycle, is served
once the core leaves reset, against the reset values. Until then the access
is not made, and the registers keep their reset values. A write that the
reset erased is therefore written again, and reg_ack reports only that
second write.

While reg_rst_n is low, reg_ack is low, starting in the same cycle in which
reg_rst_n falls, and reg_req is ignored. The core keeps running and its
registers keep their values. An access in flight when reg_rst_n falls is
abandoned: a write may or may not take effect, and if it does, before the
port serves its next access. The abandoned access is never acknowledged.
Two reg_clk edges after reg_rst_n rises, the port accepts requests again.

Scan
----

Scan shift runs at 100 MHz on both clocks with scan_en and scan_mode at 1.
Tile k's eight chains use scan_in and scan_out bits 8k to 8k+7, and the top's
own chains bits 32 to 39. Chain 7 of the top (scan_in[39] and scan_out[39])
holds the reg_clk flip-flops and is timed on reg_clk. Every other chain is
clocked by core_clk. The scan flip-flops
have only an inverting output, so a chain inverts its data once for each
flip-flop. With scan_mode at 1 the reset pins act on the logic directly,
without their synchronizers. A core reset must then stay low across a
rising edge of reg_clk. A shorter one resets the register port's core_clk
side but not its reg_clk side, and the port then never acknowledges again.
