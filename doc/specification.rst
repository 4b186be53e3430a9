Burex-MVU specification
=======================

Burex-MVU is the recurrent matrix-vector engine of an LSTM serving
accelerator. The chip carries 48 engines. Each engine keeps the INT8 weights
of its layer resident in the memories of four tiles and runs one timestep as
a series of passes of the same input vector, so weights are never fetched
again. The block is built in ASAP7 with RVT and LVT cells only and is timed
for 900 MHz (a 1.111 ns period) at the slow corner (SS, 0.63 V, 100 C).

What is seen at the pins, the packet formats and the register map are in the
interface guide. This page gives the operation, the arithmetic, the units and
their pipelines, the step time, capacity and size with the figures of the
trial at R = 4, the physical plan with its budgets, and the verification
plan.

Operation
---------

A timestep multiplies the vector v = [x(t), h(t-1)] of N INT8 elements by the
gate matrix of M rows. The vector buffer reads v one 64-bit chunk of eight
elements a cycle and broadcasts it to all four tiles, so a pass of v takes
C = N/8 cycles. In each cycle every tile reads one weight word of R x 8
weights, one eight-weight slice for each of its R dot-product rows, and adds R
eight-element dot products into R 32-bit accumulators. R is TILE_ROWS, 5 in
this design (see "Size" below). At the end of a pass each tile returns its R
sums, so a row-split pass yields 4R = 20 rows, and the engine performs
4 x 8R = 160 multiply-accumulates a cycle.

The rows of a pass are numbered tile by tile, so row r of tile t is row
5t + r of the pass. The loop pipeline takes them in order, two a cycle, and
every four rows form a unit: the i, f, g and o rows of one hidden unit (or
four rows of a dense layer). A row-split pass therefore carries five units,
and a unit can take rows from two tiles. For example, unit 1 of a pass is
row 4 of tile 0 and rows 0 to 2 of tile 1.

A pass lasts at least 2R = 10 cycles. A row-split pass gives the loop
pipeline 2R = 10 pairs of rows and needs 2R = 10 scale words, one for each
pair. The reduce unit hands out one pair a cycle, and the scale memory gives
one word a cycle. A shorter pass would therefore replace the captured sums
before the last pair of the pass before had been handed out. The sequencer
pads a short pass with cycles in which bcast_valid is low.

In column split the four tiles hold the same R rows for four quarters of the
columns. Each tile accumulates only the chunks of its own quarter, with its
own ctl_first and ctl_last, and the reduce unit adds the four partial sums of
each row once all four have arrived. Only one tile works in a cycle, so a
column-split pass yields R = 5 rows at a quarter of the MAC rate. Column
split serves layers of fewer than 4R = 20 rows, whose weights would otherwise
occupy one tile while the other three leave the same addresses unused.

Column split needs C to be a multiple of 4, so that each quarter is C/4
whole words and every tile returns a partial sum in every pass. With fewer
than four words (for example X = 8 and H = 3, C = 2) some tiles would get
no ctl_first or ctl_last and the reduce unit would wait for them forever, so
the layer registers are invalid and no step starts. The smallest
column-split layers have C = 4, one word for each tile (for example X = 8
and H = 17).

A column-split pass of five rows does not hold a whole number of units, so
units straddle passes. The reduce unit holds the rows of an incomplete unit
until a later pass completes it, and each pass completes one or two units.
The pattern repeats every four passes (20 rows, five units):

====  ========  ================  ===============
Pass  Rows      Units completed   Rows held after
====  ========  ================  ===============
0     0 to 4    0                 4
1     5 to 9    1 (rows 4 to 7)   8 and 9
2     10 to 14  2 (rows 8 to 11)  12 to 14
3     15 to 19  3 and 4           none
====  ========  ================  ===============

When the step's last pass leaves held rows and the first of them is below M,
the reduce unit hands them out after that pass as a final unit. Rows at or
past M give zero results, as in every output word. When all the held rows
lie at or past M, no final unit is formed. Only a dense layer needs the
final unit, when M mod 20 is 5, 9, 10, 13, 14 or 15. For example, a layer
of M = 5 completes unit 0 in its one pass and then sends row 4 alone as
unit 1. An LSTM layer has M = 4H rows, so its last pass always completes
its last unit.

Arithmetic
----------

All values are two's complement. Qm.n is a signed number with m integer bits
and n fraction bits besides the sign. Rounding adds half of the last kept
bit and shifts right arithmetically, so ties round up. Saturation clamps to
the range of the target width.

==============================  ======  =======  =============================================
Quantity                        Width   Format   Computation
==============================  ======  =======  =============================================
x, h, weights                   8       INT8     inputs, and h as below
Accumulator a                   32      integer  sum of INT8 products over the row (column
                                                 split: sum of the four partial sums)
Scale s, bias b                 16      --       from the scale memory
Pre-activation z                16      Q3.12    sat16(((a s + 2^15) >> 16) + b)
Segment of z                    4       --       z[15:12] with bit 3 inverted, 0 to 15
Activation y                    16      Q1.14    sat16(((k z + 2^11) >> 12) + d), k and d the
                                                 segment's slope and intercept
