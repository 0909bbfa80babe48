Resamplers and pyramid writer
=============================

Each camera has one resampler group (``resample_group``). It takes the octave cells (k = 0, 4
and 8) of its channel unit, forwards them unchanged and adds the seven intermediate scales, so its
output carries all ten scales of the frame. One pyramid writer (``pyramid_writer``) takes the
output of both groups, packs the cells into 64-bit words in the layout of the pyramid memory map
and writes them in bursts through client port 0 of the SDRAM arbiter. Both units run in the core
clock domain and are reset by ``rst_core``.

The RTL is in ``rtl/pyramid/``, the testbench in ``tb/pyramid/`` and the make targets in
``rtl/pyramid/pyramid.mk``.

Resampler group
---------------

Ports
~~~~~

Both streams follow the scale cell stream of the unit interfaces. The input fields are named
``in_*`` and the output fields ``out_*``.

=============  ===  =====  ==================================================================
Port           Dir  Width  Meaning
=============  ===  =====  ==================================================================
clk, rst       in   1      core clock and its synchronous reset
in_valid       in   1      octave cell present
in_ready       out  1      cell accepted, low while ``rst`` is high
in_frame       in   16     frame number, carried to the output unchanged
in_scale       in   4      0, 4 or 8
in_row         in   8      cell row
in_col         in   9      cell column
in_data        in   80     ten channel bytes, L in bits 7:0
out_valid      out  1      cell of any scale present, low while ``rst`` is high
out_ready      in   1      accepted
out_frame      out  16     frame, scale, row, column and data as on the input, for all ten
                           scales (``out_scale`` 0 to 9)
out_scale      out  4
out_row        out  8
out_col        out  9
out_data       out  80
=============  ===  =====  ==================================================================

Cells of one scale leave in raster order. Scales interleave freely. A cell at row 0 and column 0
starts a new frame of its octave, so the group needs no frame signal from the channel unit. A
cell of any other scale on the input is forwarded but not stored.

Input rate
~~~~~~~~~~

A 720p line takes 44.4 us (3300 clocks at 74.25 MHz), so a row of octave 0 cells, which needs four
lines, arrives every 177.8 us, or 16,000 core cycles. With 320 cells to the row, octave 0 averages
one cell every 50 core cycles. Octave 1 delivers 160 cells every 32,000 cycles and octave 2 80
cells every 64,000 cycles, so all three together average one cell every 38 cycles. The group
takes at most one cell every four cycles: two for the ring slot check, which is registered (see
"Source rows"), one to forward the cell and store its main word, and one to store its O5 byte.

Arithmetic
~~~~~~~~~~

The group uses one filter for all seven scales. It computes one channel of one destination cell a
cycle, so a cell takes ten cycles. Every step of the section "Intermediate scales" of the
specification is done exactly, in this order:

#. ``h0 = a*256 + (b - a)*fx`` and ``h1 = c*256 + (d - c)*fx``, one 9x9 signed multiplier each
#. ``v = h0*256 + (h1 - h0)*fy``, one 17x9 signed multiplier
#. ``v*G`` as ``v[23:12]*G`` and ``v[11:0]*G``, one 12x9 multiplier each, added with 2^23
#. ``min(255, sum >> 24)``

The rewritten forms of h0, h1 and v are equal to the specification's forms for every input. The
group uses 5 MULT18X18D, so both cameras use 10 of the 36 that the budget gives the resamplers.

Row positions come from the accumulator ``(2j + 1) * step``, which the group advances by
``2 * step`` a column or a row, so no division or multiplication is needed for ``sx`` and
``sy``. The clamping and the extraction of x0, x1 and fx are those of the specification. The
gain, steps and sizes come from ``geometry.vh``.

Scheduling
~~~~~~~~~~

A destination row i needs source rows y0 and y1 of its octave and can be computed as soon as
source row y1 is complete. The group keeps a row pointer for each of the seven scales and, when
its filter is free, picks the first ready row in the order k = 1, 2, 3, 5, 6, 7, 9. Octave 0
rows arrive most often, so their scales come first.

The work that one source row makes ready is at most one row of each scale that downsamples and
two rows of each scale that upsamples (k = 3 and 7, whose step is below one):

