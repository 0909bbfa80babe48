Top-level verification
======================

The top-level testbench runs ``pdet_top`` in Verilator with a model of everything on the board
around it: the 25 MHz oscillator, two sensors on their own drifting clocks, the two SDRAM devices,
the vehicle controller's SPI host and two video monitors. A C++ harness drives the pins, follows
what the design does through a few observation points, and compares every result bit for bit with
the reference model (``model/``) on the same video and tree table. A check that finds no data to
compare fails, so a unit that is missing from the top level shows up as failed checks, never as
a pass.

Structure
---------

=====================================  ===========================================================
File                                   Contents
=====================================  ===========================================================
``tb/top/tb_top.sv``                   wrapper: ``pdet_top``, the SDRAM bus model at the pins,
                                       observers that report to the harness through DPI
``tb/top/main.cpp``                    options and case selection
``tb/top/bench.h``, ``bench.cpp``      event loop, pins, host port use, comparisons, figures
``tb/top/cases.cpp``                   the test cases
``tb/top/reference.cpp``               model results for each camera frame and table
``tb/top/selftest.cpp``                the ``harness`` case
``tb/top/find_taps.py``                finds the observation points in the elaborated design
``tb/top/run_cases.py``                runs cases, prints the final count
``tb/top/top.mk``                      make targets
``tb/models/ehxplll.v``                PLL model
``tb/models/ecp5_cells.v``             models of the other ECP5 cells the design instantiates
``tb/models/clock_source.h``           clocks with offset, drift and stops
``tb/models/sensor.*``                 sensor model
``tb/models/spi_host.*``               SPI host, mode 0
``tb/models/video_checker.*``          output video checker
``tb/sdram/``                          bus model of the two SDRAM devices, used as it is
=====================================  ===========================================================

The harness owns simulated time. Each step advances to the earliest of the next reference clock
edge, pixel clock edge, SPI edge, harness timer and event of the Verilated model, applies the pins
and evaluates the model once. The design is built with ``--timing`` because the PLL model makes its
clocks with delays.

Clocks and cell models
~~~~~~~~~~~~~~~~~~~~~~

The harness drives ``REF_CLK`` at 25 MHz with a fixed offset. The PLL model derives its outputs
from its own parameters and the measured reference period, as the device does: the VCO runs at
``CLKFB_DIV * CLKOP_DIV`` times the phase detector frequency, each output divides it, and
``CPHASE`` and ``FPHASE`` set the phase against ``CLKOP`` in whole and eighth VCO cycles. With the
settings of the top level this gives 90 MHz, 125 MHz and the 125 MHz copy 0.4 ns later. ``LOCK``
rises after 250 reference edges within 0.1 % of each other (10 us) and falls if the reference stops
for four periods. The model is compiled only with ``PDET_SIM_PLL`` defined, and the other cell
models (``ODDRX1F``, ``OFS1P3IX``, ``OFS1P3JX``, ``IFS1P3IX``, ``BB``, ``DP16KD``) only with
``PDET_SIM_CELLS``, so no other flow picks them up. They are written from the cell descriptions,
and no vendor cell library is used.

Each pixel clock runs at 74.25 MHz with an offset in ppm, a sinusoidal drift and a start time of
its own. A stopped clock keeps running inside its source, as a sensor behind a cut cable does, so
the stream resumes at the point it has reached when the pin follows again.

Sensor model
~~~~~~~~~~~~

The sensor model sends frames of a video file (two bytes a pixel, sidecar ``NAME.txt`` with
``width height frames camera``) with the timing of the interface guide. Its outputs change on the
falling edge of the pixel clock. HSYNC is high for the first clocks of every line and VSYNC for the
first five lines of every frame, and a frame starts when VSYNC falls. The sensor holds its outputs
low and abandons its frame while ``CAMn_RESET_N`` is low or ``CAMn_PWDN`` is high.

================  =========  ===========  ======  ======  ===========  ===========
Geometry          Line       Frame        HSYNC   DE      VSYNC        First DE
================  =========  ===========  ======  ======  ===========  ===========
1280 x 720        3300       750 lines    40      260     lines 0-4    line 25
320 x 256         1000       286 lines    12      78      lines 0-4    line 25
================  =========  ===========  ======  ======  ===========  ===========

