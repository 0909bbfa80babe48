Band reader
===========

The band reader (``band_reader``) fetches one band of one scale of one frame buffer from the
SDRAM through client port 1 of the arbiter, applies the cell smoothing of the specification and
writes the smoothed cells into the ring of the window cache. A band of scale k and index b holds
window rows ``16b`` to ``min(16b + 15, cells_h - 32)`` and fills ring rows 0 to 46 with cell rows
``16b`` to ``min(16b + 46, cells_h - 1)``. The reader also reads cell row ``16b - 1`` above the
band and cell row ``16b + 47`` below it where they exist, so every smoothed cell equals the
smoothing of the whole scale. The unit runs in the core clock domain and is reset by ``rst_core``.

The RTL is in ``rtl/bands/`` (``band_reader.v`` and ``band_smoother.v``), the testbench in
``tb/bands/`` and the make targets in ``rtl/bands/bands.mk``.

Ports
-----

===============  ===  =====  =================================================================
Port             Dir  Width  Meaning
===============  ===  =====  =================================================================
clk, rst         in   1      core clock and its synchronous reset
start_valid      in   1      start a band
start_ready      out  1      high only while idle and out of reset
start_buffer     in   2      frame buffer (camera * 2 + parity)
start_scale      in   4      k
start_band       in   4      b, below ``scale_bands(k)``
start_chunk      in   5      first chunk f read, 0 for a whole band; band column c is cell 16f + c
start_ring_col   in   6      ring column of cell column 0, so band column c lands at it plus 16f + c
ring_limit       in   10     band columns below this index may be written
cols_ready       out  10     band columns, from 0, whose every ring row has been written
end_valid        out  1      one-cycle pulse when the band has finished or stopped
end_status       out  2      0 complete, 1 aborted, 2 read error, valid with ``end_valid``
abort            in   1      abandon the band in progress
busy             out  1      a band is in progress or its reads are still draining
cmd_rst          in   1      copy of ``rst`` with the same timing, for ``cmd_valid`` alone
cmd_valid        out  1      read command present, low while ``cmd_rst`` is high
cmd_ready        in   1      granted
cmd_write        out  1      always 0
cmd_addr         out  24     first word, even
cmd_len          out  6      words, even, 2 to 24, within one 512-word SDRAM row
rdata_valid      in   1      read word, always taken
rdata            in   64     read word
rdata_error      in   1      word of a read lost in an SDRAM reset
port_up          in   1      no new command is offered while it is low
cache_wr_valid   out  1      smoothed cell present, low while ``rst`` is high
cache_wr_ready   in   1      the cache takes it
cache_wr_col     out  6      ring column, ``(start_ring_col + 16f + c) mod 64`` for band column c
cache_wr_row     out  6      ring row, cell row minus ``16b``
cache_wr_data    out  80     ten smoothed bytes, L in bits 7:0 to O5 in bits 79:72
===============  ===  =====  =================================================================

Operation
---------

Chunks and rows
~~~~~~~~~~~~~~~

