Channel pipelines
=================

Each camera has one ``channel_unit`` in the core domain. It takes the capture stream, converts every
pixel pair to LUV, computes the channels of octave 0 on one pipeline and those of octaves 1 and 2 on
a second pipeline, and sends the octave cells (k = 0, 4 and 8) on the scale cell stream. The
arithmetic is exactly that of "Channel computation" above. This section describes how the unit
schedules that arithmetic, what it stores, and what you see at its ports.

==================  =====================================================================
Module              Contents
==================  =====================================================================
``channel_unit``    frame state, color stage, both pipelines, sequencers, FIFOs, credits
``channel_color``   pair collection and the YCbCr to LUV conversion
``channel_octave``  smoothing, gradient, CORDIC, normalization, orientation split, cells
``channel_ram``     simple dual-port memory, two-cycle read
``channel_table``   constant table with two read ports, two-cycle read
``channel_fifo``    show-ahead FIFO with a registered read
``channel_queue``   sixteen-entry ring that carries slot fields down a pipeline
==================  =====================================================================

The geometry comes from ``geometry.vh``, so you build the product unit with ``-Irtl/geometry/full``
and the 320x256 test unit with ``-Irtl/geometry/ci``. The table files are parameters (``L_TABLE``,
``RECIP_TABLE``) with paths relative to the repository root.

Ports
-----

=================  =====  ===  =================================================================
Port               Width  Dir  Meaning
=================  =====  ===  =================================================================
``clk``            1      in   core clock, 90 MHz
``rst``            1      in   core reset, synchronous, active high
``flush``          1      in   drop the frame in progress while high (frame control)
``cap_*``          20     in   capture stream, ``cap_ready`` out
``sc_*``           118    out  scale cell stream, octave cells only, ``sc_ready`` in
``frame_start``    1      out  one cycle when a frame start word is taken
``frame_end``      1      out  one cycle when a frame ends, see below
``frame_good``     1      out  with ``frame_end``: the frame was complete and good
``frame_number``   16     out  number of the current frame, valid with both pulses
``luv0_*``         1+24   out  LUV pixels of octave 0 in raster order, ``{V, U, L}``
``luv1_*``         1+24   out  LUV pixels of octave 1
``luv2_*``         1+24   out  LUV pixels of octave 2
=================  =====  ===  =================================================================

The camera index of the event pulses is that of the instance. The ``luv*`` ports are for the
testbench and are left open in the product.

Cycles per pixel
----------------

Every part of the unit works in slots of three core cycles, one per channel L, U and V. A 1280-pixel
line needs 1282 slots (two more for the right edge, see below), which is 3846 cycles. A sensor line
lasts 3300 pixel clocks, 4000 core cycles at 74.25 MHz and 3960 at the 75 MHz the pixel clock is
constrained to, so octave 0 is busy 97.1% of the time in the worst case. Two cycles a pixel would
leave more margin, but one datapath could then no longer serve the three channels in turn, so the
smoothing, gradient and squaring logic would be needed twice. Three cycles a pixel lets one datapath
serve L, U and V in turn, lets each line memory hold one channel column per word, and lets the color
stage share three multipliers for X, Y and Z. The u and v quotients also share one shifter. The
product XR enters it one cycle before 9YR, and both are shifted right by p + 2, where p is the
leading-one position of D, because 4XR >> (p + 2) equals XR >> p exactly.

The slots are aligned to a free-running three-cycle phase: the color stage issues in phase 2, octave
0 in phase 0 and octaves 1 and 2 in phase 1. The reciprocal table's second port and the cell output
are therefore never requested twice in one cycle.

Octaves 1 and 2 produce 640 and 320 pixels every 2 and 4 lines of octave 0, 5/16 of its pixel rate.
On their shared pipeline they take 2 x 642 + 322 = 1606 slots every four lines, 31% of that
pipeline.

Pipelines
---------

A slot is one position (x, r) of an octave image, with x from 0 to W + 1 and r from 0 to H + 2.
Slots with x < W and r < H carry a pixel. The others carry none and only drain the pipeline. One
slot computes four things at once, each at its own offset from (x, r):