Cell c                          16      Q3.12    sat16(((f c' + 2^13) >> 14) + ((i g + 2^15) >> 16))
h                               8       Q0.7     sat8((o tanh(c) + 2^20) >> 21)
Dense sigmoid or tanh output    8       Q0.7     sat8((y + 2^6) >> 7)
Dense identity output           8       Q3.4     sat8((z + 2^7) >> 8)
==============================  ======  =======  =============================================

The products a s (48 bits) and k z, f c', i g and o tanh(c) (32 bits) are
exact. The sums before saturation are wide enough not to overflow. c' is
c(t-1), taken as 0 in a step whose vector has the start flag. tanh(c) is the
tanh table applied to c, which has the same Q3.12 format as z.

The accumulator cannot overflow: the largest sum, 1,024 products of -128 and
-128, is 2^24.

The piecewise-linear units follow the transfer-function unit of DaDianNao
(DaDianNao: A Machine-Learning Supercomputer, section V-B3): 16 segments,
each with a programmable slope and intercept, and y = k z + d within the
segment. Their reset values are the chords of sigmoid and tanh, listed in the
interface guide.

The cell memory holds c for 256 units, four 16-bit values to a word: unit u
is in word u/4, bits 16(u mod 4)+15 to 16(u mod 4). A unit's lane is written
with the lane mask, so a column-split step, whose passes complete one or two
units each, needs no read-modify-write of the other lanes.

Units
-----

================================  ========  ===========================  ==============================================
Unit (module)                     Level     Memories                     Job
================================  ========  ===========================  ==============================================
Input interface (mvu_input_if)    top                                    skid buffer; unpacks packets: vector words to
                                                                         the idle buffer, weight words to a tile, scale
                                                                         words to the scale memory; holds a header while
                                                                         its packet must wait; drops bad packets
Vector buffer                     top       2 x fakeram7_128x64          ping-pong store of v, one read or write a
(mvu_vector_buffer)                                                      cycle each
Sequencer (mvu_sequencer)         top                                    step, pass and chunk counters, weight
                                                                         address, tile port registers, output credit,
                                                                         step and loop cycle counters
Register file (mvu_regfile)       top                                    layer registers, PWL tables, status
Register port (mvu_regport)       top                                    reg_clk holding registers and the
                                                                         request/acknowledge crossing
Tile (mvu_tile), 4 copies         tile      10 x fakeram_256x64          weight banks, R rows of 8 multipliers, adder
                                                                         trees, accumulators
Loop pipeline (mvu_loop)          top       fakeram_256x64,              reduce, dequantizer, PWL units, cell update,
                                            fakeregfile_64x64            h rounding and packing
Output interface (mvu_output_if)  top                                    16-word queue of output words, out_* stream
================================  ========  ===========================  ==============================================

A tile has two memories for each of its R rows, 10 at R = 5. The engine
therefore holds 40 memories in its tiles and 4 at the top, 44 in all. The
requirements planned 36 at R = 4 and let the memories per bank and the MACs
a cycle follow from R.

Every memory, clock gate and synchronizer sits behind a wrapper:
mvu_sram_256x64, mvu_sram_128x64, mvu_rf_64x64, mvu_clock_gate, mvu_sync and
mvu_reset_sync. The memories' simulation models are the project's own,
because the platform's are stubs, have the wrong ports, or OR a write into
the old word.

Tile pipeline
~~~~~~~~~~~~~

The tile is registered at its pins on both sides. The stages below are as
built and were timed in the trial placement.

=====  =========================================================================
Stage  Work
=====  =========================================================================
T0     chunk, weight address and pass flags captured at the tile pins
T1     read of the bank that address bit 8 selects (a write goes to the memory
       of row ctl_row instead), while the chunk waits in a register
T2     weight word and chunk registered beside the multipliers
T3     eight signed 8 x 8 radix-4 Booth products, the partial products of each
       reduced to a carry-save pair
T4     carry-save adder tree, the eight pairs to one pair
T5     final add, the row sum
T6     32-bit accumulate, or load on the first chunk of a pass
T7     partial sums registered at the pins, with psum_valid
=====  =========================================================================

The products stay in carry-save form until the final add at T5, so T3 and
T4 hold no carry-propagate adder, and T6 holds only the accumulator's.

psum_valid is high for one cycle per pass, seven cycles after the chunk that
carried ctl_last was captured at T0.

Each stage clock runs only for a chunk. The clock of stage Tk (k = 1 to 6)
runs at an edge only when a chunk enters that stage, k - 1 edges after the
chunk's weight read at T1, and the clock of T7 only when it registers the
sums of a pass. The stage clocks therefore stop in padding cycles and
between passes. While the tile is in reset, every stage clock runs.

Tile pins
~~~~~~~~~

=============  ====  =========  ========================================================
Pin            Dir   Width      Use
=============  ====  =========  ========================================================
core_clk       in    1          clock
core_rst_n     in    1          synchronous reset, active low, from a top register
bcast_valid    in    1          chunk valid
bcast_data     in    64         vector chunk, or a weight word to write
ctl_addr       in    9          weight word address; bit 8 selects the bank
ctl_first      in    1          first chunk of this tile's pass (of its quarter in column split)
ctl_last       in    1          last chunk of this tile's pass
ctl_write      in    1          write bcast_data into row ctl_row's memory at ctl_addr
ctl_row        in    3          row of a write, 0 to 4
psum_valid     out   1          partial sums of a pass
psum_data      out   160 (32R)  row r's sum in bits 32r+31 to 32r
scan_en        in    1          scan shift enable
scan_mode      in    1          scan test mode
scan_in        in    8          scan chain inputs
scan_out       out   8          scan chain outputs
=============  ====  =========  ========================================================

The top drives every tile input from a register in the spine and captures
every tile output in a register there. ctl_write and bcast_valid are never
high together.

Loop pipeline
~~~~~~~~~~~~~

The loop pipeline takes the partial sums of a step in pass order and gives
the step's output words. It is told the layer at the start of each step and
counts the passes itself, because steps never overlap in it.

=================  ====  ===========  ============================================================
Port               Dir   Width        Use
=================  ====  ===========  ============================================================
core_clk           in    1            clock
rst_n              in    1            synchronous reset, active low
scan_en            in    1            test enable of its clock gates
step_start         in    1            one cycle at the start of a step, with the cfg_* values
cfg_dense          in    1            LAYER_MODE kind
cfg_function       in    2            LAYER_MODE dense function
cfg_col_split      in    1            LAYER_MODE column split
cfg_rows           in    10           LAYER_ROWS: H (LSTM) or M (dense)
cfg_scale_base     in    8            SCALE_BASE
cfg_start          in    1            the step's vector has the start flag
tile_psum_valid    in    4            psum_valid of tiles 0 to 3, straight from the tile pins
tile_psum_data     in    4 x 160      psum_data of tiles 0 to 3, tile t in bits 160t+159 to 160t
scale_write        in    1            write a scale memory word (never during a step)
scale_addr         in    8            its address
scale_data         in    64           its data
sigmoid_table      in    512          SIGMOID[s] in bits 32s+31 to 32s
tanh_table         in    512          TANH[s] in bits 32s+31 to 32s
psums_done         out   1            one cycle, when the capture registers hold the step's last
                                      partial sums
result_valid       out   1            one output word, never stalled
result_data        out   64           the word
result_index       out   7            its index k within the step
result_last        out   1            the last word of the step
=================  ====  ===========  ============================================================

The recurrent loop of the throughput case is 27 cycles deep as built, and
the workload run measures 27. The loop pipeline's own share is 22 cycles,
from the last partial sum at its input to the last output word. The table
gives the stages of that case, whose last pass holds four units.

======================================  ======
Stage                                   Cycles
======================================  ======
capture and first pair                  2
hand out the other units of the pass    6
second pair of the last unit            1
dequantize                              2
gate PWL                                3
cell update                             3
tanh(c)                                 3
h multiply and output word              2
loop pipeline                           22
buffer write, swap and read             3
broadcast register                      1
tile input register                     1
total                                   27
======================================  ======

Each count is the work placed in one 1.111-ns cycle on RVT and LVT cells at
the slow corner. Every multiplier is a radix-4 Booth array that ends in a
carry-save pair, with its rounding constant and any added term (bias,
intercept) folded into the array, so its final add falls in the next stage.

The loop pipeline takes one pair of rows a cycle: rows 0 and 1 of a unit
(pair 0, the i and f rows of an LSTM unit), then rows 2 and 3 (pair 1, the g
and o rows). Its arithmetic is shared in time between the two pairs. Every
stage after the pair register has the depth that it had when the pipeline
took a whole unit a cycle, counted from the pair, so only the hand-out adds
to the loop.

Every unit that is handed out issues both pairs, each with a row mask, and a
final unit does too. This holds even where pair 1 holds only rows at or past
M. In a dense layer of M = 5, for example, the final unit 1 is pair 0 (row
4, and row 5 masked) and pair 1 (rows 6 and 7, both masked). The masked
rows give zero bytes, pair 1 of the final unit completes the last word, and
each pair takes its own scale word, so a step reads two scale words for
every unit.

- Capture and first pair (2). The partial sums are registered beside the
  loop pipeline, and the pair register takes pair 0 of the first unit. In
  column split each partial sum is staged once more, so that its add into
  the row's running sum has a cycle of its own.
- Hand out the other units (6). The reduce unit hands out one pair a cycle,
  so a unit leaves every two cycles, and pair 0 of the last unit of a pass
  leaves two cycles after pair 0 of the unit before it. The last pass of the
  throughput case holds rows 240 to 255, four units at both R = 4 and
  R = 5, so the count is 6. A step whose last pass holds five units takes
  two cycles more, and one whose last pass holds fewer than four takes two
  cycles less for each missing unit.
- Second pair of the last unit (1). Pair 1 leaves one cycle after pair 0,
  and the unit's results follow pair 1.
- Dequantize (2). Two dequantizers, one for each row of the pair. The
  product a s in carry-save form with the bias and the rounding half, then
  the final add of bits 47 to 16. The saturation to Q3.12 is done at the PWL
  input.
- Gate PWL (3). Two PWL units, one for each row of the pair. The saturation
  of z, the segment select and the slope and intercept multiplexers, then
  the product k z in carry-save form, then the final add and the saturation
  to Q1.14, so y leaves a register. In an LSTM step the unit of row 0 of the
  pair uses the sigmoid table for i and the tanh table for g, and the unit
  of row 1 the sigmoid table for f and o. In a dense step both use the
  step's function.
- Cell update (3). One multiplier serves both pairs of a unit. With pair 0
  it forms f c' in carry-save form while i is held, and in the next cycle
  it forms i g with pair 1. One final adder gives the part of each product
  in the cycle after its product, and the sum of the two parts is saturated
  to Q3.12 on its way to the cell memory and the tanh unit. The sum is
  registered three cycles after pair 1 leaves the gate PWL.
- tanh(c) (3). The same three stages as a gate, once for each unit.
- h multiply and output word (2). The product o tanh(c) in carry-save form,
  then the final add, the saturation and the packing into the output word.
  o waits beside the cell update and tanh(c) in a delay line. A dense pair
  writes its two result bytes from the gate PWL (pair 0 bytes 0 and 1 of
  the unit's four, pair 1 bytes 2 and 3), the first pair of a word clears
  the rest, and the word is complete with pair 1 of its last unit.
- Buffer write, swap and read (3). The last h word is written into the idle
  buffer, the buffers swap and word 0 of the new active buffer is addressed,
  and the memory returns the word. The buffer memories are single-port, so
  the read needs a cycle of its own after the write.
- Broadcast register and tile input register (1 each). The chunk is
  registered in the spine and captured at T0. The sequencer reads only the
  active buffer, and only for a chunk that it broadcasts, so every tile
  reads its weight word three edges after the buffer read. The idle buffer
  is only written.

A row-split step whose last pass holds k units has a loop of 19 + 2k
cycles. The worst case is a last pass of five units (for example H = 65
with a 64-element input), which gives 29 cycles against the limit of 30. No
stage may therefore be added to the loop. A path that fails timing in the
loop must be closed within the stages above. These counts hold only without
contention, that is, when x(t+1) is already loaded in the idle buffer as
h(t) completes and the output queue has room. Otherwise the next step
waits, and LOOP_CYCLES reads more than 19 + 2k.

A row-split pass's 10 pairs take 10 cycles, exactly the shortest pass, so
the sums of the next pass replace the capture registers no earlier than the
edge that takes the last pair. A column-split pass hands out at most two
units, four pairs, from the running sums, and the next pass's first partial
sum can replace those sums after the third pair. That happens at C = 12,
where the last partial sum of one pass and the first of the next are only 3
cycles apart. The reduce unit therefore copies the last pair and the rows
left over for the next pass as the third pair leaves. A burst of two units
leaves no rows over, so the copy and the leftover rows are never needed at
once.

The scale memory is read ahead in pair order, one word for each pair: pair 0
of unit u takes word SCALE_BASE + 2u (rows 0 and 1) and pair 1 takes word
SCALE_BASE + 2u + 1 (rows 2 and 3), modulo 256. Each pass reads the words of
the units that it completes while it runs. A row-split pass completes five
units and reads 10 words in its 10 cycles or more. The memory returns a word
two cycles after its read, so a buffer of four words supplies a burst of any
length, one word a cycle, once it is full. A column-split pass completes one
or two units, whose rows can lie in the pass before, so it reads two or four
words. For example, counting from SCALE_BASE, the pass of rows 10 to 14
completes unit 2 (rows 8 to 11) and reads words 4 and 5, and the pass of
rows 15 to 19 completes units 3 and 4 and reads words 6 to 9. A final unit
counts as completed by the last pass, which reads its two words too.

The cell memory is read with pair 0, two stages ahead of its product, but
only for a unit in lane 0 of its word (units 4k). The word's other three
units take c(t-1) from the same read data, which the macro holds until its
next read. A step hands out its units in order from unit 0, so word k is
read before any unit of the step writes it (unit 4k writes six cycles after
the read), and the next read, for unit 4k+4, comes at least one cycle after
unit 4k+3 has taken its value. A word is therefore never read and written
in the same cycle, a case whose outcome the two-port macro does not define,
and an assertion in the loop pipeline checks it. Neither memory adds to the
loop.

Step time, capacity and size
----------------------------

A trial of the whole design at R = 4 was synthesized, placed and run on the
bench before TILE_ROWS was fixed. Its measured figures are given below as
such. Every figure at R = 5 is derived from them and is an estimate until
R = 5 has a run of its own.

Step time
~~~~~~~~~

The throughput case is an LSTM layer of H = 64 units with a 64-element input,
so N = 64 + 64 = 128 elements, C = 16 chunks and M = 4H = 256 rows. A
row-split pass gives 4R rows, so a step takes P = ceil(256/4R) passes of 16
cycles each. C is above the 2R-cycle minimum for every R below, so no pass is
padded.

The bench measures the step as the cycles between the first output words of
successive steps, which in steady state equals the interval between the
captures of the steps' first chunks at T0. Counted from edge to edge, the
first and last chunks of a step are P C - 1 cycles apart, the last chunk's
sums reach the tile pins 7 cycles after its capture, and LOOP_CYCLES follows.
For a row-split step with no padded pass and no stall, therefore::

    lstm_step_cycles = P C + 6 + LOOP_CYCLES

=====  ===========  ======  ===  ====  ==============  ============  ============
R      Rows a pass  Passes  P C  Loop  Step            MACs a cycle  Weights held
=====  ===========  ======  ===  ====  ==============  ============  ============
3      12           22      352  21    about 379       96            49,152
4      16           16      256  27    about 289       128           65,536
5      20           13      208  27    about 241       160           81,920
=====  ===========  ======  ===  ====  ==============  ============  ============

The loop column follows from the units in the step's last pass (see "Loop
pipeline"). The trial's workload run at R = 4 measured
lstm_step_cycles = 285 and recurrent_loop_cycles = 23, which the relation
gives exactly, with a loop pipeline that then took a whole unit a cycle. At
R = 5 the throughput case takes 13 passes, 208 cycles, and its last pass
holds four units, so the loop is 27 and the step about 241 cycles against
the 300-cycle limit. The workload run measures both. The loop_edges run
measures the worst loop, of a last pass of five units, on a layer of H = 65
with a 64-element input (C = 17, 13 passes): a loop of 29 cycles and a step
of 13 x 17 + 6 + 29 = 256. At R = 3 the last of the 22 passes holds one
unit, and the passes alone take 352 cycles. The engine then gives 96 MACs a
cycle instead of the required 128, so only R = 4 and R = 5 meet the step
time.

Weight capacity
~~~~~~~~~~~~~~~

Each row of a tile has two 256 x 64 memories, 512 words of eight weights, so
a tile holds 512 x 8 x R = 20,480 weights and the engine 81,920. A row-split
layer takes ceil(M/4R) passes of C words from every row memory pair, and a
column-split layer ceil(M/R) passes of C/4 words. A layer fits when

    ceil(M/20) C <= 512 (row split), or ceil(M/5) C/4 <= 512 (column split).

With M a multiple of 20, a row-split layer fits when M N is at most 81,920.
Otherwise the rows past M in the last pass cost words too. The largest layers
are a 1,024-element vector (C = 128) with 80 rows (4 passes, 512 words, in
either layout), and 512 rows (26 passes) with a 152-element vector (C = 19,
494 words). No layer of 512 rows fills the memory at R = 5, because its 26
passes fit only for C up to 19. A 1,024 x 512 layer has 524,288 weights,
6.4 times what the engine holds, and does not fit. Such a layer must be split
across engines.

For an LSTM layer, P = ceil(H/5) and C = CX + ceil(H/8). H = 64 leaves room
for an input of up to 248 elements (P = 13, C at most 39). H = 128 takes 26
passes, and the 16 words of h leave room for 3 words, an input of up to 24
elements. The throughput case uses 208 of the 512 words.

Nothing in the engine checks the fit. Weight addresses wrap modulo 512, so a
layer that is too large overwrites its own first words while it loads.
Several smaller layers can share the memory at different values of
WEIGHT_BASE.

Size
~~~~

TILE_ROWS is set by the architects' sizing rule. The tile's cells are
counted at the first synthesis, its placed count is estimated with the
growth that placement shows, and R is set within 3 to 5 to come nearest
25,000 placed cells a tile. Only 4 and 5 meet the step time.

The trial tile at R = 4 was synthesized flat with the kit's adder map (see
"Synthesis") and placed. The top's own logic was synthesized with the tiles
as black boxes and placed.

=====================================  ======================  ============================
Trial at R = 4                         Synthesized             Placed
=====================================  ======================  ============================
Tile cells                             16,159                  16,283
Tile flip-flops                        1,819                   1,819, all scan
Tile clock gates                       7                       7
Tile buffers                           6,252
Tile cell area                         1,847 um2               2,003 um2
Tile taps                                                      2,572
Tile memories                          8, 5,618 um2            8
Tile core, die                                                 140.832 x 105.300 um,
                                                               142.992 x 107.460 um
Tile utilization                                               51.9%
Tile worst setup slack, SS, func                               +146 ps
Tile worst hold slack, FF                                      +0.65 ps, before the clock
                                                               tree
Top cells, own logic                   47,151                  46,432
Top flip-flops, clock gates            6,739, 81
Top die                                                        354.456 x 227.880 um
=====================================  ======================  ============================

Placement grew the tile by 124 cells (0.8%) and by 8.4% in cell area, most
of it the swap to scan flip-flops. The clock tree and hold repair are still
to come and will add to both.

R = 4 places at about 16,300 cells a tile. R = 5 scales the datapath by 5/4,
to about 20,300 placed cells, which is nearer 25,000, so TILE_ROWS is 5. It
is the largest value that the rule allows, and the tile still stays about
4,700 cells under the requirements' estimate of 25,000.

==========================  =================  ============================
Figure                      R = 4 (trial)      R = 5 (this design)
==========================  =================  ============================
Memories a tile             8                  10
Memories in the engine      36                 44
Rows a row-split pass       16                 20
Rows a column-split pass    4                  5
MACs a cycle                128                160
Weights a tile              16,384             20,480
Weights in the engine       65,536             81,920
Shortest pass               8 cycles           10 cycles
Scale words a pass          8                  10
Throughput step             285 cycles         about 241 cycles
Placed cells a tile         16,283             about 20,300 (estimate)
==========================  =================  ============================

The top's own logic is far over the architecture's estimate of 18,000 cells:
47,151 in synthesis and 46,432 placed at R = 4, about 2.6 times the
estimate. The loop pipeline alone was about 36,000 cells when synthesized on
its own, while it still took a whole unit a cycle. The estimate did not
allow for what the loop holds: two 32 x 16 multipliers in the dequantizer,
two gate PWL units and the tanh(c) unit, each with a 16-entry multiplexer of
32-bit table entries in front of its 16 x 16 multiplier, one 16 x 16
cell-update multiplier shared by the two pairs of a unit, and the h
multiplier. Sharing the arithmetic between the two pairs took the
synthesized top at R = 5 from 50,827 to 38,924 cells, from 6,328 to
4,959 um2 of cell area and from 7,190 to 6,336 flip-flops. Outside the loop,
the output queue holds 16 words of 64 bits, and the PWL tables are 1,024
flip-flops in registers. The function is kept as specified. It is not cut
to reach the estimate.

===============  ==========================  ======================  ==================================
Part             Placed cells                Requirements' estimate  Memories
===============  ==========================  ======================  ==================================
Tile, each       about 20,300 (estimate)     25,000                  10 x fakeram_256x64
Top, own         46,432 (at R = 4)           18,000                  fakeram_256x64, 2 x
                                                                     fakeram7_128x64, fakeregfile_64x64
Placed total     about 127,600 (estimate)    118,000                 44 (36 planned at R = 4)
===============  ==========================  ======================  ==================================

The top at R = 5 captures 160 bits from each tile instead of 128, so it will
place at somewhat more than its R = 4 count. The unique logic is about
20,300 + 46,400 = 66,700 placed cells, against 43,000 in the requirements.

Floorplan
---------

The RTL of release 1.1 was frozen at commit f4e909a with an outline of
397.764 x 251.640 um. The loop pipeline was then rebuilt to take one pair of
rows a cycle, because the top's own logic was far over its size (see
"Size"), and the spine was narrowed to match. RTL freeze is declared again at
the last commit of release 1.2 that changes the RTL, which the README names.
It fixes the outline at 380.106 x 251.640 um (1.51 to 1), with tiles of
160.272 x 119.340 um, a spine of 50.49 um and a mid channel of 8.64 um.
Later RTL changes need a reason from a report, a review or a failing test.
The derivation below starts from the trial at R = 4; the placement at R = 5
(run place_r5) and the half-rate loop pipeline (run area_r10_top) took the
figures above.

Tile
~~~~

The tile is the hardened partition. Its utilization is read on the placed
tile, as the area of cells, taps and memories over the core, and the target
is 52%. The trial tile placed at 51.9%, with 5,618 um2 of memories, 2,003 um2
of cells and 75 um2 of taps on a core of 140.832 x 105.300 um.

At R = 5 a tile holds 2R = 10 memories of 16.72 x 42.0 um (702 um2 each,
7,022 um2 in all). Its cells grow with the datapath to about 5/4 x 2,003 =
2,504 um2, and its taps take about 104 um2, so the core needs

    (7,022 + 2,504 + 104) / 0.52 = 18,520 um2.

The floorplan script keeps a width of about 1.35 times the height, rounds the
height up to whole row pairs (2 x 0.27 um) and the width to eight sites. That
gives a core of about 158.1 x 117.2 um (217 row pairs) and, with a margin of
two row pairs all round, a die of about 160.3 x 119.3 um. The clock tree and
hold repair add cells after placement, so the routed tile will read somewhat
above 52%. The whole number of row pairs keeps VDD and VSS of the flipped
copies on the same rails as the top's rows.

The memories stand on the three edges away from the spine, with their pin
sides (the long side, on M4) facing a channel of 10 um toward the logic. Rows
0 and 1 have their pairs on the south edge and rows 3 and 4 on the north
edge, the two memories of a pair side by side with their pins facing the
channel between them. Row 2 stands in one column on the west edge, one
memory above the other, with its pins facing east and the address and
control pins of both meeting at the core's mid-height. A channel holds the
bank multiplexer, its register and the hold buffers of the memory inputs.

The adder trees and accumulators lie toward the spine-facing (east) edge,
which carries every signal pin and the clock pin, all within the 50 um of
that edge nearest the die's mid-line. That is 261 pins in 50 um. The
floorplan script puts them on whole M4 tracks (0.048-um pitch), as far apart
as the band allows, which is three tracks at R = 5 against four at R = 4.

The tile is built once, as the southwest copy. The other copies are placed
flipped, so that every tile's pins face the die centre.

==========  ==========  ===========
Instance    Position    Orientation
==========  ==========  ===========
u_tile_0    southwest   R0
u_tile_1    northwest   MX
u_tile_2    southeast   MY
u_tile_3    northeast   R180
==========  ==========  ===========

Die
~~~

The trial placed the top on a die of 354.456 x 227.880 um, with a spine of
59.4 um and a mid channel of 8.64 um (32 rows). At R = 5 the die is
estimated from the tile above. Its height holds two tiles, the mid channel
and a margin of 8 rows (2.16 um) at the north and south edges:

    2 x 119.34 + 8.64 + 2 x 2.16 = 251.6 um.

The top's floorplan script widens the spine from its 46-um minimum until the
top's own cells, grown by 1.2 for scan, repair, the clock tree and hold
buffers, fill a set share of the spine's area outside its memories (half up to release 1.1). The mid
channels are left out of that area, because they carry only the clock trunk
and the register port's wires, with their buffers. The spine is as high as
the core, 251.6 - 2 x 2.16 = 247.3 um. With the top's synthesized cell area
at R = 4 (5,868 um2) and its memories (1,659 um2, that is 702 + 2 x 361 +
234), the spine is

    (1.2 x 5,868 / 0.5 + 1,659) / 247.3 = 63.7 um.

The width holds two tile columns, the spine and a margin of about 4.5 um at
the east and west edges:

    2 x 160.27 + 63.7 + 2 x 4.54 = 393.3 um.

The die is therefore about 393 x 252 um, 1.56 to 1, close to the 3:2
outline. A spine of up to about 73 um keeps the outline within 1.6 to 1.
The placement at R = 5 (run place_r5), with the top's cell area of
6,328 um2, took a spine of 68.1 um and a die of 397.764 x 251.640 um, the
outline of release 1.1.

That top routed its cells at half the spine's free area with room to spare:
global routing used 21% of its resources and detailed routing ended without
a violation after seven passes (run route_r9_top). The spine is therefore
now sized for 55% of its free area. With the half-rate loop pipeline the
top synthesizes at 4,959 um2, and the spine is

    (1.2 x 4,959 / 0.55 + 1,659) / 247.3 = 50.5 um,

which the pin grid of the mirrored tiles rounds to 50.49 um. The die is
2 x 160.27 + 50.49 + 2 x 4.54 = 380.1 um wide, 1.51 to 1 and 95,650 um2. A
spine at the generator's narrowest, 46.0 um, ended global route with two
overflows at the upper tiles' partial sum pins beside the mid channel (run
spine46_top), so the spine stays at 55%.

The mid channel is the one nearest 30 rows (8.1 um) that keeps the flipped
tiles' pins on track, and it was 8.64 um in the trial, 1.36 um under the
10-um limit. It is the only channel between tiles. The spine is the top's
own placement area and not a channel between tiles.

The top's logic and memories are placed in the spine. The broadcast
registers, reduce unit, vector buffer, sequencer and loop pipeline are at the
spine's centre, where the 4 x 261 tile pins converge. The scale memory and
the cell memory sit beside the loop pipeline. The stream interfaces are at
the spine's south end next to their pins, and the register file and PWL
tables are north of the centre. The register port's reg_clk registers are
at the west side of the centre, where the west mid channel meets the spine.

========================  =====  =========================================
Top pins                  Count  Place
========================  =====  =========================================
core_clk                  1      southwest corner
in_*, out_*, core_rst_n   199    south edge, within the spine
reg_*                     79     west edge, at the mid channel
scan_*                    82     north edge, within the spine
========================  =====  =========================================

The south edge has a pin every 0.32 um of the spine, more than six M5 tracks
a pin. The register port is the densest group, 79 pins over the 8.64-um
channel, one every 0.11 um or about two M4 tracks a pin, so it may need a
second layer.

Routing layers
~~~~~~~~~~~~~~

Tiles route on M1 to M6. The top routes signals on M1 to M7. M7 is vertical
in ASAP7, so top wires cross a tile only from north to south, and east-west
top wires use the spine and the mid channels. M8 and M9 carry power only.

Clocking
--------

Clocks and modes
~~~~~~~~~~~~~~~~

==========  =====================================  ===========  ==========
Clock       Period                                 Setup        Hold
                                                   uncertainty  uncertainty
==========  =====================================  ===========  ==========
core_clk    1.111 ns (func), 10 ns (shift)         35 ps        8 ps
reg_clk     10 ns                                  300 ps       8 ps
==========  =====================================  ===========  ==========

The two clocks are asynchronous to each other. The engine has two modes. In
func, scan_en and scan_mode are 0. In shift, both are 1 and both clocks run
at 100 MHz. The shift constraints hold only scan_mode, and time scan_en from
its pin to every scan flip-flop, clock gate and tile pin that it reaches.
Setup is signed off at SS (0.63 V, 100 C) with 5% on-chip variation, and
hold at SS and FF.

Clock tree
~~~~~~~~~~

The core_clk pin is at the southwest corner, the one slot that the chip's
clock spine reaches, which the neighbouring engine uses too. From the pin, a
double-width M7 trunk runs north over u_tile_0 to the west mid channel, and
then east along the channel on M6 to the die centre, with its buffers in the
channel rows. The M7 power straps over u_tile_0 leave the trunk's tracks
free. At the centre the trunk splits into four equal branches to the tile
clock pins, and into the top's own tree. Each tile counts in the balance
with its own spread, from its earliest sink (a weight memory) to its latest
register, as the tile's slow Liberty view gives them (its
min_clock_tree_path and max_clock_tree_path arcs) times the 5% late derate,
which flat timing applies to the tile's own tree while the view carries
none; the middle of that spread meets the middle of the top's groups.
Without the derate, the tiles stood about 10 ps early in the balance and the
skew over all sinks read 102.5 ps in flat timing (run route_r10_top). Counted at its latest register alone,
the tile left its memories 82 ps ahead of the top's middle, and the skew over
all sinks read 117.2 ps in flat timing (experiment drt_load_r7_top). The
memory clock pins hang on the register tree. reg_clk has a small tree of its
own from its west pin.