======  ================  ===========================  ============================
Octave  Source row every  Destination cells at most    Filter cycles per 16,000
======  ================  ===========================  ============================
0       16,000 cycles     269 + 226 = 495              4,950
1       32,000 cycles     2 x 190 + 134 + 113 = 627    3,135
2       64,000 cycles     2 x 95 + 67 = 257            643
Total                                                  8,728 (55%)
======  ================  ===========================  ============================

Over a whole frame the seven scales have 114,334 cells, which take 1.14 million of the 3 million
core cycles of a frame period (38%).

Source rows
~~~~~~~~~~~

The group keeps three rows of each octave in a ring. The row that arrives is written into the
slot of the oldest row while the filter works on the other two, so the rows that a pair makes
ready have a whole source row period to finish before their slot is needed again. With two rows
the filter would have to follow the incoming row cell by cell. A cell of source row R is stored
only when every active scale of its octave has y0 of at least R - 2. Otherwise the input waits.
The check is registered and used in the cell's second cycle. While a cell waits, the scales only
move forward, so a result one cycle old can hold a cell back but never lets it overwrite a row in
use.

Three rows of 320, 160 and 80 cells hold 1,680 cells, or 134,400 bits, which is 7.3 DP16KD of
18,432 bits, so 8 is the least that can hold them. The ring is eight lanes of 2,048 x 9 bits, one
DP16KD each. Word n holds bytes 0 to 8 of ring cell n across the eight lanes (72 bits). Byte 9
(O5) of cell n is held in lane ``n mod 8`` of word ``1680 + n / 8``, which puts eight O5 bytes in a
word and uses 1,890 of the 2,048 words. Each lane has its own write enable, so an O5 byte is
written alone in the cycle after its cell. The straightforward layout, an 80-bit word a cell,
would need nine blocks.

The filter reads the four main words and then the four O5 words of the four source cells of a
destination cell, eight reads in its ten cycles. Every word that leaves the ring is registered
before any byte is selected from it, because the block RAM's clock-to-output delay (4.26 ns) is
about half the 120 MHz period. The last O5 byte therefore arrives in the final cycle of the period and goes
straight into the work set. With the 320x256 geometry the ring holds three rows of 80, 40 and 20
cells in the same eight blocks.

Frames
~~~~~~

When the first cell of a new frame reaches an octave, the group waits until the filter has
finished every row of that octave that its complete source rows allow, then restarts the
octave's scales. Rows that still wait for source rows are dropped. This only happens when a frame
ends early, which the frame control reports as bad.

Pyramid writer
--------------

Ports
~~~~~

=====================  ===  =====  ==========================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==========================================================
clk, rst               in   1      core clock and its synchronous reset
cam0_valid             in   1      camera 0 cell present
cam0_ready             out  1      registered, low while ``rst`` is high
cam0_frame             in   16     frame, scale, row, column and data of camera 0, as
                                   ``out_*`` of the group
cam0_scale             in   4
cam0_row               in   8
cam0_col               in   9
cam0_data              in   80
cam1_*                             the same for camera 1
drop_buffer            in   4      discard cells addressed to buffer b while bit b is set
drop_new_frame         in   4      discard a frame that starts on a stream while bit b is set
cmd_valid              out  1      write command present, low while ``rst`` is high
cmd_ready              in   1      granted
cmd_write              out  1      always 1
cmd_addr               out  24     first word, even
cmd_len                out  6      words, even, 2 to 30
wdata_valid            out  1      write word present, low while ``rst`` is high
wdata_ready            in   1      accepted
wdata, wmask           out  64, 8  word and byte enables, ``8'hff`` or ``8'h00``
port_up                in   1      no new command is started while it is low
row_done_valid         out  1      one-cycle report
row_done_camera        out  1      camera of the report
row_done_frame         out  16     frame
row_done_scale         out  4      scale
row_done_row           out  8      cell row
frame_written_valid    out  1      one-cycle report
frame_written_camera   out  1      camera of the report
frame_written_frame    out  16     frame
=====================  ===  =====  ==========================================================

Chunks
~~~~~~