The short geometry keeps 30 blanking lines and lines of 1000 pixel clocks, above the
3 x (320 + 2) core cycles (797 pixel clocks at 74.25 MHz) that the interface guide requires at that
width, so a frame lasts 3.852 ms. On command the model breaks one rule in a chosen frame: a short
line, a long line, a line without HSYNC, a frame without VSYNC, or a frame with fewer lines. The
harness stops a pixel clock for a given time.

A case may also set a VSYNC width in clocks instead of lines. The ``follow-fault`` and
``deep-share`` cases use 257 lines of 1000 clocks (3.461 ms a frame) with VSYNC high for the first
40 clocks of line 0 and the first DE at clock 78 of line 1, 1,078 clocks after VSYNC rises. Two
more faults follow a frame at once: extra lines at the line period with no VSYNC (the frame before
then ends with its last line, and the next VSYNC rises a given time after the last extra DE), and
a VSYNC of a few clocks a given time after the last DE of the frame before, with no line before the
next VSYNC. Each forms a frame of its own in the stream.

A capture frame start belongs to the sensor frame whose VSYNC fell last. The start word is seen at
the channel unit, behind the crossing FIFO, so when two VSYNCs fall within the 5,280 words of
that FIFO (a frame with no line) it belongs to the older of those frames that has no number yet.

Host port
~~~~~~~~~

The SPI host drives mode 0 at 6 MHz with the protocol and register map of the interface guide. It
samples MISO just before each rising edge and records how long MISO had been stable. The
``host port`` check fails if MISO ever changed more than 44.4 ns after SCLK fell. The harness
serves ``HOST_IRQ_N``: it reads and clears ``IRQ_STATUS``, reads a published list as a 16-byte
header and then header and boxes in one select, and reads ``ERROR`` after an error interrupt. At
the middle of every output frame it reads the mailbox header of that camera to learn which list
was drawn on the frame.

The cases that do not test the host's table path write the tree table through the table port of
``detect_engines`` (``tbl_wr_*``) at the core clock, which takes 23 us instead of the 49 ms that
2048 records need at 6 MHz. The ``table`` case loads over SPI.

SDRAM
~~~~~

The two devices of ``tb/sdram/`` are connected at the SDRAM pins and check every timing rule,
the refresh interval and bus contention. They see each device clock edge on the forwarded
``SDRAM_CLK`` and return read data 1.5 ns after their pins (the assumed board figure of the
clocking plan). The wrapper reads the words back from the devices for the pyramid comparison.

Observation points
------------------

``tb/top/find_taps.py`` reads the design that Verilator elaborates and finds each observation
point by the module that carries it. A point is used only if its module is instantiated and has
every signal below, so the testbench builds on a partly integrated top level. For modules with one
instance per camera, the two instance paths must differ in exactly one character, ``0`` for
camera 0 and ``1`` for camera 1 (``capture0`` and ``capture1``, or ``camera[0].units`` and
``camera[1].units``).

==================  ====================  ==================================================
Point               Module                Signals
==================  ====================  ==================================================
``SDRAM_PADS``      ``sdram_pads``        ``dq_release_q``, ``dq_out_q`` (required)
``CAPTURE_STREAM``  ``channel_unit``      ``cap_valid``, ``cap_ready``, ``cap_kind``,
                                          ``cap_data``
``OCTAVE_CELLS``    ``channel_unit``      ``sc_*``
``WINDOWS``         ``detect_engines``    ``win_*``, ``done_valid``, ``done_camera``,
                                          ``done_frame``
``CANDIDATES``      ``detect_engines``    ``cand_*``
``WINDOW_REPORT``   ``detect_engines``    ``report_*``, see below
``TABLE_PORT``      ``detect_engines``    ``tbl_wr_*``
``CLOSE``           ``candidate_unit``    ``close_*``
``LIST``            ``candidate_unit``    ``list_wr_*``, ``list_publish``, ``list_frame``,
                                          ``list_status``, ``list_overflow``,
                                          ``list_box_limit``, ``list_candidates``,
                                          ``list_boxes``
