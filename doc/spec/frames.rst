Model checking of the buffer protocol and the ring
==================================================

Two Murphi models hold the frame control to the rules it needs. ``murphi/buffer_protocol.m``
models the ownership of the pyramid frame buffers by messages, and ``murphi/ring_pipeline.m``
models the ring admission and retirement of ``sched_ring`` cycle by cycle. Both are checked with
Rumur. ``make model`` runs both and fails on any error, a missing tool or a run longer than five
minutes, and ``make model-planted`` plants each bug of ``murphi/planted.txt`` in a copy of its
model and fails unless the run reports the expected error. Their runs are recorded in
``runs/murphi/README.rst``. The unit itself is described in ``sched.rst``.

Buffer protocol model
---------------------

The model contains one camera, its two buffers, the channel stream to the writer, the writer's
reports, the arbiter's command queue and the SDRAM, the band reader, the engines as a count of
windows in flight, the frame control and the close receiver. Pulses travel as messages on ordered
links, and a message that a state does not expect stops the run. The environment sends three
frames, loses the clock once and resets the SDRAM once, each at any point. The state graph is then
finite and has no cycles, so a state without successors other than the settled end is a deadlock.

It checks that no buffer is written for one frame while another frame reads it, that every write
goes to the frame that holds the buffer, that every frame closes once with all its windows done,
that no frame closes good or partial with windows scored on wrong cells, that the receiver gets
the closes in the order of the frame starts, and that every run ends with all buffers free. A
frame's close is sent in the step that closes it, unless the earlier frame of its camera has not
sent its own. It then waits and is sent in a later step, and its buffer is released only after
the send.

It leaves out the second camera, more than one cell row and band a frame, the disable sequence,
scale geometry, the share between cameras and dropped-frame closes. Buffers of the two cameras are
disjoint and meet only in the reader, the arbiter queue and the ring, which the ring model covers.
Level signals (``drop_buffer`` and the kills) reach their receivers without delay.

The model was written before ``detect_sched`` and follows the protocol, not the RTL. Its
counterexamples gave the rules below, and the table after them shows how the unit holds each one.

1. The writer could take the first row of a frame before the frame control had acted on its frame
   start. This is excluded by timing, because the first cell of a frame comes lines after its start
   word, and the model encodes that assumption.
2. After a lost clock, a row report of the lost frame could reach the frame control after its
   buffer was released. Frame numbers restart at 0 after recovery, so the report could be credited
   to a new frame with the same number. Reports for a buffer that no open frame of that number
   holds are ignored, and the drain time keeps the buffer from being taken while reports are on
   their way.
3. The close of a lost frame could still be queued when the recovered camera's frame 0 took the
   same buffer, so the receiver saw two open frames with one number. A buffer is released only
   after its close has been taken by the receiver.
4. Cells of a dropped or early-closed frame could still be in the writer when a later frame of the
   same parity took the buffer, after a run of short bad frames. The buffer is retaken only after a
   drain time.
5. Clearing the unsettled mark when the old frame reports ``frame_written`` released a buffer too
   early when a later frame of that parity had been dropped. Only the drain time clears the mark.
6. After an SDRAM reset, a read issued before the frame control saw ``sdram_reset_seen`` returned
   lost cells for a frame that the close timer then published as partial. ``port_up`` must stay low
   until the reset has been taken, and data read for a killed frame is never used.

====  ==========================================================  ==================  ============
Rule  How ``detect_sched`` holds it                               Case                Fault
====  ==========================================================  ==================  ============
1     Every event is registered once and acted on in the second   all cases           none
      cycle. ``drop_new_frame`` is set from the frame start of a
      frame that is not taken, and the testbench's first row of
      a frame comes 2,000 cycles after its start.
2     ``row_done`` and ``frame_written`` count only for an open   ``restart``         ``drain``
      buffer whose frame number matches, and the buffer stays
      unsettled for the drain time after its frame's capture
      ends.
3     A closed buffer is freed only once ``close_sent`` shows     ``relost``,         ``release``,
      that its close was taken. The closes of a camera leave in   ``overtake``        ``repeat``
      the order of its frame starts, so a dropped close follows
      the close of the earlier frame with its number.
4     A frame dropped, or killed before ``frame_written``, marks  ``short``,          ``drain``
      its buffer unsettled. The drain counter runs only while     ``restart``
      the camera captures no frame of that parity and
      ``port_up`` is high.