Cell c of a row occupies bytes 10c to 10c + 9, so every four cells fill exactly five words, and
every cell touches exactly two words. The writer stages cells in chunks that start and end on
such a boundary. A group of 40 cells (50 words) of a row is split into a chunk of 24 cells (30
words) and a chunk of 16 cells (20 words). A chunk closes when its last cell arrives or at the
end of the row, and is then written with one command.

Each of the 20 streams (camera and scale) owns 50 staging words, one half for each chunk size,
so a stream can fill one chunk while the other waits for the arbiter. The staging memory is
1,000 words of 64 bits (64,000 bits, 3.5 DP16KD), built as 1,024 words in four DP16KD of the
1024x18 shape. It needs byte enables because a cell's first and last words are shared with its
neighbours. A cell is written in three cycles: a check and one write for each of its words. The
writer therefore takes 30 million cells a second, and both cameras need 11.4 million.

At the end of a row the writer writes the padding bytes of the last data word as zeros. When the
row has an odd number of words, it adds one more word with ``wmask = 0``, so every command has an
even length. No command crosses the 512-word SDRAM row of its cell row.

The chunks of one stream are written in the order they closed. Between streams, the writer
takes ready chunks round robin.

Bursts and SDRAM efficiency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Full chunks give bursts of 30 and 20 words, and row ends give shorter ones. The 1280x720 run of
``make pyramid-test`` wrote these bursts for one frame of each camera:

======  =====  =====  =====  =====  =====  =====  ========
Words   30     20     18     12     8      4      Mean
======  =====  =====  =====  =====  =====  =====  ========
Count   9,676  8,812  150    126    516    328    24.3
======  =====  =====  =====  =====  =====  =====  ========

That is 238,086 words a camera and frame, or 57.1 MB/s a camera at 30 frames a second.

With the controller's burst length of two and back-to-back write commands, a burst of L words
holds the data bus for L cycles. When it must open a row in the bank that the previous command
used, it costs up to 8 cycles more (tWR 2, tRP 3 and tRCD 3 of ``sdram_controller.v``). A row in
another bank is opened while the previous burst runs. The worst case is therefore
``L / (L + 8)``, which is 79% for 30 words, 71% for 20 and 75% for the mean of 24.3. At 75%, the
writes of both cameras (114 MB/s) take at most 15% of the 1,000 MB/s that the pair moves at
125 MHz. These figures are arithmetic from the controller's timing parameters and have not been
measured with the arbiter.

Reports
~~~~~~~

``row_done`` is raised in the cycle after the last command of a cell row is granted. The frame of
a report is the stream's current frame. The writer keeps one tracker per buffer, which collects
the last rows of the ten scales, and raises ``frame_written`` two cycles after the tenth
``row_done``. The comparison of a report with its tracker is registered before the tracker is
updated. This is exact because two reports are at least five cycles apart (a grant, two data
words, the idle and the look cycle of the next chunk). A simulation check stops the testbench if
two reports ever come one cycle apart. A frame whose rows were dropped is never reported written.

Special cases
-------------

The following behaviour is decided by this unit. Users of the writer can rely on it.

* A cell with row 0 and column 0 starts a new frame of its stream. The writer waits until the
  stream's chunks of the previous frame have been written, then drops any chunk of the previous
  frame that is still incomplete.
* A cell whose buffer has its ``drop_buffer`` bit set is discarded, and so is every later cell of
  that frame and stream, even after the bit clears, so no partial row is written. A staged chunk
  of a dropped buffer is freed without a command. A command that is already offered when the bit
  rises stays offered until it is granted, as valid/ready requires, and its data and
  ``row_done`` follow.
* The first cell of a frame on a stream (row 0, column 0) is discarded, with the rest of that
  frame on the stream, when its buffer has its ``drop_new_frame`` bit set. Later cells of the frame
  already held in the buffer still pass.
* While ``port_up`` is low, the writer starts no new command. A command already offered stays
  offered, and the arbiter refuses it.
* The writer must be reset together with the arbiter, because a reset in the middle of a burst
  leaves the arbiter waiting for the rest of its data. Both are in the core domain, so
  ``rst_core`` does this. After a reset both units are ready in the first cycle.

Verification
------------