``SDRAM_CLIENTS``   ``sdram_pair``        ``c0_cmd_*``, ``c1_cmd_*``, ``sdram_reset_seen``
``REFRESH``         ``sdram_controller``  ``refresh_count``, used to add refreshes
``PIXEL_RESET``     ``capture_port``      ``camera_pclk_rst``, the reset of the camera's pixel
                                          logic
==================  ====================  ==================================================

No unit interface carries the score of a window, so ``detect_engines`` must provide the
following signals for simulation. They are plain internal signals that synthesis removes.

=================  =====  ========================================================
Signal             Width  Meaning
=================  =====  ========================================================
``report_valid``   1      one cycle for each window whose result is final
``report_camera``  1
``report_frame``   2      two low bits of the frame number (``FRAME_BITS``)
``report_scale``   4
``report_row``     8      window row in cells
``report_col``     9      window column in cells
``report_score``   28     signed score at the exit or after tree 2047
``report_exit``    12     tree at which the cascade test failed, 2048 if none did
=================  =====  ========================================================

The engines carry only the two low bits of the frame number on ``win_frame``, ``done_frame``,
``cand_frame`` and ``report_frame``. The wrapper passes each port's width to the harness, which
assigns such a value to the newest started frame of the camera with those bits, and for done
reports, scores and candidates to the newest one with windows in flight.

Windows abandoned by a flush are not reported. The wrapper also forces the top-level net
``core_reset_request`` for the ``resets`` case, and reads ``clk_capture`` and the four ``rst_*``
nets of ``pdet_top``.

Checks
------

Each check counts its comparisons. The harness prints every failure as it happens and a table at
the end, and a case passes when every check it expects has compared something and failed nothing.

==========================  ===================================================================
Check                       What is compared
==========================  ===================================================================
``host port``               identity and image size over SPI, MISO timing
``register access``         threshold and enable read back
``camera status``           both cameras leave ``LOST`` after their clocks start
``table load``              table index after 2048 records, ``TABLE_REJECTED`` clear
``frame numbering``         each capture frame start belongs to one sensor frame, numbers count
                            up by one or restart at 0
``capture``                 each frame ends good, or bad after a sensor fault
``octave cells``            every octave cell against the model, and the count of each frame
``pyramid cells``           every byte of every cell row of all ten scales in the SDRAM
                            devices, 20 us after the frame closes (padding must be 0)
``windows``                 every window of a good frame admitted once and done once, and every
                            window admitted for a partial frame done by its close
``window scores``           score and exit tree of every reported window
``window coverage``         every window of a good frame reported
``candidates``              each candidate is a window that passed with a score at or above
                            the threshold, clamped score, count per frame (for a partial frame,
                            the count the model gives on the windows the design reported)
``frame close``             close status against what the case expects
``published lists``         each list at the list write port against the model's list (boxes,
                            flags, candidate count), or empty with status bad or lost. The list
                            of a partial frame is compared with the model's candidate and
                            suppression rules applied to exactly the windows that were reported
``mailbox lists``           each list read over SPI, the same way, and its ``SEQUENCE`` against
                            the camera's count of lists at the list port since the core reset.
                            A good or partial list that is never read passes only if the
                            camera's next list replaced it within 1 us of its publish with no
                            mailbox read of that camera started in between, or while one read
                            held the mailbox from before its publish until the replacement
``list latency``            each good or partial list published within one frame period of its
                            frame's last line
``drawn list report``       the output frame number in the mailbox header names the frame
                            being output
``drawn list age``          the drawn list is one or two frames older than the output frame
``output video sync``       HSYNC, VSYNC and DE at the output equal the input a fixed number of
                            clocks earlier, at every clock
``video delay``             that delay is at most two lines
``output video pixels``     every pixel of every output frame equals the model's
                            ``draw_boxes`` of the list that the mailbox names, on the input frame
``host errors``             no ``ERROR`` bit the case does not expect
==========================  ===================================================================

The cases add ``refresh pressure``, ``lost camera``, ``reset access``, ``reset isolation``,
``table write rejected``, ``detection idle``, ``fetch rate``, ``harness self-test``, the checks
of the full-size cases and those of the table below. The harness also reports the video delay, the time from each frame's last line to its list
at the list port and in the mailbox, the list drawn on each output frame with its age, the feature
fetch rate while any window is in flight (two fetches for each tree the model says a reported
window evaluated), and the SDRAM words of each client.

