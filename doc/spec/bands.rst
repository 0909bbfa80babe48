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
start_ring_col   in   6      ring column of band column 0
ring_limit       in   10     band columns below this index may be written
cols_ready       out  10     band columns, from 0, whose every ring row has been written
end_valid        out  1      one-cycle pulse when the band has finished or stopped
end_status       out  2      0 complete, 1 aborted, 2 read error, valid with ``end_valid``
abort            in   1      abandon the band in progress
busy             out  1      a band is in progress or its reads are still draining
cmd_valid        out  1      read command present, low while ``rst`` is high
cmd_ready        in   1      granted
cmd_write        out  1      always 0
cmd_addr         out  24     first word, even
cmd_len          out  6      words, even, 4 to 24, within one 512-word SDRAM row
rdata_valid      in   1      read word, always taken
rdata            in   64     read word
rdata_error      in   1      word of a read lost in an SDRAM reset
port_up          in   1      no new command is offered while it is low
cache_wr_valid   out  1      smoothed cell present, low while ``rst`` is high
cache_wr_ready   in   1      the cache takes it
cache_wr_col     out  6      ring column, ``(start_ring_col + c) mod 64`` for band column c
cache_wr_row     out  6      ring row, cell row minus ``16b``
cache_wr_data    out  80     ten smoothed bytes, L in bits 7:0 to O5 in bits 79:72
===============  ===  =====  =================================================================

Operation
---------

Chunks and rows
~~~~~~~~~~~~~~~

The reader splits the band into chunks of 16 band columns, the last one narrower when
``cells_w`` is not a multiple of 16. It takes the chunks from left to right. For chunk m it reads
cells ``16m - 1`` to ``16m + 16`` of every cell row from the row above the band to the row below
it, one read command a row, and writes the 16 smoothed cells of each row before those of the next.
Cells ``16m - 1`` to ``16m + 16`` lie in bytes ``160m - 10`` to ``160m + 169`` of the cell row,
which are words ``20m - 2`` to ``20m + 21``, so a row of an inner chunk takes exactly 24 words.
Chunk 0 starts at word 0 and needs 22 words. The last chunk ends at the last word of the row, and
its length is rounded up to an even number with the padding word that the pyramid writer adds.
The address of a command is ``{1'b0, buffer, k, row, word}`` of the pyramid memory map.

Before the first command of a chunk, the reader waits until every column of the chunk is below
``ring_limit``, that is until ``16m + width <= ring_limit``. It checks this once a chunk, so
``ring_limit`` must not fall while a band is in progress.

Unpacking
~~~~~~~~~

A cell of ten bytes starts at an even byte of a word, so it always spans exactly two consecutive
words, and no word holds the end of two cells. The unpacker therefore keeps the previous word and
completes at most one cell with each word it takes. It takes one word a cycle while the smoothing
stages accept cells, so a 24-word row costs 24 cycles, and the next row follows without a gap.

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
Row descriptor queue   16 x 32 bits, LUT RAM    one entry a command in flight
Row memories           2 x 16 x 100 bits,       two rows of 16 horizontal sums of ten
                       LUT RAM                  10-bit channels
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
command taken at once, 30 cycles of latency, no gaps) the first band of scale 0 took 22,893
cycles for 22,848 words at 1280x720 and 5,613 cycles for 5,568 words at 320x256, which is 0.998
and 0.992 words a cycle, or 719 and 714 MB/s (rate band of ``make -f rtl/bands/bands.mk
bands-test``, seeds 3 and 1). The ring then receives 0.657 cells a cycle, which is the ceiling of
the reader because a row of 16 cells costs 24 words. The cycle model of the engines lets the
reader write up to a cell a cycle and should use this ceiling instead.

The full-size top-level run reaches this ceiling while a frame arrives. In the cycles in which
the engines had windows in flight but the walker waited for ``cols_ready``, the reader took 0.98
words a cycle, with its descriptor queue full 79% of the time and 311 words owed on average, so
neither the SDRAM pair nor the cache write port held it back. Over the same run it waited on
``ring_limit`` for 36% of its busy time. The reader is therefore held back by the ring while
windows are deep and too slow for the engines while they are shallow (``sched.rst``, "Fetch rate
while a frame arrives").

One 1280x720 frame, read band by band, costs 657,378 words (5.26 MB) and writes 425,813 ring
cells (same run). That is 2.77 reads for each of the frame's 189,934 cells, against the
architecture's estimate of 2.32, because each 16-column chunk also reads the cell on each side
and whole words. Two cameras at 30 frames a second need 315.5 MB/s of reads instead of the
estimated 265 MB/s, and 0.28 ring cells a cycle. With the writer's 114 MB/s the pair carries
430 MB/s, which is within its 700 MB/s at 70% efficiency. At one word a cycle the reader is busy
for 1.32 million of the 3 million core cycles of a frame period, 44% of the time.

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
* every command (a read, even length, within one SDRAM row, inside the band's rows and buffer)
  and that no new command follows a cycle with ``port_up`` low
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
========================  ===================================================================

=============================  ==========  ======  ===============  ============
Run                            Bands       Result  Cycles           Cells
=============================  ==========  ======  ===============  ============
320x256, seed 1                52          pass    357,213          124,738
320x256, seed 2                52          pass    331,103          125,977
1280x720, seed 3               188         pass    5,283,045        1,844,497
=============================  ==========  ======  ===============  ============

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

==========  ===========  ===========  ===========  ===========
Clock       Seed 1       Seed 2       Seed 3       Seed 4
==========  ===========  ===========  ===========  ===========
clk         133.6 MHz    135.0 MHz    128.6 MHz    130.1 MHz
==========  ===========  ===========  ===========  ===========

The critical path runs from the column register of the vertical stage through a row-memory read
and the three-input 12-bit sum of one channel to the output register.

=============  =====  =====  =========  ======  ==========
Unit           LUTs   FFs    LUT RAM    DP16KD  MULT18X18D
=============  =====  =====  =========  ======  ==========
band_reader    2,598  1,046  58         2       0
=============  =====  =====  =========  ======  ==========

LUTs are the ``TRELLIS_COMB`` cells of nextpnr, each a LUT4 or half a carry cell, and LUT RAM is
counted in ``TRELLIS_RAMW``. Synthesis gives 1,656 LUT4, 204 CCU2C and 58 TRELLIS_DPR16X4. The two
block RAMs are the last 2 of the 22 that the architecture gives the writer, band reader and window
cache. Together with the writer's 2,175 LUTs, the reader exceeds the customer's estimate of 3,000
LUTs for the writer and the window caches before the window cache is counted.