Insertion delay is read late, at SS with the 5% derate and the port's
driving cell, and must be at most 595 ps to every sink, tiles included.

=====================================  ======
Part                                   Budget
=====================================  ======
Trunk, clock pin to tile clock pins    230 ps
Tile, clock pin to every sink          320 ps
Total                                  550 ps
Limit                                  595 ps
=====================================  ======

The margin is 45 ps. Both budgets are figures as read late, so they include
the derate, and the trunk's includes the driving cell (about 25 ps). A split
of 250 ps and 300 ps taken as unscaled delays would read about
(250 + 300 + 25) x 1.05 = 604 ps, 9 ps over the limit. The skew over all
sinks, tiles included, must be at most 100 ps in flat timing.

Inside a tile the tree is built level by level behind the seven clock gates
of the pipeline, so that a gated register sees as many buffer levels as an
ungated one. The weight memories are taken off the clock while the tree is
built, because the tree builder would otherwise put them on a macro tree of
their own and delay every register to match it. Each memory is then hung on
the ungated tree beside its nearest clock gate, through a buffer at its
clock pin, so that it is clocked 40 to 90 ps before the latest register. That
lead covers the memories' 50-ps input hold without delay cells.

Partition budget
~~~~~~~~~~~~~~~~

The top drives every tile input from a register in the spine and captures
every tile output in a register there. The top gets 60% of the period from
its register to a tile pin and the tile keeps 40%, so the tile's constraints
set 0.6 x 1.111 = 0.667 ns of input and output delay, and leave the tile
0.444 ns from a pin to T0 and from T7 to a pin.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, not
from the clock pin. Every input goes straight to a register, and every output
comes straight from one.

