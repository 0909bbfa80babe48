Capture, clock monitor and overlay
==================================

Each camera has a capture path and an overlay that share the camera's pixel clock. The capture
path checks the sensor bus, numbers the frames and hands the pixels to the core through an
asynchronous FIFO. The overlay passes the same registered pixels to the video output and draws
the newest detection list on them. A clock monitor in the core domain watches the pixel clock and
holds the camera in reset while the clock is missing. The pin-level timing of both buses and the
register view of all three blocks are in ``doc/interface.rst``.

=======================  ==========================  ========================================
Module                   Clock                       Contents
=======================  ==========================  ========================================
``capture_port``         pixel and core              one camera's capture path, structural
``capture``              pixel                       frame checker and numbering
``clock_monitor``        pixel toggle, core count    loss detection and clock measurement
``overlay_unit``         pixel and core              one camera's overlay, structural
``overlay``              pixel                       list request, span builder, drawing
``overlay_list``         core                        list slots and handshakes, core side
``overlay_box_ram``      core write, pixel read      box memory of four lists
=======================  ==========================  ========================================

Capture path
------------

``capture_port`` joins the checker, a ``reset_bridge`` and an ``async_fifo`` of 2048 words of
19 bits. Its core side is the capture stream of the unit interfaces (``cap_valid``,
``cap_ready``, ``cap_kind``, ``cap_data``, ``cap_sol``), packed in the FIFO as
``{kind, sol, data}``. The FIFO holds 1.6 lines of the product image, so the channel unit may
fall behind by more than one line without loss as long as it keeps up over a frame.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Meaning
   * - ``sensor_data``, ``sensor_hsync``, ``sensor_vsync``, ``sensor_de``
     - pixel
     - sensor bus after the input registers of ``camera_pads``
   * - ``pclk_rst``
     - pixel
     - the camera domain reset ``rst_camN``
   * - ``camera_pclk_rst``
     - pixel
     - reset of the camera's pixel logic, from the bridge, for the overlay as well
   * - ``frame_number``
     - pixel
     - number that the next frame start will carry, for the overlay
   * - ``camera_rst``
     - core
     - reset of the camera's core-side crossing logic, from the bridge
   * - ``cam_lost``
     - core
     - no usable pixel clock, the camera is held in reset
   * - ``cam_lost_count``
     - core
     - number of losses since the core reset, 16 bits, wraps
   * - ``cam_rate_khz``
     - core
     - pixel clock cycles counted in the last 1 ms window
   * - ``cam_fault_cause``
     - core
     - cause of the most recent bad frame, 0 while the camera is in reset or lost

The checker follows the sensor with a five-state machine. After a reset it waits for VSYNC to
rise, so it never starts inside a frame. The frame start word is written when VSYNC falls and
carries the frame number, which counts from 0 after each reset of the camera and wraps at 16 bits.
Pixel words follow while DE is high, the first of each line with ``cap_sol`` set. The end of the
last active line of a frame writes the frame end good word. Both end words carry the number of the
frame they close.

A fault ends the open frame at once with a frame end bad word. The checker then waits for the
next VSYNC, except after too few lines, where the VSYNC that revealed the fault also starts the
next frame.

====  ===================  ==========================================================
Code  Fault                Detected when
====  ===================  ==========================================================
1     short line           DE falls before IMAGE_WIDTH pixels
2     long line            DE is still high after IMAGE_WIDTH pixels
3     missing HSYNC        a line starts with no HSYNC since the previous line or VSYNC
4     missing VSYNC        DE rises after the last line of a frame with no VSYNC between
5     too few lines        VSYNC rises before IMAGE_HEIGHT lines
6     FIFO overflow        a word finds the FIFO full
====  ===================  ==========================================================

A missing VSYNC has no open frame to close, so the checker writes a frame start and a frame end
bad for the frame that began without it and then waits for VSYNC. A frame with too many lines is
therefore reported as a good frame followed by a bad one. Reporting the good frame at its last
line, rather than at the following VSYNC, saves the five front-porch lines (0.22 ms at 720p) from
the deadline of its list. On an overflow the lost word is dropped, and the end bad word waits in
the checker's output register until the FIFO takes it, so every frame start is followed by exactly
one frame end unless a reset intervenes. The cause of the last bad frame crosses to the core as a
quasi-static value, taken when two consecutive samples agree. The core copy is held at 0 while the
bridge holds the core side in reset, because the pixel-side cause keeps its old value for as long
as the pixel clock is stopped.