=======================  ==============  ========================
Step                     Position        Uses
=======================  ==============  ========================
vertical smoothing sum   (x, r - 1)      P(r - 2), P(r - 1), P(r)
smoothed value S         (x - 1, r - 1)  three vertical sums
gradient, CORDIC, M      (x - 1, r - 2)  S of rows r - 3 to r - 1
normalization and cells  (x - 2, r - 3)  M of rows r - 4 to r - 2
=======================  ==============  ========================

Image edges replicate by substitution, not by reading outside the image. For example, the gradient
of row 0 uses S(0) in place of S(-1), and the smoothing of the last column uses its own vertical sum
in place of that of column W. The row and column tests are made once when the slot is issued and
travel with it.

The octave 0 pipeline takes its pixels from the color stage. The octave 1 and 2 pipeline runs whole
rows, one octave at a time: octave 1 pixels come from octave 0 slots of odd rows, octave 2 pixels
from octave 1 slots of odd rows, each the rounded mean of a 2x2 block, taken from the current pixel
and the row memory as they pass. Octave 2 row m needs octave 1 row 2m + 1, and octave 1 row 2m + 1
starts only after octave 2 row m - 1 is done, so the octave 2 FIFO never holds more than one row.
Between images the pipeline switches octave only at row boundaries, where the left edge replaces all
horizontal history anyway.

The gradient channel is chosen on the exact squared magnitude, through two multipliers shared by the
three channels. The CORDIC is unrolled, one iteration a cycle, with x and y in 15 bits. The largest
value is 1.65 x 4 x 1020 x sqrt(2) = 9502. The angle is not accumulated step by step. Each step
records whether it turned clockwise (y < 0), and the angle z = 853 - 2T, where T is the sum of the
arctangents of those steps, is formed once at the end from two 32-entry tables of five steps each.
This is the accumulated angle exactly, and it needs two table lookups and two adders instead of
ten 11-bit adders. The normalization reads
``NTAB[f]`` as ``RTAB[4f]`` from the reciprocal table, which is exact because 2^26 / (1024 + 4f) =
2^24 / (256 + f). ``make channels-tables`` checks the two table files against each other.

A cell keeps nine sums, not ten. Each pixel adds 256 Mn over its two orientation bins, so the sixth
bin is 256 x sum(Mn) less the other five and is computed when the cell is quantized.

Memories
--------

Every line memory is read and written one channel column at a time, so its word width is fixed by
what one column must remember. The row memory keeps, for each channel, P(r - 1), P(r - 2), S(r - 2)
and S(r - 3), which is 8 + 8 + 10 + 10 = 36 bits. This costs 0.83 block more at octave 0 than four
LUV rows packed at 24 bits (6.67 blocks), and nothing at octaves 1 and 2, because it needs one
smoothing datapath instead of three and no word alignment logic. A block holds 18,432 bits, and each
count below is the bit total divided by that and rounded up.

================================  ==========  ============  =======  ==========  ======
Memory                            Per column  Words x bits  Bits     Arithmetic  Blocks
================================  ==========  ============  =======  ==========  ======
octave 0 rows (P, P, S, S)        3 x 36      3840 x 36     138,240  7.50        8
octave 0 magnitude (M, M, angle)  1 x 35      1280 x 35     44,800   2.43        3
octave 0 cell sums                3 x 54 / 4  960 x 54      51,840   2.81        3
octaves 1, 2 rows                 3 x 36      2880 x 36     103,680  5.63        6
octaves 1, 2 magnitude            1 x 35      960 x 35      33,600   1.82        2
octaves 1, 2 cell sums            3 x 54 / 4  720 x 54      38,880   2.11        3
octave 2 row FIFO                             512 x 24      12,288   0.67        1
reciprocal table (and NTAB)                   1024 x 17     17,408   0.94        1
lightness table                               1024 x 8      8,192    0.44        1
total                                                                            28
================================  ==========  ============  =======  ==========  ======

