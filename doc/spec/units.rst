Units and their interfaces
--------------------------

=========================  =====================================  ==========================
Unit                       RTL                                    Document
=========================  =====================================  ==========================
Top level, clocks, resets  ``rtl/top/``                           ``spec/clocks.rst``
Capture, clock monitor     ``rtl/capture/``                       ``spec/capture.rst``
Channel pipelines          ``rtl/channels/``                      ``spec/channels.rst``
Resamplers, writer         ``rtl/pyramid/``                       ``spec/pyramid.rst``
Frame control, scheduler,  ``rtl/sched/``                         ``spec/sched.rst``
ring admission
Band reader                ``rtl/bands/``                         ``spec/bands.rst``
Engines, crossbar, cache,  ``rtl/engines/``                       ``spec/engines.rst``
tree tables
Candidate units            ``rtl/candidates/``                    ``spec/candidates.rst``
SDRAM pair controller      ``rtl/sdram/``                         ``spec/sdram.rst``
Host port, mailbox         ``rtl/host/``                          ``spec/host.rst``
Overlay, video output      ``rtl/video/``                         ``spec/capture.rst``
=========================  =====================================  ==========================

The streams between units are listed below. All are in the core domain unless stated. Field
widths are for the product geometry.

Capture stream
~~~~~~~~~~~~~~

One per camera, from the capture FIFO to the channel unit. Frame numbers count up from 0 after
each capture reset and wrap at 16 bits.

=============  =====  ========================================================
Signal         Width  Meaning
=============  =====  ========================================================
cap_valid      1      word present
cap_ready      1      channel unit accepts
cap_kind       2      0 pixel, 1 frame start, 2 frame end good, 3 frame end bad
cap_data       16     pixel ``{Y, C}``, or the frame number with a frame start
cap_sol        1      first pixel of a line
=============  =====  ========================================================

A frame end bad follows a line that is too short or too long, a missing HSYNC or VSYNC, or too
many or too few lines. A lost pixel clock produces no word (the clock monitor reports it).

Scale cell stream
~~~~~~~~~~~~~~~~~

The channel unit sends octave cells (k = 0, 4, 8) to its camera's resampler group, which forwards
them and adds the seven resampled scales, so the writer sees one stream per camera with every
scale. Cells of one scale arrive in raster order. Scales interleave freely.

=============  =====  ========================================================
Signal         Width  Meaning
=============  =====  ========================================================
sc_valid       1      cell present
sc_ready       1      accepted
sc_frame       16     frame number
sc_scale       4      k
sc_row         8      cell row
sc_col         9      cell column
sc_data        80     ten channel bytes, L in bits 7:0 to O5 in bits 79:72
=============  =====  ========================================================

The channel unit also raises ``frame_start`` (camera, frame) when it takes a frame start word and
``frame_end`` (camera, frame, good or bad) when it takes a frame end word, one cycle each, to the
frame control.

Writer and frame control
~~~~~~~~~~~~~~~~~~~~~~~~

The writer writes a cell row of frame F of camera c into buffer ``2c + F[0]``. It reports
``row_done`` (camera, frame, scale, row) once the arbiter has granted the last write command of
that row, which makes the row readable under the ordering rule of the SDRAM arbiter, and
``frame_written`` (camera, frame) after the last row of every scale. The frame control drives
``drop_buffer[3:0]``: while bit b is set the writer discards cells addressed to buffer b.
``drop_new_frame[3:0]``: while bit b is set the writer discards every frame of buffer b's parity
that starts on a stream, so only the frame already held there is written.

Window cache write
~~~~~~~~~~~~~~~~~~

The band reader writes smoothed cells into the ring of the window cache. The ring has 64 columns
of 47 cell rows.

================  =====  ==============================================
Signal            Width  Meaning
================  =====  ==============================================
cache_wr_valid    1      cell present
cache_wr_ready    1      the cache takes it (on its fixed write schedule)
cache_wr_col      6      ring column
cache_wr_row      6      ring row, 0..46 (cell row minus the band's first)
cache_wr_data     80     ten smoothed channel bytes
================  =====  ==============================================

Windows
~~~~~~~

The scheduler admits windows to the engines in column order. A window's 16 columns are in the ring
before it is admitted.

================  =====  ==============================================
Signal            Width  Meaning
================  =====  ==============================================
win_valid         1      window present
win_ready         1      an engine takes it
win_camera        1
win_frame         2      two low bits of the frame number
win_scale         4
win_row           8      window row in cells
win_col           9      window column in cells
win_ring_col      6      ring column of the window's first cell column
win_ring_row      4      ring row of the window's first cell row
================  =====  ==============================================

The engines report every finished window with ``done_valid``, ``done_ring_col``, ``done_camera``
and ``done_frame`` (two bits), at most one a cycle, and only after the window's candidate, if any, has been
accepted by its candidate unit. ``flush_valid`` with ``flush_camera`` and ``flush_frame`` (two bits)
asks the engines to abandon every window of that frame. The engines and the candidate units carry
only the two low bits of the frame number. A camera has at most frames F and F + 1 in the engines,
and the candidate unit must tell F from F + 2, so two bits are enough. The scheduler keeps the
full number for the close and the mailbox. Each abandoned window is still reported done, and
``flush_done`` follows the last of them.

Candidates
~~~~~~~~~~

================  =====  ==============================================
Signal            Width  Meaning
================  =====  ==============================================
cand_valid        1
cand_ready        1
cand_camera       1
cand_frame        2      two low bits of the frame number
cand_scale        4
cand_row          8
cand_col          9
cand_score        24     signed, clamped
================  =====  ==============================================

The frame control closes a frame with ``close_valid``, ``close_camera``, ``close_frame`` and
``close_status`` (0 good, 1 partial, 2 bad, 3 lost) after every window of the frame has been
reported done, so every candidate of a frame reaches its unit before the close.

Lists
~~~~~

Each candidate unit writes its final list into the mailbox and into its camera's overlay through
one write port (``list_wr_valid``, ``list_wr_index`` 6 bits, ``list_wr_box`` 96 bits) and then
publishes it with ``list_publish`` carrying the camera, frame, status, flags, candidate count and
box count. A box is 96 bits: x [10:0], y [26:16], w [42:32], h [58:48], score [87:64] (signed),
scale [91:88], other bits zero.

Tree table write
~~~~~~~~~~~~~~~~

``tbl_wr_valid``, ``tbl_wr_ready``, ``tbl_wr_addr`` (11 bits) and ``tbl_wr_data`` (144 bits) write
one tree record into both table copies. The host port only issues writes while the detection idle
status is set.

.. include:: budgets.rst
.. include:: clocks.rst
.. include:: pins.rst
.. include:: floorplan.rst
.. include:: capture.rst
.. include:: channels.rst
.. include:: pyramid.rst
.. include:: sched.rst
.. include:: bands.rst
.. include:: frames.rst
.. include:: engines.rst
.. include:: candidates.rst
.. include:: sdram.rst
.. include:: host.rst
.. include:: scenes.rst
.. include:: model.rst
.. include:: verification.rst
.. include:: release.rst
.. include:: timing.rst