Clock monitor
-------------

A flop toggles on every pixel clock edge. It has no reset, so it keeps running while the camera
logic is held. The toggle crosses into the core through ``sync_bits``, and every change counts as
one pixel clock. A level of the toggle lasts 13.3 ns at 75 MHz, longer than the 11.1 ns core
period, so every level is sampled at least once at least 1.1 ns away from both of its edges, which
makes the count exact up to 75 MHz.

The monitor flags the camera lost when no change arrives for 9000 core cycles (100 us) and counts
the loss. While lost, it requires 90,000 consecutive core cycles (1 ms) in which no two changes
are more than 16 cycles apart, and then releases the camera. The slowest accepted pixel clock,
37.125 MHz, changes the toggle every 2.4 core cycles. A core reset starts the monitor in the lost
state, so each camera is released 1 ms after the core reset ends if its clock runs.

``cam_lost`` drives the A side reset of the camera's ``reset_bridge`` together with the core
reset. The host unit also raises the camera's domain reset request with it, which asserts the
pixel reset without a clock edge. The bridge keeps both sides in reset until each has seen the
other, so the FIFO pointers, the overlay handshakes and the capture logic start together. After the
release the checker waits for the next VSYNC, and the first frame is numbered 0. The frame control
must treat ``camera_rst`` as the end of any frame the camera had open, because that frame will
never receive its end word. ``camera_rst`` follows ``cam_lost``, a core reset and a reset of the
camera domain alone.

``camera_rst`` leaves the unit from a flip-flop, one core cycle behind the reset of the FIFO's read
side, because it fans out to units across the die. The read side is released a cycle before the
units behind it, and those take nothing from the FIFO while they are still in reset.

The capture stream leaves through a two-entry output slice after the FIFO: ``cap_*`` come from
registers, and the FIFO's read side sees only the slice's registered ready. The channel unit's
``cap_ready`` therefore drives two register enables next to the port and never the FIFO's block
RAM. The slice is cleared with the FIFO's read side.

Overlay
-------

The overlay delays the sensor bus by three pixel clocks and replaces the pixels under box
outlines with the box color, by the rule of the specification's Overlay section. Sync and DE are
delayed by the same three clocks and never changed. With the input and output registers of
``camera_pads``, the video output is the sensor bus four pixel clocks later.

Lists and slots
~~~~~~~~~~~~~~~

``overlay_list`` in the core domain receives the list write port of its camera's candidate unit
and keeps x, y and the scale of each box in ``overlay_box_ram``, 26 bits a box in four slots of
64 boxes (one DP16KD). The overlay recomputes each box's width and height from its scale with the
formula of the specification (``w = (q + 32) >> 6`` and ``h = (q + 16) >> 5`` with ``q`` from
``scale_box_q``, which must be 15 bits wide because ``q`` reaches 19,484) and cuts them at the
image edge, which gives the list's own w and h for every
list the candidate unit can produce. Storing w and h as well would need 40 bits a box and a second
block.

When VSYNC rises, the overlay raises a request. The core side answers with the newest published
good or partial list (valid, slot, frame number, box count) and an acknowledge. The overlay takes the answer once
the acknowledge has crossed, drops the request, and the core drops the acknowledge. The four slots
cover every state of this handshake. The pixel side may still draw from the slot shown before the
request, the answer names a second, a list published meanwhile sits in a third, and the candidate
unit fills the fourth. The core frees the old slot only when the request has fallen. A list whose
publish arrives in the same core cycle as the answer is drawn one frame later.

A bad, lost or dropped list has no boxes and leaves the newest good or partial list in place, so
the list of the frame before a faulty one is still drawn on the next output frame. The exception
is a bad, lost or dropped list whose frame number is not later than the kept list's (modulo 2^16,
a difference of 1 to 32,767 is later). Such a list follows a restart of the camera's frame
numbers, and it replaces the kept list as before, with no boxes. Without it, a list finished
after a camera reset could be drawn on the new frames with the same numbers.