The three cell words hold the sums {O0, O1, L}, {O2, O3, U} and {O4, Mn, V}, with 20-bit orientation
and magnitude fields and 14-bit LUV fields. The 28 blocks are those of the synthesis report of
``make channels-timing`` (see Results). The small FIFOs (16 LUV pixels, 16 octave 1 pixels, 32
output cells) and the slot queues are distributed RAM.

Output and back-pressure
------------------------

Cells of one octave leave in raster order, and octaves interleave. The output FIFO holds 32 cells,
which is at least 192 cycles of output even when both pipelines emit a cell every 12 cycles, and it
absorbs a stall of ``sc_ready`` up to that length without slowing the unit. The pipelines never stop
once a slot is issued. Instead, a slot that will produce a cell is issued only when the FIFO has a
free entry that no earlier slot has claimed, and likewise for slots that produce octave 1 or 2
pixels and for pixels entering the color stage. A longer stall holds the slots back, which holds
``cap_ready`` low, so you lose no cell. Because octave 0 has only 2.9% spare time, a long stall must
be made up before the capture FIFO (2048 words) fills. With 10% of output cycles stalled at random,
the waiting pixels peak at 766 at the end of each active line in ``make channels-full``.

Frames
------

The unit waits for a frame start word, discarding anything else, and takes it only when the previous
frame has left the pipelines and the output FIFO is empty. ``frame_start`` then pulses with the new
number, which ``sc_frame`` carries on every cell of the frame. The empty test is registered, because
its flags come from pipelines placed all over the unit, so a start is taken a cycle after the unit
has emptied.

``frame_end`` pulses when the unit takes a frame end word, before the frame's last cells, which
follow for three more rows of octave 0 (11,630 cycles, 129 us, at 1280x720 in
``make channels-full``). ``frame_good`` is
set only for a frame end good word that follows exactly IMAGE_HEIGHT lines of IMAGE_WIDTH pixels.
The unit drops the frame in progress, emits no further cell of it and waits for the next frame start
in these cases:

=====================================  ====================  ==============================
Event                                  ``frame_end``         Remark
=====================================  ====================  ==============================
frame end bad word                     bad, at the word
frame end good word, frame incomplete  bad, at the word      the capture unit should not
                                                             send this
pixel with wrong ``cap_sol``           bad, at the end word  it and later words are dropped
pixel after the last line              bad, at the end word
frame start inside a frame             bad, then the start   the start is taken afterwards
``flush`` high                         none                  frame control closes the frame
=====================================  ====================  ==============================

Cells of a dropped frame that were already in the output FIFO still leave, each correct and carrying
that frame's number, because a cell offered on ``sc_valid`` must stay offered. A frame control that
drops a frame discards them.

While ``rst`` is high, ``cap_ready`` and ``sc_valid`` are low. The reset clears the frame state,
both pipelines and every FIFO including the output FIFO, and it raises no ``frame_end``. The frame
number and the input pixel position are loaded by every frame start and have no reset, so
``frame_number`` is unknown until the first ``frame_start``. No datapath register has a reset. The
unit takes a frame start from the third cycle after ``rst`` falls.

Verification
------------

The testbench ``tb/channels/channel_tb.cpp`` drives the capture stream from a raw video file (two
bytes a pixel, Y then C) made by ``tb/channels/make_video.py``, and compares every octave cell and
every pixel of the three LUV images with ``color_convert``, ``octave_downsample`` and
``octave_channels`` of the reference model. It also checks the raster order of the cells, that no
cell repeats, the count of cells and pixels of every complete frame, the event pulses, and that a
stalled cell holds. A frame plan sets what each frame does: ``good``, ``short`` (a short line),
``endbad``, ``flush``, ``missing`` (no frame end) and ``reset`` (``rst`` for three cycles in
mid-frame, with the next frame start offered in the first cycle after it). With ``--rate`` the words
arrive at the sensor's timing, 75 MHz and 30 blanking lines, and the testbench fails if more than
one line of pixels waits.