``make pyramid-test`` lints both units with Verilator and Yosys for both geometries, shows that
the testbench fails on planted errors (``pyramid-plant``, and ``pyramid-refuse-plant``, in which
the drive leaves ``drop_new_frame`` low or holds the refused frame back until the older one is
written) and then runs the testbench below. The
testbench drives octave cells from the reference model into both groups, in channel-unit order
(a row of octave o + 1 after the two rows of octave o above it), with random gaps. It checks
every cell on both merged streams against the model, models client port 0 and checks the command
rules, stores the words and compares every byte of every row, padding included, with the model
when a frame is reported written. It then fills the buffer with a marker so that its next frame
must write every byte again. Frames alternate between synthetic images run through
``compute_pyramid`` and random octave bytes with saturated runs, which the model resamples with
``resample_scale``. Camera 1 numbers its frames from 65,534, so the frame number wraps.

======================  =========================================================  ======
Run                     What it covers                                             Result
======================  =========================================================  ======
``drop``                320x256, six frames a camera, buffer of camera 1 frame 2   pass
                        dropped for the whole frame
``late_drop``           buffer of camera 0 frame 3 dropped half way through, the   pass
                        port down 270 times for 200 to 2,200 cycles
``reset``               unit reset half way through frame 2 of camera 0, slow      pass
                        port, no transfer during reset, both inputs accepted in
                        the first cycle after it
``frame_order``         paced input with no blanking and octave 0's last row       pass
                        sent last, so a new frame follows it at once
``refuse_new``          camera 1 frame 1 numbered two above frame 65535 and fed    pass
                        while 65535 is still written, ``drop_new_frame`` set:
                        65535 sent 296 more cells and 11 rows after it, no cell
                        or report of frame 1 reached the port
``refuse_restart``      camera 0 numbering restarts at 0 while the old frame 0 is  pass
                        still written, 280 more cells and 10 rows of the old
                        frame after the new one arrived
1280x720                one frame a camera                                         pass
``make pyramid-full``   two 1280x720 frames a camera at the average input rate     pass
======================  =========================================================  ======

In ``make pyramid-full`` the octave input of camera 0 waited 98,758 cycles over two frames and
that of camera 1 97,563, never more than 6 cycles at a time (65,622 and 64,813 before the slot
check was registered). These waits come from the four-cycle input and the output register, and
the ring slot rule never held the input back.

Six faults were planted by hand in copies of the RTL, each with a three-frame 320x256 run: the
rounding constant, the ring slot rule, the zero padding, the order of a stream's chunks, the
one-cycle wait before a new frame restarts an octave, and the writer's wait for a stream's
previous chunks at a new frame. The first five were caught, the fourth only by the ``row_done``
word count and the fifth only by the ``frame_order`` run. The sixth was not caught by any run,
even with the port slowed to 2% grants, because the resampler group always holds the first cell
of a new frame back long enough for the writer to drain. The writer's wait is therefore not
exercised. A testbench of the writer alone would be needed. For the same reason the refused
frame's first cell never reached the writer while the held frame still had chunks of that scale
to write, so ``drop_new_frame`` was exercised only while the held frame still wrote other
scales.

Verilator has two states, so ``make pyramid-test`` also runs ``tb/pyramid/pyramid_reset_tb.v`` in
Icarus with four-state values (``make pyramid-reset``). It drives both groups and the writer at
320x256 with random octave bytes in channel-unit order and a port that grants half of the
commands and three quarters of the words. It holds ``rst`` for three cycles, resets the units
again after 200 commands while cells are offered, offers the first cell of a new frame in the
first cycle after that reset and runs one frame a camera to its ``frame_written``. It fails if an
input ready, ``cmd_valid`` or ``wdata_valid`` is high or unknown in any cycle of reset, if a
handshake or report valid is unknown after reset, if a cell, command, word or report is unknown
while its valid is high, or if fewer than two frames are written after the second reset. On the
last run it took 127,422 cycles. ``make pyramid-reset-plant`` runs it on a copy in which the
writer's report stage keeps its value through reset, and it fails in the fifth cycle as
required.

Not run: a simulation with the real arbiter and controller and a coverage measurement.

Timing and resources
--------------------