5     Only the drain counter clears ``unsettled``.                ``short``           none
6     The arbiter keeps ``port_up`` low from the reset until the  ``sdram``,          none
      memory is initialized again, about 200 us, and reads        ``reset_at_timer``
      granted before it fell end with error words. The unit
      kills every open frame two cycles after the pulse, the
      walker admits no window of a killed frame, and the reader
      never turns an error word into a cell.
====  ==========================================================  ==================  ============

Rule 3 differs from the model in form. The model's ``close_valid`` has no ready and is taken in
the cycle it is sent. The unit's close port has ``close_ready``, and the release waits for the
handshake instead, which gives the same order at the receiver. The model sends the closes in
frame order as the unit does, and its receiver stops the run on a close that overtakes an
earlier frame's.

Rule 3 also had to be extended, because the model sends no close for a dropped frame while the
unit does. After a camera restarts its numbering, a new frame 0 can be dropped because the old
frame 0 still holds the buffer. Its dropped close must not reach the candidate unit while the old
frame 0 still collects candidates, or the unit would end that frame with an empty list. The unit
first held such a dropped close at the head of a queue of drops shared by both cameras, while
buffer closes went ahead of every drop. That kept the numbers apart but not the order: a bad or
lost close could overtake the close of the camera's previous frame, and a drop waiting behind the
other camera's held head was overtaken by the close of its own camera's next frame. Both break
the candidate unit's rule that the closes of one camera come in frame order. Each camera now
queues one entry per frame start that opens or drops a frame and closes them strictly in that
order (``sched.rst``, "Close port"), which also keeps every dropped close behind the close of the
earlier frame with its number.

Rule 6 is held by the arbiter's contract (``sdram.rst``, "Reset behaviour"). The unit does not
gate ``port_up`` itself. A read that returned lost cells would still need a complete chunk of 47
or more rows in the ring before a window could use it, which takes far longer than the two cycles
in which the unit kills the frames.

The cases are in ``tb/sched/sched_tb.cpp``. ``short`` ends camera 0 frames 0 to 2 bad after
2.3% of their active time and starts each next frame 500 cycles later, while rows of the earlier
frames are still arriving and one write already offered to the arbiter is granted 1,000 cycles
late.
``restart`` resets camera 0 in frame 0 and starts a new frame 0 1,000 cycles after the reset,
with a late write of the old frame 0 still to come. ``relost`` loses both cameras in frame 1
while frame 0 is still open, with camera 0 back after 2,000 cycles and camera 1 after 20,000
cycles. Camera 1's closes are held from its loss until 20,000 cycles after its new frame 0
starts. ``reset_at_timer`` resets the SDRAM
two cycles before camera 0 frame 2's close timer fires, with a 30,000-cycle close timer so that
reads are in flight, and the ``sdram_reset_seen`` pulse 20 cycles after the reset.
``overtake`` loses camera 0 in frame 1 while frame 0 is open, so its new frame 0 is dropped and
its close must wait, and ends camera 1 frames 101 to 103 bad after 5% of their active time, so
frame 102 is dropped and frame 103 starts while that dropped close waits. With the shared drop
queue, frame 103 took the free buffer and closed bad at cycle 191,209, and the dropped close of
frame 102 followed at cycle 266,098 (``camera 1 frame 102 closed dropped after frame 103``). The
same RTL also failed ``lost`` and ``relost`` on the order check, where a lost close overtook the
good or partial close of the frame before it. Each new case checks that it met the situation it
was written for, and the testbench checks these rules on every case:

* a row is written only into a buffer that is free or held by its own frame
  (``write into a buffer owned by another frame``);
* a buffer is released and taken again only after the close of its frame has been taken;
* a dropped close never names a frame number that an open frame holds;
* every window, flush and buffer close belongs to the frame that holds the buffer.

The faults are the planted RTL faults of ``make sched-plant`` (see ``sched.rst``), each caught
by the check named above in the case of its row. ``drain`` takes a buffer without the drain time,
``release`` frees a closed buffer without waiting for the handshake, and ``repeat`` lets a
camera's oldest close entry be used again in the cycle in which it leaves the queue. Removing the SDRAM reset from the kill conditions was also tried
by hand: the ``sdram`` case fails on the ring cell check, and ``reset_at_timer`` does not, because
the read errors kill its open frames first.

Ring pipeline model
-------------------