Verilator has two states, so a register left out of the reset would not show there. The testbench
``tb/channels/channel_reset_tb.v`` therefore runs the 320x256 unit in Icarus with four-state values.
It holds ``rst`` for three cycles, sends eight rows of a frame, resets the unit for three cycles
while a pixel is offered, offers a frame start in the first cycle after that reset and sends eight
more rows. It fails if ``cap_ready`` or ``sc_valid`` is high or unknown in any cycle of reset, if
any ready, valid or frame pulse is unknown in any cycle after reset, if a cell, LUV pixel or frame
number is unknown while its valid or pulse is high, or if no cell leaves after the second reset.
Note that a register whose unknown value only selects a ``case`` branch is not caught, because
four-state simulation takes the default branch. Leaving the reset out of the frame state was
missed this way, while leaving it out of ``frame_end`` is caught.

===============================  ======================================================================
Target                           What it runs
===============================  ======================================================================
``make channels-lint``           ``verilator --lint-only -Wall`` at both geometries
``make channels-tables``         NTAB[f] == RTAB[4f] over the generated tables
``make channels-test``           lint, tables, the reset test and its planted fault, then at 320x256:
                                 eleven frames of all six plans with 30% random and 3000-cycle output
                                 stalls and 10% input gaps, and four frames at sensor timing with 20%
                                 output stalls
``make channels-reset``          the four-state reset test in Icarus
``make channels-reset-plant``    the reset test on a copy whose ``frame_end`` has no reset, which
                                 must fail
``make channels-full``           three 1280x720 frames (good, frame end bad at row 333, good) at sensor
                                 timing with 10% output stalls, outside CI
``make channels-mutant``         the testbench on a copy whose sixth bin rounds one step high, which
                                 must fail
``make channels-timing``         synthesis and out-of-context place and route at 120 MHz, seeds 1 and
                                 2 side by side, with the worst routed endpoints and the reciprocal
                                 path
===============================  ======================================================================

Results
-------

========================================  ==============================================
Run                                       Result
========================================  ==============================================
``make channels-test``                    52,624 and 21,580 cells, 0 mismatches, capture
                                          FIFO peak 190 of 320 pixels
``make channels-reset``                   20,394 cycles, 160 cells, no unknown output
``make channels-reset-plant``             fails in the first cycle after reset, as
                                          required
``make channels-full``                    185,440 cells, 0 mismatches, capture FIFO peak
                                          766 of 1280 pixels
``make channels-mutant``                  fails as required
``make channels-timing``                  see below
========================================  ==============================================

Resources and timing of one unit at 1280x720, from ``make channels-timing`` (yosys ``synth_ecp5
-nowidelut``, nextpnr-ecp5 out of context with the heap placer, 85k, CABGA554, speed 8, 120 MHz).
The column "Before" is the RTL before the changes described below, run the same way.

==================================  ==========  ==========  ============================
Item                                Before      After       Budget for both units
==================================  ==========  ==========  ============================
LUTs (TRELLIS_COMB)                 7,423       7,086       about 15,000
flip-flops (TRELLIS_FF)             6,843       6,720
distributed RAM (TRELLIS_RAMW)      104         104
DP16KD                              28          28          60 with the capture FIFOs
MULT18X18D                          21          21          about 48
core clock, seed 1                  140.75 MHz  137.14 MHz  120 MHz, a third above 90 MHz
core clock, seed 2                  131.39 MHz  143.14 MHz
reciprocal path slack, seed 1       not run     1.66 ns
reciprocal path slack, seed 2       2.32 ns     2.67 ns
==================================  ==========  ==========  ============================

Both units together use 14,172 LUTs, 56 blocks and 42 multipliers. The customer's estimate for
capture, color and three-octave channels of both cameras is 11,600 LUTs and 36 multipliers, so the
units alone are over it (see "Size" below).

The reciprocal path runs from the denominator D = X + 15Y + 3Z through the leading-one search,
the normalization shift, port A of the reciprocal table and the X and Y multipliers to the shared
u and v shifter. ``make channels-timing`` reports its worst routed endpoint as the path group
``luv-reciprocal``. After the changes that endpoint is the register after the X or Y multiplier
(6.67 ns on seed 1, 5.67 ns on seed 2), whose inputs come from registers. Before, on seed 2, it
was the register after the X multiplier at 6.01 ns. Seed 1 of the RTL before the changes was
routed without an SDF, so its reciprocal path was not measured.