==========================================  ========  ======  =======  =================================
Ports                                       Clock     Input   Output   Left inside the engine
==========================================  ========  ======  =======  =================================
in_valid, in_data, in_last, out_ready       core_clk  500 ps           576 ps, pin to register
in_ready, out_valid, out_data, out_last     core_clk          555 ps   521 ps, register to pin
reg_req, reg_write, reg_addr, reg_wdata     reg_clk   4.0 ns           5.7 ns
reg_ack, reg_rdata                          reg_clk           4.0 ns   5.7 ns
scan_in[38:0] (shift)                       core_clk  4.0 ns           5.965 ns
scan_en (shift)                             both      4.0 ns           5.965 ns, 5.7 ns (reg_clk)
scan_out[38:0] (shift)                      core_clk          4.0 ns   5.965 ns
scan_in[39] (shift)                         reg_clk   4.0 ns           5.7 ns
scan_out[39] (shift)                        reg_clk           4.0 ns   5.7 ns
==========================================  ========  ======  =======  =================================

The last column is the period less the budget and the setup uncertainty (for
example 1,111 - 500 - 35 = 576 ps). scan_in[39] and scan_out[39] serve the
top's chain 7, which holds the reg_clk flip-flops. scan_en reaches the
flip-flops and clock gates of both clocks and the four tile pins. The tile
takes it 6.0 ns after its mean clock arrival (its shift budget), so the top
has 2.0 ns from its pin to the tile pins. Every input is driven by a
BUFx4_ASAP7_75t_R and every output loads 5 fF.