The ring model follows ``sched_ring.v`` register by register, one rule firing per clock cycle. It
holds the two band slots, the allocation and retire pointers, the per-column window counts, closed
marks and registered free flags, the registered retire decision, the walker with its registered
column count, new-band, in-ring and second-chunk flags, the offered window and the one behind it,
the registered count and close updates, the start handshake, the registered ring limit and the
registered abort. From ``detect_sched.v`` it takes the output slice, the registered done reports,
the windows in flight of each buffer and the flush sequencer. The only bypass is the one the
specification states: a flush waits while any window of its frame is in the ring's window registers
or the slice.

The environment is the band reader, the engines, the scheduler and the kills. The reader takes a
started band, reads its chunks one at a time, waits until the ring limit covers a chunk, writes
its columns one a step and counts them ready after the last one. An abort stops it and ends the
band as aborted. The engines hold two windows, take the offered window when they choose, report
windows done in any order and answer a flush once none of its windows is left. The scheduler
offers the next band of a frame that is not killed as soon as there is room. One frame is killed
at any cycle of the run.

The run has a ring of 8 columns, 2-column windows and chunks, column numbers modulo 32, and three
bands in two buffers: band 0 of buffer 0 with 4 columns and 2 window rows, band 1 of buffer 1 and
band 2 of buffer 0 with 3 columns and 1 row each. Band 2 needs columns that band 0 must first
retire.

The model checks that no ring column is written while a window that reads it is held in the
ring, the slice or the engines, that every window is admitted once, in order and only on columns
that hold its band's cells, that a live band leaves the head slot only after its last window,
that no window of a flushed frame is admitted, queued or taken by the engines, that each column's
count equals the windows held with that first column, that the pointers stay in order, and that
every run finishes. An input is offered only when it changes something, and at most eight cycles
in a row pass in which neither an input nor a pipeline step moves the run on. A run that cannot
finish therefore ends in a state with no rule enabled, which Rumur reports as a deadlock.

It leaves out the disable hold (``buffer_hold``), read errors, the scale geometry, the overlap
of a chunk's reads with the previous chunk's writes, the scheduler's choice and its delays, a
second kill in one run, the cell data apart from a band and column tag per ring column, and
rings larger than 8 columns.

The walker's wait for the second chunk before window column 0 is in the model as a registered
flag, set when the band's ready columns pass one chunk or reach its width. The model found no
fault in ``sched_ring``. It also shows two terms that these properties do not need: the retirement term in the registered free flag, and the new-band flag after a band enters
an empty ring. Removing either leaves the model without an error. Both stay in the RTL.

Results
-------

==================  ==========  ======  ==============================
Model               States      Time    Result
==================  ==========  ======  ==============================
buffer_protocol     18,274,209  204 s   no error
ring_pipeline       434,259     31 s    no error
==================  ==========  ======  ==============================

The figures are from ``make model`` and ``make model-planted`` on commit aa15146, whose models are
those of commit d5e9597, with two threads on a machine with a load average of about 19 on 15 cores.
An earlier run of the buffer model took 189 s at a load of about 20. Before the closes were sent
in order, the buffer model had 14,966,835 states (136 s on a less loaded machine). A first version
of the order step, in which every close waited for a step of its own, had 23,640,024 states and
needed 568 s under a higher load, past the five-minute limit, so a close that waits for no earlier
frame is now sent in the step that closes it. The ring model had 457,560 states before the wait for
the second chunk and 350,646 before the retire decision was registered. Each planted bug of ``make
model-planted`` is found, the slowest after 111,986 states in 10 s:

===============  ================================================  =================================
Model            Planted bug                                       Reported
===============  ================================================  =================================
buffer_protocol  buffer taken without the drain time               write into a buffer owned by
                                                                   another frame
buffer_protocol  buffer released while the reader reads it         reader works on a frame that
                                                                   holds its buffer
ring_pipeline    columns free without waiting for their windows    ring column rewritten while in
                                                                   use
ring_pipeline    flush without waiting for the window registers    a flushed frame leaves the
                                                                   engines
ring_pipeline    flush that ignores the output slice               window reaches the engines after
                                                                   its frame's flush
ring_pipeline    tail columns closed one column late               deadlock
buffer_protocol  close sent while an earlier frame's close waits   close before the close of an
                                                                   earlier frame of its camera
ring_pipeline    retire decision that reads the retiring column    pointers in ring order
                 again
===============  ================================================  =================================