Test cases
----------

Every case configures the design the same way: ``HOST_RESET_N`` for 2 us, identity read, table,
threshold of ``tests/cases/detection_thresholds.txt``, a close timer of one frame period less
1.37 ms (at least half a frame, 223,366 core cycles at 320 x 256), both box colors and all
interrupts, then the pixel clocks start and both cameras must leave ``LOST``. The frames that a
case expects to be detected are followed by two frames that only carry the last lists to the
video outputs.

============  =====================================================================  ===========
Case          What it does                                                           Covers
============  =====================================================================  ===========
``harness``   drives every comparison once with the model's value and once with one  all checks
              value changed, without simulating the design, and fails unless each
              passes the first and fails the second
``smoke``     320 x 256, two frames a camera, budget table, camera 0 at +50 ppm and  R5, R13
              camera 1 at -70 ppm with 25 ppm of drift, 123.4 us apart
``stalls``    as ``smoke`` with the reference at +30 ppm, cameras at -100 and +100   R1, R6
              ppm, an extra refresh every 0.3 to 4 us, and mailbox reads at 400 kHz
              that hold a camera's buffer for 400 us every 0.2 to 0.9 ms
``faults``    camera 0: a frame with three lines missing, a line without HSYNC and   R7, R9, D4
              a frame without VSYNC (frames 3, 5 and 7), each followed by normal
              frames. The cameras start 38.3 us apart, so the tails of both
              frames 1 share the engines. Camera 1: its clock cut for 2 ms in the
              first active lines of frame 2, at the first microsecond at which a
              window of frame 1 is in the engines (at most 20 lines in), then a
              short and a long line. Camera 1 must be flagged lost within two
              frames, frame 1 published good, frame 2 lost, the frames after
              recovery good, and camera 0 must lose nothing
``resets``    each domain reset alone in the middle of a frame: camera 0 and camera  R6, D3
              1 and the SDRAM through ``RESET_REQUEST``, the core by holding its
              request for 2 us. A select starts in the first core cycle after the
              core reset, and a pixel arrives on the first pixel clock after a
              camera's pixel logic leaves reset and must not be passed on before
              the next frame start. The frames after each reset must be good,
              every frame open at the SDRAM reset must close bad, and no SDRAM
              command may be granted while the SDRAM domain is in reset. A
              camera is reset after the mailbox header of its output frame has
              been read
``table``     runs detection on the table the block RAMs hold after configuration,   R8
              writes a record (rejected, index unchanged), disables detection,
              waits for ``DETECT_IDLE``, loads ``table_deep.tbl`` over SPI and
              checks the next frames against the model on the new table
``kept``      frame 2 of each camera shows the most boxes; camera 0's frame 3 has a  D9, D4
              short line (bad) and camera 1's domain is reset in the VSYNC after
              frame 2, so its new frame 0 is dropped. The host must read frame 2's
              list after the close that follows it and again as the previous list,
              read the close as ``CLOSE_FRAME`` and ``CLOSE_STATUS`` with its
              counter, and camera 0 must draw frame 2's list on output frame 4
``full``      1280 x 720, two frames a camera, budget table over SPI, and the fetch  R1, R12,
              rate while busy must reach 650 million a second                        R5, R13
============  =====================================================================  ===========

Eight more short cases cover the frames next to a sensor fault, the fault cause across resets and
the share of the engines with windows that outlast a band.

================  =================================================================  ======
Case              What it does                                                       Covers
================  =================================================================  ======
``follow-fault``  the timing above, a table of one record that ends every window at  R7
                  tree 0 (written over SPI) and a close timer of 90,000 cycles (1
                  ms). Camera 0 sends two lines after frame 1 at the line period
                  with no VSYNC, which rises 1,200 clocks after the second. Camera
                  1 pulses VSYNC for 3 clocks 30 to 230 clocks after the last DE of
                  frame 1 and raises it again 100 to 300 clocks later (drawn with
                  ``--seed``). Frames 0, 1, 4 and 5 of each camera must close good
                  within 600 us of their last line, frame 2 bad with
                  ``FAULT_CAUSE`` 4 and 5, frame 3 good or dropped, and the
                  counters must show no partial list