The reset pins are asynchronous and go only to their reset synchronizers.
Each is bounded from the pin, through the synchronizers' clear arcs, to one
period of the clock that it resets. core_rst_n gets 1,111 ps into the
core_clk domain, which leaves 556 ps to in_ready and out_* after their 555-ps
budget, and 4.0 ns into the register port's reg_clk side, to which it is
asynchronous. That is less than the shortest core reset, 4 core_clk cycles
(4.44 ns), so the port's second synchronizer and its launch decision take a
fall before the reg_clk synchronizer can release again (see "Resets and
clock gating"). reg_rst_n gets 10 ns, which
leaves 6.0 ns to reg_ack and reg_rdata after their 4.0-ns budget. A pin that
falls at an edge of its clock therefore reaches the logic behind each port of
that clock by the next edge, and the outputs that it forces low are low at
the receiving registers by then.

The mean arrival depends on which registers are counted. Sign-off of the top
counts the top's own registers, while flat timing of the top with its tiles
counts the tiles' 12,000 registers too, and with the tiles balanced on the
middle of their own spread that mean stands about 22 ps later (run
route_r7_top). The top's own timing at sign-off therefore keeps 30 ps of
setup slack, so that the input budgets hold in both views. The top's ECO
stage repairs setup to 35 ps, because it times its new wires before
extraction.

Resets and clock gating
-----------------------

Each of core_rst_n and reg_rst_n goes through a reset synchronizer
(mvu_reset_sync) in its own domain. core_rst_n also has a synchronizer in the
reg_clk domain, so that the register port stops acknowledging while the core
is in reset. The synchronizer's output asserts at once
when the pin falls and releases after two edges of its clock. With scan_mode
at 1 the synchronizer is bypassed, so the pin acts on the logic directly and
the tester controls it.

The reg_clk copy of core_rst_n resets the reg_clk side of the register port
(its handshake and acknowledge registers) through a further two-flop
synchronizer, and gates reg_ack and reg_rdata through a latch
(mvu_reset_gate) that is open while reg_clk is high. It must not be replaced
by the core_clk synchronizer's output. That output releases on a core_clk
edge, so an acknowledge that was already registered when the core reset came
would reach reg_ack in the middle of a reg_clk cycle, on an untimed path, and
report a write that the reset had erased. With the reg_clk copy, reg_ack
rises only on a reg_clk edge, and an access cut off by a core reset is
launched again once the port leaves reset.

core_rst_n can fall at any point of a reg_clk cycle. A gate that it reached
without the latch would force reg_ack and reg_rdata at any phase, and a fall
just before a rising edge would reach a capturing register as it samples, so
that the register could take reg_ack high with part of reg_rdata already 0.
The latch passes a fall in the first half of the cycle at once and holds one
in the second half until the next rising edge. The latest force therefore
starts at the falling edge of reg_clk, half a cycle before the capture, and
flat timing checks that it arrives in time. An acknowledge whose cycle is in
its second half when the reset comes completes with its whole read data. It
always belongs to an access that the core made before the reset, because the
acknowledge crossed from the core_clk side before the fall. If an
acknowledge is registered at the rising edge at which the latch closes the
gate, reg_ack can show a pulse of a few picoseconds after that edge, which a
register that captures at the next edge does not see. The constraints drop
setup from reg_clk into the latch. The release of the reg_clk synchronizer
reaches the open latch after the rising edge, so the latch always borrows
and would read 0 slack, while the gate's other input holds the outputs low
for that cycle, because the port's logic stays in reset for two more edges.
An assertion in the register port checks that the gate never opens while
the port's logic is out of reset.

The port's logic takes the reset two reg_clk edges after the synchronizer,
and the gate stays closed until that logic has been reset, so that no
acknowledge registered in between reaches the pin. Nor does the logic launch
an access in between, because a short core reset can already be over on the
core_clk side, and the access would then be made before the port leaves
reset and again after it. The launch decision reads the synchronizer's output
directly. A fall close to a reg_clk edge can leave that decision undecided
for one cycle, and the port's logic is reset two edges later in any case.

The synchronizer outputs gate in_ready and out_valid, and for reg_rst_n also
reg_ack, directly after their registers, so no transfer completes from the
cycle in which a reset pin falls, if the pin falls early enough in a cycle of
its clock (see "Port budgets"). A core reset reaches reg_ack through the
latch above. All other logic resets synchronously from the same output,
because ASAP7's scan flip-flop has no reset pin. The exception is the path of
a packet's words to its memory. When a core reset comes just after a
packet's last beat, up to four of its words are still in the input
interface's skid buffer, its parser and its output slot, or in the tile port
and tile pin registers, and an h write can hold a vector word in the slot for
one edge. The input interface lets such a packet run on for at most five
edges of the reset, while in_ready stays low, and its slot keeps a stalled
word. The write registers of the tile ports and tile pins carry no reset,
and the vector buffer keeps its bank select until the packet has been
written. A core reset lasts at least six core_clk edges when core_rst_n
falls as the integration notes require, so the input interface is cleared
at least once before the core leaves reset. Each tile gets its reset
from a register in the spine. Clocks run during reset, and every clock gate is
forced open while its domain's reset is asserted, so gated registers are
reset too. A reset held for the 4 cycles that the interface guide requires
therefore reaches every register.

The clock gates are ICG cells behind mvu_clock_gate, with scan_en on their
test enable. They gate the tile pipeline between passes, the memory of the
idle weight bank, the loop pipeline, and register and table writes.

Power
-----

IR drop budget
~~~~~~~~~~~~~~

Static IR drop must be at most 3% of the supply on each rail. The drops of
the two levels add, so the limit is divided between them: 0.5% inside a tile, which is
fed over all its M6 supply pins, and 2.5% at the top, which carries the drop
from the bumps to the tiles. Sign-off reads IR drop at the typical corner
(0.70 V), where the shares are 3.5 mV and 17.5 mV.

IR power
~~~~~~~~

For IR analysis every memory is taken as read every cycle, at 3 mW for each
256 x 64 memory and 2 mW for each smaller one. The logic adds the power of
the workload run, which is measured and not estimated here.

==============================  ======================  ======  =======================
Level                           Memories                Power   Density
==============================  ======================  ======  =======================
Tile                            10 x 3 mW               30 mW   1.62 W/mm2 of tile core
Top, own                        3 mW + 3 x 2 mW         9 mW
Engine                          41 x 3 mW + 3 x 2 mW    129 mW  1.30 W/mm2 of die
==============================  ======================  ======  =======================

The densities use the estimated tile core (18,520 um2) and die (393 x 252
um). At 0.70 V the memories alone draw about 184 mA, 43 mA of it in each
tile.

Power grid
~~~~~~~~~~

The engine is fed from flip-chip bumps on a 35-um checkerboard, VDD and VSS
alternating, so each rail's bumps are 35 x 1.41 = 49.5 um apart, about
50 um. The die has room for about 40 bumps of each rail. Each bump is given
to sign-off as a source patch on the M9 straps under its 16-um pad, rather
than as a point source, which would overstate the drop at the pad.

=====  =============================================================================
Level  Grid
=====  =============================================================================
Tile   M1 and M2 rails, M5 and M6 straps, supply pins on M6; memory supply pins on M4
       joined to the M5 straps
Top    rails and M5 and M6 straps in the spine and channels, M7 straps across the whole
       die joined to the tiles' M6 pins, M8 and M9 straps for power only, M9 fed at
       the bumps; each memory has its own M5, M6 and M7 straps up to M8
=====  =============================================================================

The top's grid carries the tiles' current as well as its own. Sign-off
counts each tile at the power of the tile's own run, which adds the IR power
above to every memory's Liberty power: 60.7 mW a tile (run route_r5), and
about 269 mW for the engine. At 0.70 V that is 384 mA, or 3.8 A/mm2 over
the die, and 87 mA enters each tile through its M6 pins.

Most of the top's drop is in M8 and M9, which spread each bump's current
over the die. A strap of width w at pitch p for its rail collects a band p
wide, so with current density J and bumps a distance L apart along it, the
drop at its middle is about 0.401 ohm/sq x J x (p/w) x L^2 / 8. M9's 0.401
ohm/sq makes the ratio p/w the quantity to choose. At J = 3.8 A/mm2 and
L = 70 um (the next bump of the rail in the same column), the first grid's
p/w = 11 gives 10 mV on M9 alone, more than half the top's 17.5 mV. M8 and
M9 are therefore drawn at 1.8 um on a 6.0-um pitch for each pair (p/w =
3.3), close to the layers' 2.0-um maximum width and 1.0-um spacing, which
brings that term to 3 mV. They carry no signal, so they can be this dense.

The flow's estimate of sign-off's ir check (flow/mvu_top/ir_check.tcl, with
sign-off's resistances, sources and power) gives these drops on the placed
top:

======================  =====  ===========  ===========  ==========================
M8 and M9 straps        p/w    VDD          VSS          Database
======================  =====  ===========  ===========  ==========================
1.6 um, 17.6-um pitch   11     4.98%        4.50%        routed top of route_r5_top
1.6 um, 8.8-um pitch    5.5    2.62%        2.53%        placed top of route_r6_top
1.8 um, 6.0-um pitch    3.3    1.92%        1.84%        placed top of route_r6_top
1.8 um, 6.0-um pitch    3.3    2.54%        2.74%        area_r10_top, M7 every 10.8 um
1.8 um, 6.0-um pitch    3.3    1.45%        1.14%        area_r10_top, M7 every 5.4 um
======================  =====  ===========  ===========  ==========================

The worst point is inside a tile in every case. The analysis draws a
tile's current near one point of its M6 pins, so the M7 straps next to
that point decide much of the tile's drop. On the outline of release 1.2
the mirrored tiles' point lay 4 um from the nearest M7 pair at a 10.8-um
pitch, against 0.4 um for the other two tiles, and their drop rose to
2.74%. The top's M7 straps are therefore drawn every 5.4 um. Sign-off's run of
route_r5_top read 3.23% at the cell memory because it counted the tiles at
no power at all, since the tile's own run had not finished.

A memory draws up to 7 mW (the cell memory, a 64 x 64 register file) from an
8.4-um footprint. Its own grid gives it M5 straps every 1.08 um, M6 every
2.7 um and M7 every 2.72 um, so that its current reaches M8 over several
straps of each layer rather than over the die grid's single M5 and M7
strap across it.

Scan
----

Each tile has eight chains and the top has eight of its own. Tile k's chains
use scan_in and scan_out bits 8k to 8k+7, and the top's use bits 32 to 39.
At the top, chains 0 to 6 (bits 32 to 38) hold core_clk flip-flops and chain
7 (bit 39) holds the reg_clk flip-flops, so no chain mixes clocks.

ASAP7's scan flip-flop (SDFH) has only an inverting output, so every chain
inverts its data once for each flip-flop, and the shift test allows for it.
No chain ends on the first stage of a synchronizer. The clock gates take
scan_en on their test enable, so every register shifts.

The chains are stitched by location after global placement. Once the top's
clock tree is built, each core_clk chain at the top keeps its flip-flops but
is ordered again, clock leaf by clock leaf in the order of the tree above
the leaves. A shift path then joins two flip-flops whose clock paths share
all but their last stage or two. Two neighbours below different clock gates
lose hold to the 5% derate on their unshared clock paths even at equal
arrival, and the location order left 5,280 failing hold endpoints after the
tree (run route_r5_top), against 1,130 in the tree order.

Library set
-----------

flow/setup_libs.py builds the library set under build/ from the installed
ASAP7 platform. It links every view of the kit except the SLVT and SRAM-Vt
standard cells and the multi-bit flip-flops (whose LEFs hold SLVT masters
too), and marks every SLVT cell dont-use. Synthesis, clock tree synthesis,
hold fixing and ECOs read only this set, so none of them can place an SLVT
cell. The kit's DRC and LVS decks apply unchanged.

The design rule manual sets the spacing of M1, M2 and M3 by the lengths of
the two facing edges (M1-M3 design rules, S.1 to S.5), and the flow's deck
leaves those rules unchecked at wire ends. rules/short_edges.drc measures
them: sign-off runs it as an own deck at both levels, and make signoff runs
it over both whole dies (scripts/short_edges.py). The kit's technology LEF
gives the router 18 nm where the manual asks 25 to 31 nm, so both levels
still break these rules where the router's vias land on cell pins, and on
M3 beside the supply via stacks' pads. The misses stand in sign-off's
pending list with their counts. ``make ROUTER_EOL=1`` gives the router an
end-of-line rule from the manual's figures in a copy of the technology LEF
(flow/router_eol.py), an experiment that the build does not use yet.

LVT is the first flavour of the set, so flip-flops, clock buffers, ties, taps
and fill are LVT. The rest of the logic uses RVT and LVT as timing requires.
A per-level Vt report, read from the routed databases of mvu_tile and
mvu_top, gives the RVT and LVT split and must show zero SLVT instances.

The memory Liberty models of the kit are abstract views with one typical
corner. Every timing figure on a memory path, at any corner, is therefore an
estimate.

Block views
-----------

The Liberty view of a level is written once for each corner, each in a
session of its own with only that corner's libraries loaded, from the
level's routed database and parasitics and its func constraints without the
port driving cell. OpenSTA's write_timing_model fills each clock-to-output
table with the latest arrival at the output, scaled by the driving cell's
own load table, so the view read hold on paths out of a tile about 15 ps
better than flat timing (+18.9 ps against +3.8 ps on u_tile_0/psum_data[113]
in run route_r6_top). The flow therefore times every output again at each
load of its table, with the port loaded by that capacitance and no derate
(the level above derates the arc), and writes the earliest arrival into the
fast view, which the level above reads for hold, and the latest into the
slow and typical views, which it reads for setup. Setup read from the fast
view is optimistic by the difference, a few picoseconds against the
hundreds of picoseconds of setup slack at FF. The setup and hold arcs of the
inputs are write_timing_model's own: the largest margin over the paths,
without derate.

Each load must be timed with the wires read again (the SPEF, or the
placement estimate of a placed block). The timer keeps the wire models that
it reduced for the load of the constraints (5 fF), so without a new read
the 1.44 and 2.88 fF points of every table held the 5 fF arrival. In the
tile's fast view of run route_r7_top they were 5.0 to 5.7 ps late, and hold
out of a tile read +17.7 ps through the view against +13.0 ps flat. With
the wires read again the same path reads +12.6 ps through the view, and the
worst 40 paths out of a tile read within 1.5 ps of flat timing.

The top's clock ports carry min_clock_tree_path and max_clock_tree_path
arcs for the level above. write_timing_model leaves out the sinks inside
the tiles and can write a max below the min (route_r7_top, slow view,
core_clk falling: 416.3 ps min, 269.9 ps max), so the top's views time every
sink again without derate, add each tile's own arcs at its clock pin, and
write the earliest and latest arrival of each edge.

Synthesis
---------

The tile is synthesized flat, so that the constant addends and sign bits of
its Booth products fold into the adder trees. It keeps the kit's adder map,
which builds the carry-save trees from full adders, but skips Yosys's
generic ABC pass that runs before the map (SYNTH_ARGS = -noabc). That pass
folds the carry-propagate adders into majority chains, which the map then
builds as ripple adders. With it, the accumulators failed setup by 145 ps
before placement. Without it, the placed trial tile has +146 ps of setup
slack at the slow corner.

The top leaves its adders to ABC instead of the kit's map, because the map's
ripple chains were the longest paths of the loop pipeline.

Verification plan
-----------------

The reference model computes every output word of a run from the
packets, the register writes and the arithmetic above, bit for bit. The
self-checking testbench is written from the interface guide and this page,
by an engineer other than the RTL's author. It compares every output word and
register read with the model and ends each run with BENCH PASS or BENCH FAIL.

================  =======================================================================
Run               Content
================  =======================================================================
workload          The throughput case (H = 64, X = 64) over 12 steps of one sequence,
                  with x streamed ahead and out_ready high. It prints FIGURE
                  lstm_step_cycles (at most 300) and FIGURE recurrent_loop_cycles (at
                  most 30), and gives the activity for power.
dense             Dense layers with every function and short LSTM layers, on vectors of
                  1 to 13 words, so that passes under 2R = 10 cycles are padded.
column_split      Column-split dense layers of 1, 4, 5, 7, 8 and 13 rows, of which 5 and
                  13 end on a final unit, and LSTM layers of 1, 3, 8, 9 and 17 units, 2
                  to 4 steps each. Eight of the layers have C = 4, one word for each
                  tile. Every row has its own scale and bias, so that a scale word read
                  for the wrong unit shows in the results. Layers of C = 1, 2 and 3
                  with column split set raise config_error and start no step.
largest           The largest layers: 1,024 x 80 in row split and in column split and an
                  LSTM layer of 20 units on the same words, which fill the 512 words of
                  every row, and 152 x 512, which uses 494. The first is loaded from
                  WEIGHT_BASE 300, so that its addresses wrap past 511.
backpressure      out_ready held low for long stretches in LSTM and dense layers, with no
                  word lost or repeated.
core_reset        core_rst_n alone in mid-traffic. No transfer completes while it is low,
                  and an input beat and a register access come in the first cycle after
                  it ends. A core reset of 4 cycles falls just after reg_ack rises for a
                  write, and again for a read, and the access is served again after it.
                  A CTRL.run write is cut by a core reset, and a vector and then
                  weights follow in the first cycles after it. The step must use the
                  new weights, because run is still 0 when they arrive.
reset_after_load  A weight packet and a scale packet, each followed 0 to 4 core_clk cycles
                  after its last beat by a core reset. The next step reads every word of
                  both, chosen so that any lost word changes a result.
reg_reset         reg_rst_n alone in mid-traffic while the core runs on, and an access in
                  the first reg_clk cycle after it ends.
registers         Reset values, reads and writes, W1C bits and unlisted addresses of the
                  register map, with the PWL tables' reset values.
sequences         Sequences back to back with and without the start flag, inputs sent
                  only after each h(t) is read and streamed several steps ahead, and
                  input lengths that are not a multiple of 8 (39 and 60). Every vector
                  without the start flag follows an LSTM step of its own layer. With
                  X = H = 64, the first vector of a new sequence is offered from about
                  45 cycles before the end of the last step of the sequence before to
                  15 cycles after it, and while that step is held between passes.
loads_errors      Weight and scale packets during steps, early and late in_last, unknown
                  packet kinds, headers that set bad_packet (W = 0, a vector of
                  W = 129, weight rows 5 to 7), and invalid layer registers,
                  LAYER_X = 0 among them (config_error). The next model's weights and
                  scales, on the same words, are sent right behind the last vectors
                  of a model, while its last vector arrives, waits loaded and runs.
                  A dropped packet of 1,000 beats whose words look like load headers
                  streams while STATUS.loading is read as 0.
streams           Vectors that trickle in with gaps while h words are written, with
                  random and bursty out_ready, and dense and LSTM layers in turn. A
                  dense vector longer than the running LSTM step's CX is sent during
                  that step and waits for its end (LSTM CX = 4, H = 32, then dense
                  CX = 8).
loop_edges        An LSTM layer of H = 65 and X = 64 over 6 steps, whose last pass holds
                  five units, with the loop and the step measured and checked as in
                  workload. Then column-split layers of C = 12, in which the first
                  partial sum of a pass follows the last one of the pass before by 3
                  cycles, while a burst of two units still has a pair to hand out:
                  dense layers of 20, 15 and 13 rows and LSTM layers of 17 and 10
                  units. Last, a dense identity layer whose every row has a s + 2^15
                  within 4 of a multiple of 2^16, with the bias set so that z one
                  higher or lower changes the output.
================  =======================================================================

In every run the testbench also checks that reg_ack changes only at a rising
edge of reg_clk, or falls with a reset pin.

Sign-off allows twelve runs of a bench. The top's bench has twelve without
reset_after_load, so that run is the top's extra bench, which coverage and
mutants count, and a run of the tile's bench, which also runs on the tile's
netlists inside the top's RTL. It is not run on the top's netlists. A second
extra bench, scan_reset_tb, reads ID through a core reset with scan_mode at
1, where the reset pins act on the register port directly, at eight phases
of core_clk against reg_clk, and checks that the access takes as many
reg_clk cycles as from idle. A third, reg_gate_tb, drops core_rst_n at 24
phases of a reg_ack cycle, for reads of ID and LAYER_X and for writes of
LAYER_X, and at 100 phases of the five cycles before it. A register that
captures at each rising edge of reg_clk must see either no acknowledge or
one with its whole read data, reg_ack and reg_rdata must never change while
reg_clk is low, a fall in the second half of the acknowledge cycle must let
the access complete, and every other access must be made again after the
reset, as a read of LAYER_X shows for the writes. These benches do not run
on netlists. The zero-delay simulation cannot show how late a fall in the
first half of a cycle reaches the pins; flat timing measures that.

The workload run prints lstm_step_cycles as measured at the output stream and
reads recurrent_loop_cycles from LOOP_CYCLES over the register port. It
checks the two against the relation in "Step time" above, and the loop_edges
run does the same for its layer of H = 65. All runs together must stay under
40 seconds.

Mutants that survive the bench get a better test. Those that are left
break only the clock and memory rules above ("Tile pipeline", "Loop
pipeline"), or a bit that the arithmetic never uses, and change no port
under any legal stimulus. The testbench sees the engine at its ports alone,
as sign-off's bench rules require, so no test can catch them:

- the top's vector buffer bank 1 enable held at 1 adds reads that nothing
  captures, because the sequencer takes a word only one edge after an
  enabled read of the same address, and the banks swap only between steps;
- the tile's clock gate enables of T1 to T6 held at 1, or with the reset
  term inverted, leave a stage's clock running between passes. A stage
  register is read only when the stage after it is enabled, and then holds
  the same value either way. The accumulator adds stale sums only after a
  pass's last chunk, because the chunks of a pass reach a tile in
  consecutive cycles, and the first chunk of the next pass loads it again.
  These registers have no reset, so the reset term changes nothing;
- the loop pipeline's stage 6 clock enable opened for pair 0 as well as
  pair 1 loads the tag and the o delay register with pair 0's values, and
  pair 1 loads them again at the next edge, before stage 7 reads them;
- a dequantizer's carry-save sum inverted in any of bits 0 to 3. The carry
  word is zero in those bits for every accumulator, scale and bias, so they
  never carry into the bits from 16 up that z keeps. A SAT proof of the
  product and final add alone (Yosys sat) shows it, where sign-off's proof
  over the whole engine does not finish.

Sign-off runs the bench on the RTL and on the netlists, and measures coverage
and mutants on it. The project's own scripts cover the rest:

- a shift simulation through every chain of both levels, allowing for the
  inversion;
- a short four-state simulation in which no control output is unknown after
  reset;
- flat timing across both levels, with every level's netlist and parasitics;
- insertion delay and skew over all sinks of both levels;
- utilization of the placed tile, channel widths and aspect ratio;
- the Vt split at every level.