``make pyramid-timing`` synthesizes each unit with the 1280x720 geometry and places and routes it
out of context at 120 MHz, a third above the 90 MHz core clock, on seeds 1 and 2 side by side.
It lists the worst routed endpoints of each run from the SDF, and ``rtl/pyramid/timing_check.py``
fails if any run misses 120 MHz or its report is missing. LUTs are the ``TRELLIS_COMB`` cells of
nextpnr, each a LUT4 or half a carry cell. LUT RAM is counted in ``TRELLIS_RAMW``. The memories
``resample_ram`` and ``pyramid_stage_ram`` contain only their block RAMs, so every LUT and
flip-flop of a unit is in its top module.

=======================  ======  ======  =====  =====  =======  ======  ==========
Unit                     Seed 1  Seed 2  LUTs   FFs    LUT RAM  DP16KD  MULT18X18D
                         (MHz)   (MHz)
=======================  ======  ======  =====  =====  =======  ======  ==========
resample_group, before   129.15  125.87  2,449  2,367  34       8       5
resample_group           145.24  146.31  2,475  2,455  34       8       5
pyramid_writer, before   136.39  135.04  2,175  880    52       4       0
pyramid_writer           152.67  149.45  2,117  805    56       4       0
Two groups, writer                       7,067  5,715  124      20      10
=======================  ======  ======  =====  =====  =======  ======  ==========

The rows marked "before" are the RTL before the changes below, run the same way. The added
pipeline registers cost the group 26 LUTs and 88 flip-flops. The writer lost 58 LUTs and 75
flip-flops.

The worst paths before the changes and what was done about them:

==========================================  =======  =============================================
Path (seed 2 for the group, seed 1 writer)  Before   Change
==========================================  =======  =============================================
``target_y0`` to ``take_go`` (slot check)   7.95 ns  check registered as ``slot_clear``, a cell
                                                     waits for ``take_settled``
``advance_accumulator`` to ``advance_fy``   7.30 ns  sample position registered once more
ring block RAM to ``stage_cell``            7.14 ns  every ring word registered before the byte
                                                     selection
``row_index`` to ``row_base1``              7.07 ns  slot choice registered, bases looked up a
                                                     cycle later
``half_ready`` to ``cell_state``            7.33 ns  stream state looked up through the one-hot
                                                     stream select, not a 40:1 multiplexer
``row_done_frame`` to ``tracked_scales``    7.41 ns  tracker comparison registered (seed 2)
pick to ``send_select``                     7.29 ns  ``send_select`` decoded from ``send_index``
==========================================  =======  =============================================

After the changes the worst endpoints are ``slot_clear`` and the advance stage of the group (6.83
to 6.88 ns, 1.45 ns slack) and the round robin registers and ``half_behind`` of the writer (6.55
to 6.69 ns, 1.64 ns slack). In the whole-image route the group had internal paths of 12.28 ns and
the writer's group select 10.55 to 10.87 ns. Those figures have not been remeasured, because no
whole-image route was made with this RTL.

In the whole-image route of commit aa15146 the core clock of seed 1 missed by 0.35 ns on one path of
camera 0's group (11.46 ns): the picked row's index went through the octave decode to the new-frame
check of the input stage and on to ``take_go``, with three routes of 1.90 to 2.57 ns across the
unit. The octave of the picked row and of the row being read now has a register of its own, set
with ``row_index`` and ``read_index``, so the check compares two registers. Out of context the
group then reaches 143.31 and 146.41 MHz on seeds 1 and 2 (``make pyramid-timing``, commit
a9f6b9e). In the release route of that commit seed 3 missed on the same check of camera 1's group,
now from the input cell's scale through its decode (11.45 ns), so the store flag and the target
mask are decoded from the scale as the cell is taken in. The group then reaches 146.69 and 146.89
MHz (commit 8b84b2d).

The two groups stay within the resamplers' budget of 5,400 LUTs, 18 block RAMs and 36
multipliers. The writer's 4 blocks leave 2 of the 22 that the plan gives the writer, band reader
and window cache for the band reader. Its 2,117 LUTs use most of the 3,000 that the customer's
estimate gives the writer and the window caches together.