The answer is taken a few cycles after VSYNC rises, before the spans of row 0 are built, so row 0
always comes from the same list as the rest of the frame. An answer that arrives after the first
active line has started is recorded but not drawn on that frame. The overlay draws the list only
when ``OVERLAY_ENABLE`` of its camera is set and the list is one or two frames old. The age is
the output frame number (``frame_number`` of the capture path at VSYNC) minus the list's frame
number, modulo 2^16. A list is published after its own frame has ended, so an age of 0 can only
come from a list that was finished after a restart of the numbering, and it is not drawn. After a capture reset the frame numbers restart from 0, so a list from before
the reset is far older than two frames and is not drawn. The core side answers with an empty list
while ``detect_enable`` is low and ignores publications meanwhile. A lost camera resets both sides,
so it also starts with no list. Enable and color cross as quasi-static values. The enable is
sampled at VSYNC, and the color is taken at VSYNC only when two consecutive samples of all 24 bits
agree.

After each answer the overlay reports the drawn flag, the list's frame number and the output
frame number to the core through a second four-phase handshake, and the host shows them in the
mailbox header.

Span builder
~~~~~~~~~~~~

The overlay keeps no line of video. A span mask of one bit per pixel holds two lines in one
DP16KD (2 x 40 words of 32 bits). While line r is output from one half, the builder makes the mask
of line r + 1 in the other. It clears the half, fetches each box, limits it to the image, and
paints either the full span ``[x0, x1)`` on the two top and two bottom rows of the box or the
two-pixel spans at its left and right edges on the other rows. Painting is a read-modify-write of
32-bit words. A word whose read was issued before the previous write landed is taken from the
write stage instead of the RAM, so back-to-back writes to one word are merged. The box fetch,
limit and span stages run ahead of the painter, so a box that does not touch the row costs one
cycle and a painted box costs its words. The output reads one word per 32 pixels and takes
priority over the builder.

The worst row has 64 full spans of 304 pixels (scale 9), 11 words each, so a build takes at most
40 clear cycles, 704 paint cycles, 40 cycles lost to output reads and a few cycles of pipeline, in
all about 800 pixel clocks. Every line period of at least 1000 pixel clocks is therefore drawn in
full, which covers every line period that the interface guide allows at 1280 pixels. The build of
row 0 starts at the list answer, so VSYNC must rise at least 1000 pixel clocks before the first
DE. If a line starts before its build has finished, that line is output without boxes, the builder
moves on to the next line, and the core sees a late event (``OVERLAY0_LATE`` or ``OVERLAY1_LATE`` in
``ERROR``).

Clock crossings
---------------

Every crossing of a camera is reset by one ``reset_bridge``, so its two sides always restart
together. The data bits that travel with a handshake must reach their destination flops within one
period of the destination clock of the moment their handshake bit is sampled. The timer does not
check these paths, so the release run reads them from the routed delays.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - pixel
     - core
     - capture words
     - ``async_fifo``, Gray pointers through ``sync_bits``
   * - pixel
     - core
     - clock activity
     - unreset toggle flop through ``sync_bits``, counted in the core
   * - pixel
     - core
     - fault cause, 3 bits
     - ``sync_bits``, taken when two samples agree
   * - core
     - pixel
     - list answer, 26 bits
     - stable from before the acknowledge rises until the request falls
   * - core
     - pixel
     - box memory
     - dual-clock RAM, the written slot is never the slot being read
   * - core
     - pixel
     - overlay enable and color, 25 bits
     - quasi-static through ``sync_bits``, sampled at VSYNC, color when two samples agree
   * - pixel
     - core
     - drawn report, 33 bits
     - four-phase handshake, data stable while the request is high
   * - pixel
     - core
     - late rows
     - toggle through ``sync_bits``
   * - both
     - both
     - resets of the crossings
     - ``reset_bridge``

Verification
------------