``cause-reset``   reads ``CAMERA_STATUS`` of both cameras (0x01) before their
                  clocks start. Camera 0's frame 1 has no HSYNC before line 40
                  (0x30, ``CLOSE_STATUS`` bad), then its clock stops for the rest
                  of the case. Once ``CAM0_LOST`` is set, the core is reset through
                  ``RESET_REQUEST`` and 25 us later both cameras must read 0x01.
                  Then ``HOST_RESET_N`` is pulsed for 2 us, and camera 0 must read
                  0x01 again
``deep-share``    the timing above, the budget table without cascade exits (every    D6
                  window runs 2048 trees), ``DET_THRESHOLD`` -2^23, a close timer
                  of 225,000 cycles and camera 1 1.17 ms behind camera 0, four
                  frames a camera, every frame partial. Of the windows scored in
                  frames 1 to 3 of both cameras, each camera must have 45 to 55%
``deep-share-X``  ``deep-share`` with camera 1 X ms behind camera 0 (0.5 to 2.5).     D6
                  The short cases are X = 0.9, 0.97, 1.4, 1.455 and 1.7
``return-share``  ``deep-share`` settings, camera 1 starting 1 ms after camera 0.    D6
                  Once camera 1's first list is published, its pixel clock stops
                  for 150 us at the start of active line 200 of the next frame it
                  starts (line 40 in ``return-share-early``); it is flagged lost,
                  comes back numbered from 0, and both cameras keep sending. Over
                  camera 1's first three frames back and camera 0's three frames
                  started in that time, every one closes partial and each camera
                  must have 45 to 55% of the windows given and of those scored.
                  ``return-share-X`` and ``return-share-early-X`` start camera 1
                  X ms after camera 0, and ``return-share-1.15`` is a short case
================  =================================================================  ======

==================  ==========================================================================
Check               What is compared
==================  ==========================================================================
``good close``      each good frame of ``follow-fault`` closes good within 600 us of its last
                    line (frames with nothing after them close after about 450 us)
``fault close``     the frame after the good one closes bad, and the one after that good or
                    dropped
``fault cause``     ``FAULT_CAUSE`` and ``LOST`` in ``CAMERA_STATUS`` after a bad frame and
                    after each reset
``list counters``   ``LISTS`` to ``DROPPED`` of each camera at the end of ``follow-fault``
``engine share``    the share of each camera in the windows scored in frames 1 to 3 of
                    ``deep-share`` and its offsets
``return share``    the shares given and scored over the frames of ``return-share`` above
==================  ==========================================================================

In ``deep-share`` every frame is open from its first band, about 2.5 ms after its start, until
its timer closes it 2.5 ms after its last line, so from frame 1 on both cameras have a band
waiting nearly all the time, and a fair choice gives their frames the same share. The engines
pass between the cameras by whole fills of 133 windows (0.75 ms), so a frame is given two or three
fills, and three frames of one camera may get one fill more than the other's. Frame control
starts no window that its frame's timer would flush (``doc/spec/sched.rst``, "Late and urgent
frames"), so every window given is scored.

The short cases use ``tests/cases/ci_cam0.yc`` and ``ci_cam1.yc``, and ``full`` uses the
full-size test scenes of ``tools/scenes/`` (``build/scenes/test_cam0.yc``).

Full-size cases
~~~~~~~~~~~~~~~

These cases run outside CI at the product's timing: 1280 x 720, 3300 clocks a line, 750 lines a
frame at 74.25 MHz (33.333 ms a frame), with the tables loaded through the table port. Each sends
its frames of the full-size test scenes from frame 0 on, followed by two frames that carry the
last lists. In the cases marked in phase, camera 1 sends its first frame 7.5 us after camera 0
and the cameras run at most 60 ppm apart, so the last lines of each frame pair stay within one
line (44.4 us) over the whole run. The limit table is a load case tuned on these very frames
("Synthetic scenes and tree tables"), so the boxes it gives say nothing about detection rates.

