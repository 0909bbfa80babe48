Frame control next to faults and the engine share
=================================================

These runs cover three defects of release 1.0 (commit 8b84b2d) in frame control, the capture
status and the share of the engines between cameras. Each has a top-level case that fails on
release 1.0 and passes after the fix, and the share also has a case in the scheduler testbench.
The top-level cases run at 320 x 256 with lines of 1000 pixel clocks and 257 lines a frame
(3.461 ms), as ``doc/spec/verification.rst`` describes.

A good frame made partial by the fault after it
-----------------------------------------------

``follow-fault`` follows frame 1 of camera 0 with two lines and no VSYNC, and frame 1 of camera 1
with a 3-clock VSYNC 56 clocks after its last DE. On release 1.0 both good frames closed partial
when their 1 ms close timer ran out::

    tb: FAIL good close: camera 0 frame 1 closed partial 1006.4 us after its last line,
        expected good within 600 us
    tb: FAIL pyramid cells: camera 0 frame 1 buffer 1 scale 1 row 52 byte 240 (cell 24
        channel 0) never written, model bf (260 bytes differ)

Frame 3 has frame 1's parity and was not taken, and frame control then held ``drop_buffer`` high
for that whole buffer while frame 3 was captured, so the writer discarded frame 1's last cells of
the higher scales. ``drop_new_frame`` now refuses only frames that start on a stream while it is
set, from the untaken frame's start until the buffer opens again. With it, every good frame of
the case closes good 427 to 472 us after its last line, frame 2 closes bad with ``FAULT_CAUSE``
4 and 5, and frame 3 is dropped. The scheduler testbench's ``relost`` and ``overtake`` cases had
recorded the same loss after a camera's numbering restart (old frame 0 partial) and now close
that frame good. ``pyramid-test`` adds ``refuse_new`` and ``refuse_restart``, in which the held
frame sends 296 and 280 more cells after the refused frame has reached the writer.

FAULT_CAUSE after a reset with the clock stopped
------------------------------------------------

``cause-reset`` stops camera 0's pixel clock after a frame with no HSYNC before a line. On
release 1.0 the cause survived both a requested core reset and ``HOST_RESET_N``::

    tb: FAIL fault cause: camera 0 CAMERA_STATUS reads 0x31 in a read started 25.0 us after the
        core reset, expected 0x01

The core copy was cleared by the core reset alone and reloaded the pixel-side cause, which keeps
its value while the clock is stopped. It is now held at 0 through the camera's bridge reset, and
the case reads 0x01 after both resets.

Engine share with windows that outlast a band
---------------------------------------------

``deep-share`` scores every window with all 2048 trees of the budget table (no cascade exit),
with a close timer of 225,000 cycles and camera 1 1.17 ms behind camera 0. A scale-0 band of
1,040 windows then takes longer than a frame's whole scoring time. On release 1.0 the ring kept
a band at its head until the frame's timer killed it, and the balance only acted when a band
started::

    tb: FAIL engine share: frames 1 to 3: camera 0 scored 857 windows, camera 1 403
        (68.0% to camera 0), each camera must get 45 to 55%
    sched-test: FAIL at cycle 1442092: camera 0 was given 39.3% of the windows while every
        band outlasts the close timer, not 45 to 55%

The ring now cuts the head band when the other camera has been owed windows for a while and
hands the rest back to the scheduler. The share was tried in these steps on the working copy,
each with the top-level case at the 1.17 ms offset:

=============================================================  ===========================
Share rule                                                     Camera 0 share, frames 1-3
=============================================================  ===========================
release 1.0, no cut                                            68.0%
cut at a column boundary after 2^17 cycles (1.46 ms)           63.6%
the same after 2^16 cycles                                     42.8%
the same after 2^15 cycles                                     45.0%
wait of close_timer / 4, flush credit                          40.8%
wait of close_timer / 8, balance counted only while the other  45.9%
camera waits and never cleared, flush credit
wait of close_timer / 16, cut before the next window (final)   54.4%
=============================================================  ===========================

With a fixed wait the turns were too long for a 2.5 ms close time at 2^17 and too short for the
product's 32 ms at 2^15, so the wait is now a sixteenth of ``close_timer``: 14,062 cycles here and
2 ms with the reset value. Clearing the balance whenever a band started while only one camera had
work lost each camera's debt at every kill, so the balance now counts an admission only while the
other camera has a band waiting, and is never cleared. Waiting for the end of a window column
added up to 0.44 ms to each turn, so a cut now happens before the next window, and the rest starts
at that window's row.

With the final rule frames 1 to 4 of both cameras are each given 263 to 266 windows, but
a frame killed by its timer with its windows in the engines loses up to 133 of them unscored, and
whether that happens depends on the phase of the two cameras. The windows of a flushed frame are
given back to its camera's side of the balance, which evens this out over later frames but not
within the three frames that the check counts. With camera 1 0.9, 1.4 and 1.7 ms behind camera 0
instead of 1.17 ms, camera 0 had 50.0%, 54.4% and 40.6% of the scored windows: the last would fail
the check. This remains a known issue.

The scheduler testbench's ``deep_share`` case, with windows of 9,000 to 11,000 cycles in 24
engine slots, gives camera 0 50.1% of the windows given to frames 1 to 6, and ``share`` 51.0%.
Each cut re-reads the rest from its chunk: the ``deep_share`` case read 228,288 words and
admitted 1,959 windows with the final rule, against 63,840 words and 2,952 windows with
column-boundary cuts after a quarter of ``close_timer``. In that case the testbench's read port
(75% of commands taken, up to 30 cycles of latency) is slower than the product's, and the
top-level case admitted 3,691 windows in both versions.