``make capture-test`` lints ``capture_port`` with ``verilator -Wall`` and runs
``tb/capture/tb_capture.cpp``, a Verilator testbench with a 90 MHz core clock and a 74.25 MHz
pixel clock at the CI geometry (320 x 256, lines of 400 clocks). A sensor model drives good
frames and one frame of each fault in the table above, and a C++ model of the checker rules
predicts every word, which the testbench compares with every word the core takes. It then stalls
the core to overflow the FIFO, cuts the pixel clock in mid-frame twice (once returning with a
30 us gap), halves the pixel clock, and resets the core and the camera domain alone in mid-frame,
checking that no word is valid in the first core cycle after a reset. The last run gave the
following figures.

================================================  ===================
Check (``make capture-test``)                     Result
================================================  ===================
words compared with the model                     2,725,473
good and bad frames                               31 and 7
loss flagged after the last pixel clock edge      100.02 us
release after the clock returned                  1000.0 us, twice
release after a return with a 30 us gap           1000.0 us after it
measured clock at 74.25 and 37.125 MHz            74,250 and 37,124
================================================  ===================

``make video-test`` lints ``overlay_unit`` and runs ``tb/video/tb_overlay.cpp`` against the
reference model: each expected frame is the input frame passed through ``pdet::draw_boxes`` with
the list the overlay must draw, and lists are built with ``pdet::rescale`` at scales 0 to 9,
written one box per core cycle. Every pixel, sync and DE of 22 frames is compared, together with
every drawn-list report. The cases are: no list, two lists with different boxes on row 0 in
consecutive frames, two lists published in one frame (only the newer is drawn), a list drawn at
ages 1 and 2 and dropped at age 3, overlay disabled and enabled with a new color, detection
disabled (list cleared, publications ignored), a 64-box list, a camera reset in mid-frame, a list
not drawn at age 0 that a bad list of the next frame leaves drawn at age 1 and a dropped list of
an earlier frame number then empties, lines of 400 clocks with a small list (no late row), and
lines of 400 clocks with 64 boxes of scale 9 on one row, which must report late rows. The last
run at 320 x 256 compared 81,415 drawn pixels and 25 reports with no mismatch and saw 2 late
rows in the last case. The testbenches ran with a 15-bit ``scale_box_q`` in ``geometry.vh``. With a 14-bit one, boxes of scales 8 and 9 come out too small
and the overlay testbench reports 18,278 mismatches.

Each testbench was seen to fail on broken copies of the RTL, built under ``build/`` and never
committed. The capture testbench failed with the long-line limit one pixel late, HSYNC remembered
across lines, the loss limit at 200 us and the gap check of the steady run removed. The overlay
testbench failed with the age limit raised to 3, the outline widened to 3 pixels, the write-stage
merge removed, Cb and Cr swapped, row 0 built at VSYNC from the outgoing list, bad, lost and
dropped lists replacing the kept list, a list drawn at age 0, and a dropped list of an earlier
frame number that keeps the list.

Resources and timing
--------------------

Each unit was synthesized alone at the product geometry with ``synth_ecp5 -nowidelut`` and
placed and routed out of context with nextpnr (static placer), with the pixel clock constrained
at 100 MHz and the core clock at 120 MHz.

.. list-table::
   :header-rows: 1

   * - Unit (command)
     - LUTs
     - FFs
     - DP16KD
     - MULT18X18D
     - Pixel clock
     - Core clock
   * - ``capture_port`` (``make capture-timing``)
     - 530
     - 335
     - 3
     - 0
     - 195.4 MHz
     - 208.6 MHz
   * - ``overlay_unit`` (``make video-timing``)
     - 953
     - 870
     - 2
     - 0
     - 132.0 MHz
     - 159.6 MHz

LUTs are the ``TRELLIS_COMB`` cells of the nextpnr utilization report. The overlay's first
routed run reached only 97.0 MHz on the pixel clock, because the path from the mask RAM output
through the 32-to-1 bit select went straight to the output register. The bit select now takes the
word from a register one stage later, which added one clock of video delay. The frame-number test
that keeps a good list past a bad, lost or dropped one added 21 LUTs and is now the core clock's
slowest path (932 LUTs, 128.2 and 280.0 MHz without it in the same run). Two overlays and two
capture paths use 2,966 LUTs and 10 block RAMs, against the plan's 1,800 LUTs and 4 block RAMs for
the overlays. The capture FIFOs are counted in the channel units' block budget.