=================  ==========================================================================
Case               What it does
=================  ==========================================================================
``limit-inphase``  ``table_limit.tbl``, ten frames a camera, in phase (+30 and -30 ppm, camera 1
                   with 25 ppm of drift). Every frame must close good and match the model in
                   every check, and the fetch rate while busy must reach 650 million a second
``limit-phase``    the same with camera 1 started 0.37 frame periods after camera 0, at +50 and
                   -70 ppm with 25 ppm of drift
``budget-long``    as ``limit-inphase`` on ``table_budget.tbl``
``deep-full``      ``table_deep.tbl``, seven frames a camera, in phase. The first frames may
                   close good while the engines' backlog builds up, but once a camera closes a
                   frame partial every later frame of it must close partial, and at least four
                   frames a camera must. Every reported window must match the model, the lists
                   must be published on time and match the model on the windows that were
                   reported, every output pixel is compared, and the video sync must never slip
``cut-full``       ``table_budget.tbl``, nine frames a camera, in phase (+20 and -20 ppm, 10 ppm of
                   drift). Camera 1's clock stops in the middle of its frame 2 for 2.25 frame
                   periods (75 ms) and returns in frame 4. Camera 1 must be flagged lost within
                   two frame periods, frame 2 must close lost, frames 3 and 4 must not be
                   started, frame 5 must start numbered 0 and frames 5 to 8 must be good. No
                   list from before the cut may be drawn after it, and camera 0 must lose
                   nothing
=================  ==========================================================================

The full-size cases add these checks.

================  ==========================================================================
Check             What is compared
================  ==========================================================================
``camera phase``  the last lines of the two frames of each pair are at most one line apart
``tails meet``    each frame pair has a moment after both last lines with windows of both
                  frames in the engines
``camera share``  for each pair of partial frames, the windows admitted for the two cameras
                  differ by at most two of the largest bands (2 x 4,880 windows at 1280 x 720)
``recovery``      no frame of the lost camera is started while its clock is away, and the
                  first frame back is numbered 0 and closes good
``stale boxes``   each list drawn on the lost camera's video after the cut belongs to a frame
                  captured after the clock came back and before the output frame
================  ==========================================================================

The share bound follows from the band choice of the scheduler specification. While both cameras
have a band waiting, the camera given fewer windows is served, so the balance stays within one
band. The frames of a pair end at most a line apart, and in that line the engines admit far fewer
windows than a band holds. The ``stalls`` case
adds refreshes by holding the refresh counter of ``sdram_controller`` at zero for one cycle,
which is always legal for the devices. The design has no other input that may stall, so the
back-pressure of the case is the host holding a mailbox buffer while lists are published.

Running
-------

=========================  ================================================================
Target                     Result
=========================  ================================================================
``make tb-build``          the model library and ``build/tb/ci/Vtb_top`` (320 x 256)
``make tb-short``          ``harness``, ``smoke``, ``stalls``, ``faults``, ``resets``,
                           ``table``, ``kept``, ``follow-fault``, ``cause-reset``,
                           ``deep-share``, ``deep-share-0.9``, ``-0.97``, ``-1.4``,
                           ``-1.455``, ``-1.7``, ``return-share``, ``return-share-early``
                           and ``return-share-1.15``, six at a time, ending with
                           ``N passed, N failed``
``make tb-share-sweep``    ``deep-share-X`` at X = 0.9 to 1.7 ms in steps of 0.025 ms,
                           ``return-share-X`` in steps of 0.05 ms and
                           ``return-share-early-X`` in steps of 0.1 ms over the same
                           range, then ``build/tb/ci/share_sweep.txt``, a table of every
                           share figure made by ``tb/top/share_table.py``. It fails on a
                           figure outside 45 to 55% unless that case's check is in
                           ``tests/known_misses.txt``
``make tb-full``           the full-size scenes and ``build/tb/full/Vtb_top``, then ``full``
``make tb-limit-inphase``  one full-size case each, printing its figures and check table
``make tb-limit-phase``
``make tb-budget-long``
``make tb-deep-full``
``make tb-cut-full``
``make tb-long``           the five full-size cases, ``TB_JOBS`` (2) at a time
``make cdc-selftest-top``  every clock crossing of the synthesized image listed with its
                           kind, and five edited lists that must fail (in ``make test``)