Worst routed endpoints, from the SDF of each run:

==============================================  ==============  ==============
Endpoint                                        Before, seed 2  After, seeds
                                                                1 and 2
==============================================  ==============  ==============
``octave12.stack_ram.read_data``                7.61 ns         7.11, 6.99 ns
``color.blue_product``                          7.37 ns         5.79, 5.87 ns
``color.pair_green_blue``                       7.22 ns         6.27, 6.40 ns
``octave0.magnitude_ram.read_data``             7.20 ns         7.29, 6.46 ns
``color.red_product``                           7.18 ns         5.95, 6.01 ns
``color.green_product``                         7.14 ns         5.86, 6.00 ns
``octave12.share_low``                          6.91 ns         7.00, 6.91 ns
``octave12.norm_product``                       5.69 ns         7.06, 6.08 ns
==============================================  ==============  ==============

The line memories read through the two-cycle ``channel_ram``. Its first register is the block
RAM's own output, so the depth multiplexer of the 8 blocks of the octave 1 and 2 row memory sits
between 4.26 ns of clock-to-output and the second register. The start decision of the frame state
takes the registered busy flag ``busy_q``, which arrives at 4.57 and 3.67 ns (4.90 ns before),
far from the worst endpoints. Before the flag was registered, a whole-image route measured
13.37 ns on it, and the whole-image route made after that change no longer lists it among its
worst paths. No whole-image route was made with the RTL of this section.

The figures come from the heap placer. The static placer does not finish on this unit. On two seeds
its block RAM overlap stays at 25% for more than 3000 iterations, while 28 independent 512x36 block
RAMs converge in 332 iterations, so the stall depends on how this netlist connects its memories
rather than on their number. ``make channels-timing-static`` runs it with a 20-minute limit and
fails when it does not finish.

Size
----

The table gives the cost of each module from ``synth_ecp5 -nowidelut -noflatten``, as LUT4 cells
plus two for each carry cell. Synthesis without flattening cannot optimize across module
boundaries, and the 104 LUT RAM cells take 624 more LUTs after packing, so the sum is below the
``TRELLIS_COMB`` count above.

=====================================  ======  ======  =======  ======  ==========
Module                                 Before  After   LUT RAM  DP16KD  MULT18X18D
=====================================  ======  ======  =======  ======  ==========
``channel_octave`` of octave 0         2,034   1,952   0        14      4
``channel_octave`` of octaves 1 and 2  2,034   1,950   0        11      4
``channel_color``                      1,062   988     0        1       13
``channel_unit`` own logic             678     656     0        0       0
output FIFO, 32 x 99 bits              150     150     50       0       0
other FIFOs, queues, memory addresses  417     417     54       2       0
total                                  6,375   6,113   104      28      21
=====================================  ======  ======  =======  ======  ==========

These costs were taken out without touching the function:

* The CORDIC angle is formed from the turn of each step instead of ten 11-bit accumulators
  (see "Pipelines").
* The u and v quotients share one shifter.
* Each pipeline quantizes the five stored orientation bins with two saturators instead of five and
  sums them with one adder instead of four.

The frame number and the input pixel position lost their reset, so ``rst`` now reaches 41 cell
inputs of the flattened unit instead of 78.

What remains is mostly arithmetic that every pixel needs: the CORDIC x and y adders (about 700
carry LUTs a unit), the normalization and u, v shifts, the cell sums and the issue decode of each
pipeline. Folding the CORDIC to three iterations a stage would need a three-way shift multiplexer
in front of each adder, which by estimate costs about as much as the adders it saves. On an intermediate
netlist of this work, mapping without ``-nowidelut`` gave more LUT4 cells (3,466 against 3,309)
plus 387 PFUMX, so the flow setting is not the cause either. Halving the 32-entry output FIFO would save an estimated 250 LUTs,
but the FIFO absorbs stalls of the resampler input, and no full-rate run has been made with 16
entries.