The reader splits the band into chunks of 16 band columns, the last one narrower when
``cells_w`` is not a multiple of 16. It takes the chunks from left to right. Chunk m needs cells
``16m - 1`` to ``16m + 16`` of every cell row from the row above the band to the row below it. The
reader issues one read command a row and writes the 16 smoothed cells of each row before those of
the next. The address of a command is ``{1'b0, buffer, k, row, word}`` of the pyramid memory map.

Chunk 0 reads cells 0 to 16, which are words 0 to 21. Each later chunk reads only what the chunk
before it did not, because the two cells left of the chunk and the first six bytes of cell
``16m + 1`` are kept from the previous chunk's row in the boundary store (below). A row of an inner
chunk then reads words ``20m + 2`` to ``20m + 21``, exactly 20 words for 16 cells. The last chunk
ends at the last word of the row, and its length is rounded up to an even number with the padding
word that the pyramid writer adds. A last chunk of one column (``cells_w`` = 16m + 1) has no cell
of its own to read, so it is read whole from word ``20m - 2`` without the store, in 4 words.

The rest of a band cut by the scheduler starts at chunk f = ``start_chunk``. Its band columns
count from cell ``16f``, so it ends when ``cols_ready`` reaches ``cells_w - 16f``. The store holds
nothing of the band yet, so chunk f is read whole from word ``20f - 2``, cells ``16f - 1`` to
``16f + 16`` in 24 words, and the chunks after it restore as usual.

Before the first command of a chunk, the reader waits until every column of the chunk is below
``ring_limit``, that is until ``16(m - f) + width <= ring_limit``. It checks this once a chunk, so
``ring_limit`` must not fall while a band is in progress.

Unpacking
~~~~~~~~~

A cell of ten bytes starts at an even byte of a word, so it always spans exactly two consecutive
words, and no word holds the end of two cells. The unpacker therefore keeps the previous word and
completes at most one cell with each word it takes. It takes one word a cycle while the smoothing
stages accept cells, so a 20-word row costs 20 cycles, and the next row follows without a gap. A
restored row starts with the kept six bytes as its previous word, so its first word already
completes cell ``16m + 1``.

Boundary store
~~~~~~~~~~~~~~

At the last word of every row of a chunk that is not the last, the reader keeps the row's two last
cells (``16m - 1`` and ``16m`` of the next chunk) and the upper six bytes of that word. The 208
bits are written as six 36-bit words into one block RAM, at the cell row less ``16b + 1``, modulo
64, which differs for each of the 49 rows of a band. While a row is being unpacked, the reader
reads the store for the descriptor at the head of the queue, six words in eight cycles, and holds
the load of that descriptor until they are in. The two cells travel with the row's first cell to
the smoother, which adds them in place of its own two previous cells. Every band has at least 32
rows, so 31 other rows are unpacked between the write of a row and its read, and the two never
meet.

Smoothing
~~~~~~~~~

The horizontal stage adds each cell and its two neighbours in the row with the weights 1, 2 and 1,
keeping 10 bits a channel. At the left and right edges of the scale the edge cell stands in for
the missing neighbour, which takes one extra cycle at the right edge. The vertical stage keeps the
two previous horizontal sums of each of the 16 columns in two distributed RAMs and forms
``Q = (above + 2 * centre + below + 8) >> 4`` per channel, which is the 3x3 triangle of the
specification. The first row read is written into both RAMs, so at the top of the scale row 0
stands in for the row above it. Below the first band the first row read is row ``16b - 1``, and
the smoothed row ``16b - 1`` that the next row completes is not written to the ring. At the
bottom of the scale the reader adds a flush row without a read, in which the last row stands in
for the row below it.

The stages move together while a skid register behind the output is free. The skid register
takes the one cell that can arrive in the cycle the output stalls, so ``cache_wr_ready`` reaches
only that register and the output multiplexers.

Ready columns and the end
~~~~~~~~~~~~~~~~~~~~~~~~~

``cols_ready`` is 0 from the cycle after the start. It rises by the width of a chunk in the cycle
after the cache takes the last cell of that chunk, so it never runs ahead of the ring. When every
chunk is written and every word that the reader asked for has been taken, ``end_valid`` pulses with
status 0 and ``cols_ready`` equals ``cells_w``. ``busy`` is high from the cycle after the start
until the cycle of ``end_valid``, in which ``start_ready`` is high again.

Sizes
-----

=====================  =======================  ===========================================
Store                  Size                     Reason
=====================  =======================  ===========================================
Receive buffer         512 x 64 bits, 2 DP16KD  64-bit words need two blocks in any shape
Row descriptor queue   16 x 33 bits, LUT RAM    one entry a command in flight
Row memories           2 x 16 x 100 bits,       two rows of 16 horizontal sums of ten
                       LUT RAM                  10-bit channels
Boundary store         512 x 36 bits, 1 DP16KD  64 ring rows of six words, 208 bits used
=====================  =======================  ===========================================

Read data are always taken, so the reader must have room for every word it asks for. Each command
and each flush row enters the descriptor queue when it is offered, and a row leaves the unpacker
only when all its words have been taken. Every word in the receive buffer therefore belongs to
one of at most 17 rows (16 queued and the current one) of at most 24 words, which is 408 words,
so the 512-word buffer never overflows and no separate count of free words is kept. Sixteen
commands in flight also match the 16 reads that the arbiter keeps.

Bandwidth
---------

The reader takes at most one word a cycle, which is 720 MB/s at 90 MHz. With an ideal port (every
command taken at once, 30 cycles of latency, no gaps) the first band of scale 0 took 19,292
cycles for 19,200 words at 1280x720 and 4,892 cycles for 4,800 words at 320x256, which is 0.995
and 0.981 words a cycle, or 717 and 706 MB/s (rate band of ``make -f rtl/bands/bands.mk
bands-test``, seeds 3 and 1). The ring then receives 0.780 cells a cycle. Because a row of 16
cells costs 20 words, 0.8 cells a cycle is the ceiling of the reader. The cycle model of the
engines lets the reader write up to a cell a cycle and should use this ceiling instead.

One 1280x720 frame, read band by band, costs 553,158 words (4.43 MB) and writes 425,813 ring
cells (same run). That is 2.33 reads for each of the frame's 189,934 cells, close to the
architecture's estimate of 2.32. The rest comes from the 31 rows that successive bands share, the
rows above and below each band, and the whole words at the ends of a row. Two cameras at 30
frames a second need 265.5 MB/s of reads and 0.28 ring cells a cycle. With the writer's
114 MB/s the pair carries 380 MB/s, which is within its 700 MB/s at 70% efficiency. At one word a
cycle the reader is busy for 1.11 million of the 3 million core cycles of a frame period, 37% of
the time.

Choice of the boundary store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the boundary store, every chunk read its neighbour cells again, a row of 16 cells cost 24
words, and the reader's ceiling was 0.667 cells a cycle. The instrumented full-size run of
``sched.rst`` ("Fetch rate while a frame arrives") found the walker waiting for ``cols_ready`` in
780,833 of the 6,887,805 cycles with a window in the engines, while the reader took 0.98 words a
cycle with its descriptor queue full 79% of the time. The reader's own word rate was therefore the
limit, not the SDRAM pair, so the store was chosen over a wider client port. A deeper ring would
also have changed the window cache and the engines' 6-bit ring columns, while the store changes
the reader alone and cuts a chunk of a full band from 1,176 to 980 cycles.

Fetch rate at full size
~~~~~~~~~~~~~~~~~~~~~~~

With the store the fetch rate still misses the 650 million a second of the budget. The figures
below are the fetch rate while any window is in the engines, measured on commit aa15146 and,
before the store, on commit 84ecf63.

=============================  ===========  ===========
Make target                    84ecf63      aa15146
=============================  ===========  ===========
``make tb-limit-inphase``      634.2 M/s    637.6 M/s
``make tb-limit-phase``        634.6 M/s    not run
``make tb-budget-long``        606.6 M/s    615.4 M/s
``make tb-full``               not run      615.5 M/s
=============================  ===========  ===========

The engines alone would reach 666 to 671 million a second over the cycles in which a window is
offered to them. The loss comes from the 5.0% to 7.6% of the busy cycles in which no window is
offered. In most of them the reader is moving the words of a row at its ceiling, with its
descriptor queue full and neither the SDRAM pair nor the cache holding it back. Leaving out only
those cycles would give 650.7 million in ``make tb-full`` and 649.7 on the budget table, while the
cycles in which the reader waits on ``ring_limit`` with no window offered are only 1.1% to 1.2%.

These waits fall inside a band, not at its start. In ``make tb-full`` 77.5% of the cycles without a
window in which the reader was busy fell in the third or a later chunk of the band that the walker
was admitting, and in 89% of them the reader had already been held by ``ring_limit`` earlier in
the same band. The reader has spare time while windows are deep, but the 64-column ring caps how
far it can run ahead of the walker. A later stretch of shallow windows, which the engines
finish faster than the 980 cycles of a chunk, drains that lead, and the engines then wait on the
reader. A deeper ring would let the reader bank more lead, and a client port of more than one
word a cycle would raise its ceiling. The counts do not show which of the two alone would reach
650 million. The run record "Band reader fetch rate" gives the counts of all three runs.

Special cases
-------------

The following behaviour is decided by this unit. Users of the reader can rely on it.

* ``abort`` is sampled in every cycle from the one after the start until the reader has begun to
  drain, and is ignored while the reader is idle. It may be a pulse or a level. In the cycle it
  is seen, and in the cycle an ``rdata_error`` word arrives, the reader stops. From the next
  cycle on it offers no new command and withdraws a command that has not been granted, which the
  arbiter allows because it keeps nothing for a command it has not granted. A cell on offer to
  the cache in the stop cycle stays on offer until it is taken, and no other cell is written.
  ``cols_ready`` keeps its value. The reader then takes and discards every word still owed and
  ends with status 1, or status 2 if any word with ``rdata_error`` arrived before the end.
* While ``port_up`` is low the reader offers no new command. A command already offered stays
  offered, and the arbiter refuses it.
* A band whose index is not below ``scale_bands(k)`` must not be started. The reader does not
  check it.
* The reader must be reset together with the arbiter, because reads in flight are lost in a
  core reset. Both are in the core domain, so ``rst_core`` does this. During reset
  ``start_ready``, ``cmd_valid``, ``cache_wr_valid`` and ``end_valid`` are low, and a start is
  taken in the first cycle after it.
* ``cmd_valid`` is gated by ``cmd_rst`` instead of ``rst``. In ``pdet_top`` both are copies of
  ``rst_core`` with the same two-register delay, and the copy for ``cmd_rst`` drives only that gate,
  so the placer can keep it by the arbiter. Without it, the reader's reset register reached the
  arbiter's read-space test, its grant and the reader's in-flight count in one cycle, across the
  die (a 5.46 ns route on seed 3 of the closing run in ``runs/pnr/``).

Verification
------------

``make -f rtl/bands/bands.mk bands-test`` lints the unit with Verilator and Yosys for both
geometries, shows that the checks fail on planted faults (``bands-plant``) and then runs the
testbench ``tb/bands/bands_tb.cpp`` with band_reader alone. The testbench fills four frame buffers
in the layout of the pyramid memory map, two with pyramids of synthetic frames from
``compute_pyramid`` and two with random cells that reach 0 and 255 in runs. It models client port 1
with random command grants, a random number of commands in flight (2, 4 or 16), read latency of 4
to 72 cycles in command order, random gaps, a last word of a command up to 40 cycles late and drops
of ``port_up`` for up to 300 cycles. The cache takes cells at random. A model of the ring retires
columns behind ``cols_ready`` and raises ``ring_limit``, never more than 64 columns past the oldest
column held, and half the bands use a slow ring so that the limit holds the reader back.

The testbench checks the following in every band:

* every ring cell against ``smooth_cells`` of the model, and that each cell is written once
* that no cell is written to a band column at or above ``ring_limit``, or beyond the scale
* that ``cols_ready`` is 0 after the start, never falls and never counts a column that is not
  complete
* every command (a read, even length, within one SDRAM row, inside the band's rows and buffer),
  its exact address and length in chunk and row order, and that no new command follows a cycle
  with ``port_up`` low
* ``end_status``, that no read word is still owed at the end, and for a complete band that every
  cell was written
* after an abort or read error, that no command is offered and that no cell other than the one on
  offer is written
* that no port offers or takes a transfer during reset, and that a start is taken in the first
  cycle after it

A run fails if no cell was written within 16 columns below ``ring_limit``, because the limit
check would then test nothing.

========================  ===================================================================
Job                       What it covers
========================  ===================================================================
rate                      first band of scale 0 with an ideal port, for the rate above
band                      every band of every scale of all four buffers
abort                     aborts after 0, 5, 40, 600 and 2,500 cells, two of them held as a
                          level until the end, and one in the cycle after the start, each
                          followed by a complete band
error                     an SDRAM reset after 1, 300 and 1,500 words of a band, with error
                          words for every read still owed and the port down, each followed by
                          a complete band
reset                     a core reset of 1 to 4 cycles after 700 cells, with a new band
                          offered in the first cycle after it
rest                      rests from chunk 1 of the top band, chunk 2 of a random band and the
                          last chunk of the bottom band of every scale, on the slow ring, one
                          aborted after 200 cells and one reset after 300 cells
========================  ===================================================================

=============================  ==========  ======  ===============  ============
Run                            Bands       Result  Cycles           Cells
=============================  ==========  ======  ===============  ============
320x256, seed 1                67          pass    396,885          143,464
320x256, seed 2                67          pass    382,332          143,832
1280x720, seed 3               222         pass    5,450,860        2,001,800
=============================  ==========  ======  ===============  ============

The boundary store is checked by the cell check, because a wrong kept cell changes the first two
columns of a chunk. The first version of the store started a second read of the same row while the
first was still arriving, and the 320x256 run with seed 1 failed at band columns 16 and 17 of
band 1. Only the 1280x720 run has a last chunk of one column (scale 6, 113 cells wide) and a
last chunk of two (scale 2, 226 cells wide, a 2-word command).

``bands-plant`` runs the 320x256 testbench once for each fault below, planted in the checker's
expectations or in its port model, and requires the named failure.

==========  ======================================================  ============================
Plant       Change                                                  Failure required
==========  ======================================================  ============================
data        one expected byte of scale 0 changed                    cell against the model
limit       the checker's limit 16 columns below ``ring_limit``     write at or above the limit
ready       the checker reads ``cols_ready`` one higher             ``cols_ready`` ahead
abort       ``abort`` reaches the reader 3 cycles after the         ring write after abort
            checker has stopped the band
drain       the checker counts one more word owed when a band       words still owed at the end
            stops
status      the expected status has bit 0 flipped                   ``end_status``
twice       the first cell is marked written at the start           cell written twice
command     the checker allows one row less below the band          command outside the band
port        the checker believes ``port_up`` was low                command after ``port_up``
                                                                    low
reset       the checker keeps the reset one cycle longer            transfer offered in reset
complete    the checker expects one cell more                       complete band short of cells
hang        progress expected within 20 cycles                      reader hung
held        the count of cells near ``ring_limit`` ignored          limit never held the reader
rest        the checker expects every rest one chunk early          command not the expected read
==========  ======================================================  ============================

These checks have no plant and were never seen to fail: ``cols_ready`` falling, beyond the scale
width or not 0 after the start, ``busy`` low during a band or high in the end cycle, a ring row
beyond the band, a band column beyond the scale, a transfer with no band in progress, a write
command, a command length or SDRAM row crossing, a start refused after reset, and read words left
over after the last band.

The first version of the testbench raised ``ring_limit`` faster than a chunk is read, so the limit
plant was not caught. The slow ring and the rule that it must hold the reader back were added
for that reason. Three faults were also planted by hand in copies of the RTL and each was caught
by the 320x256 run: the limit test without the chunk width, ``cols_ready`` counted while the last
cell of a chunk waits, and the flush row taken from the horizontal sum instead of the last row.

Not run: a simulation with the real arbiter, controller and window cache, a four-state
simulation and a coverage measurement.

Timing and resources
--------------------

``make -f rtl/bands/bands.mk bands-timing`` synthesizes ``band_reader`` with the 1280x720
geometry and places and routes it out of context at 120 MHz, a third above the 90 MHz core clock.
``rtl/bands/bands_timing.py`` fails if the unit misses it or a report is missing. Set
``BANDS_SEED`` to choose the placer seed.

==========================  ===========  ===========  ===========  ===========
Clock                       Seed 1       Seed 2       Seed 3       Seed 4
==========================  ===========  ===========  ===========  ===========
clk, without the store      133.6 MHz    135.0 MHz    128.6 MHz    130.1 MHz
clk, with the store         128.65 MHz   134.73 MHz   130.96 MHz   129.27 MHz
==========================  ===========  ===========  ===========  ===========

On every seed the critical path runs from the column register of the vertical stage through a
row-memory read and the three-input 12-bit sum of one channel to the output register (7.42 to
7.77 ns). The first version of the store took the kept cells from the cell multiplexer and
reached only 123.76 MHz, with the path from the receive buffer's output through that multiplexer
into the save register (8.08 ns). The cells are now taken from the token registers a cycle later.

=====================  =====  =====  =========  ======  ==========
Unit                   LUTs   FFs    LUT RAM    DP16KD  MULT18X18D
=====================  =====  =====  =========  ======  ==========
band_reader            3,123  1,653  59         3       0
without the store      2,598  1,046  58         2       0
=====================  =====  =====  =========  ======  ==========

LUTs are the ``TRELLIS_COMB`` cells of nextpnr, each a LUT4 or half a carry cell, and LUT RAM is
counted in ``TRELLIS_RAMW``. Synthesis gives 2,169 LUT4, 205 CCU2C and 59 TRELLIS_DPR16X4. The
store adds 525 LUTs, mostly the multiplexers that put the kept cells in front of the horizontal sum
and select the six store words, and 607 flip-flops for the cells on their way in and out. Its block
RAM is one more than the 22 that the architecture gives the writer, band reader and window cache,
so the whole image needs 165 of the 208 (``make synth``). Together with the writer's 2,175 LUTs,
the reader exceeds the customer's estimate of 3,000 LUTs for the writer and the window caches
before the window cache is counted.