``make cdc-routed-seeds``  every crossing of each ``make pnr-seeds`` route within its bound
``make cdc-plant-top``     the inventory failing on an unsynchronized crossing planted in a
                           copy of the RTL
=========================  ================================================================

Each full-size case takes one core. On a shared machine with four cases side by side a simulated
millisecond takes about 7 s, so a ten-frame case runs for about an hour.

The logs are in ``build/tb/ci/logs/``. To run one case by hand, start the binary from the
repository root, because the design reads its tables from there::

    build/tb/ci/Vtb_top --case faults --seed 3

=======================  ===================================================================
Option                   Meaning
=======================  ===================================================================
``--case NAME``          one of the cases above
``--cam0``, ``--cam1``   video files
``--table``              first table, ``--second-table`` the one the ``table`` case loads
``--thresholds``         threshold file
``--frames N``           frames a camera that must be detected
``--seed N``             random seed of ``stalls``
``--limit-ms T``         simulated time limit
``--line-total N``       sensor clocks a line, ``--frame-lines N`` lines a frame
``--table-load HOW``     ``spi``, ``port`` or ``none``
``--plant``              change one score, one pyramid byte and one box of the model's
                         results, so that the comparisons fail on a real run
=======================  ===================================================================

Choices where the specification leaves room
-------------------------------------------

* A core reset keeps the tree table, so the ``resets`` case sets the registers again after it
  but does not reload the table.
* A camera whose own domain is reset, or that waits for its clock monitor after a core reset,
  drives its video low (interface guide, "Reset behaviour"). The sync comparison skips that
  camera until its next frame, and until 1.2 ms and one frame after a core reset. It skips a
  lost camera from the cut until 3 ms after its clock returns.
* A camera reset clears the overlay's list and the drawn-list report, and the lines after it
  carry no box until the next frame. The pixel comparison uses the list that the header names for
  the lines completed before the camera's domain reset rises, and no box for the lines after it.
* A frame that the design cannot detect fully in a case (cut, reset, or with the power-up table)
  has no expected status, and its list is compared only if it is good.
* The pyramid of a frame is compared 20 us after its close (or its list, when the close is not
  observable). Two frames pass before its buffer is written again.
* Which windows a partial frame scored depends on when it was ended, so the harness records every
  window reported for the frame and applies the model's candidate collection, suppression and box
  limit to exactly those windows.
* For the pixel after a camera reset, the sensor model moves forward to the first pixel of the
  line it is sending or, past its pixels, of the next line. This cuts one line short in a frame
  that the reset has already ended, and no line is sent twice. The sync comparison skips that
  camera until the output repeats the next frame start.
* No request is placed on an SDRAM client port in the first cycle after an SDRAM reset. A request
  forced onto the writer's port was tried, but in Verilator 5.046 the released port net kept the
  forced value until its driver next changed, so the read was granted again every cycle. The reset
  bench of the SDRAM unit covers that access instead, with client models that drive their own
  requests and hold them across the end of ``sdram_rst`` (SDRAM pair controller specification,
  "Reset bench").

Results
-------

The first ``pdet_top`` held the clocks, resets and pads, with the units tied off. On it
``make tb-short`` built, ``harness`` passed and every other case failed with the host port not
answering (``host port: the identity register never read PDET over SPI within 2000.000 us``) and
no output frame seen. Each comparison was seen to fail on a corrupted input in the ``harness``
case.

The runs on the integrated design are recorded in "Top-level simulation runs" (``runs/``). On
commit 66ccf89 both limit cases closed every frame good and bit-exact and failed only on the fetch
rate, ``deep-full`` and ``cut-full`` passed, and the six short cases passed in 16.9 minutes two at
a time.
The ``harness`` case drives the checks of the full-size cases on made-up frame records, once right
and once wrong (``camera phase``, ``tails meet``, ``camera share``, ``recovery``, ``stale boxes``,
and the list and close of a partial frame). Both halves of the pixel access of ``reset access`` were
seen to fail in a copy of the harness that checked the first pixel clock after the reset request
instead of after the reset: camera 0 had no pixel on that clock, and camera 1 passed pixel words
of the frame still running.
