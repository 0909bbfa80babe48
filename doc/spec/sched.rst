Frame control and band scheduler
================================

``detect_sched`` owns the four pyramid frame buffers, decides when each camera frame is opened,
killed, closed and released, chooses the next band to read, and admits the windows of the band
being read to the engines once their 16 columns are in the window-cache ring. It contains the band
reader (``band_reader``, ``doc/spec/bands.rst``) and drives it through its start, ring limit and
abort ports. The unit runs in the core clock domain and is reset by ``rst_core``.

The RTL is in ``rtl/sched/``: ``detect_sched.v`` (frame control, close port, flush sequence),
``sched_pick.v`` (band tables and band choice) and ``sched_ring.v`` (band slots, window walker,
ring retirement). The testbench is ``tb/sched/`` and the make targets are in ``rtl/sched/sched.mk``.
The buffer ownership rules follow the protocol model ``murphi/buffer_protocol.m``, and the ring
follows ``murphi/ring_pipeline.m``. ``frames.rst`` lists the rules and how the unit holds each.

Ports
-----

=======================================  ======  =====  =====================================================
Port                                     Dir     Width  Meaning
=======================================  ======  =====  =====================================================
clk, rst                                 in      1      core clock and its synchronous reset
detect_enable                            in      1      detection enabled by the host
detect_idle                              out     1      disabled, every frame closed, engines and reader idle
close_timer                              in      24     core cycles from a frame's good end to its timer close
camera_rst                               in      2      core-side reset of each camera's crossing logic
cam_lost                                 in      2      pixel clock of each camera lost
frame_start, frame_end, frame_good       in      2      one-cycle events from the channel units
frame_number                             in      32     camera c in bits 16c+15..16c, valid with the events
channel_flush                            out     2      drop the frame in progress, to each channel unit
row_done_*                               in             writer report: camera, frame, scale, cell row
frame_written_*                          in             writer report: camera, frame
drop_buffer                              out     4      the writer discards cells for buffer b while bit b is set
drop_new_frame                           out     4      the writer discards every frame that starts on a stream
                                                        for buffer b while bit b is set
cmd_*, rdata*, port_up                   out/in         SDRAM arbiter client port 1, passed to the band reader
cmd_rst                                  in      1      copy of ``rst`` that gates only the reader's ``cmd_valid``
sdram_reset_seen                         in      1      one-cycle pulse after an SDRAM reset
cache_wr_*                               out/in         ring write port, passed from the band reader
win_*                                    out/in         window stream to the engines
done_valid, done_ring_col, done_camera,  in             one report per admitted window, at most one a cycle
done_frame
flush_valid, flush_camera, flush_frame   out            abandon the windows of one frame
flush_done, engines_idle                 in      1      from the engines
close_valid, close_ready, close_camera,  out/in         close of one frame to the candidate units
close_frame, close_status
counters                                 out     64     per camera 8-bit counts of dropped, partial, bad and
                                                        lost frames, camera 0 dropped in bits 7:0, camera 1
                                                        lost in bits 63:56, wrapping
=======================================  ======  =====  =====================================================

Every input event and report is registered once before it is used, so the unit reacts to a frame
start, a report or a done in the second cycle after it. The parameter ``DRAIN_BITS`` (16) sets the
drain time of an unsettled buffer, described below.

Frame buffers
-------------

Frame F of camera c uses buffer 2c + F[0]. Each buffer is in one of four states:

=======  ===================================================================================
State    Meaning
=======  ===================================================================================
free     no frame owns the buffer
open     a frame owns it and is being written, read and scored
killed   the frame was ended early or by the timer and is waiting for its windows to drain
closed   the close is sent or waiting, and the buffer is released when no read of it is left
=======  ===================================================================================

A frame start opens the buffer of its frame when detection is enabled, the buffer is free and the
buffer is settled. Otherwise the frame is not taken and the writer discards its cells. A frame that
is not taken while detection is enabled is counted as dropped and gets a close with status 4
(dropped), so the candidate unit publishes an empty list and the host counts it. A frame that
starts while detection is disabled is neither counted nor closed.

``drop_buffer`` bit b is low only while buffer b is open and not yet reported written.
``drop_new_frame`` bit b is set by a frame of that parity that is not taken and cleared when the
buffer opens. The writer decides at the first cell of each scale of a frame, so while the bit is set
every scale of a later frame is discarded whole, and the cells still owed to the frame held in the
buffer are written. Frame numbers cannot tell these apart, because a camera that returns from a
reset numbers from 0 again.

Normal operation
~~~~~~~~~~~~~~~~

A good frame end starts the buffer's close timer from ``close_timer``. The writer reports rows in
order for each scale, and band b of scale k becomes ready when row min(16b + 47, cells_h - 1) is
reported. The frame closes good when its end has arrived, the writer has reported it written,
every band of every scale has been read without error and admitted, and every admitted window has
been reported done. ``geometry.vh`` gives 42 bands a frame at 1280x720 and 8 at 320x256.

Band choice
~~~~~~~~~~~

The scheduler considers every open, not disabled buffer with a ready band that has not been
started. Within a camera the older frame goes first, then the smallest scale, then the band order.
When both cameras have a band waiting, the camera that has had less engine time is served. A
signed balance counts engine time in window-cycles: each cycle it adds the number of camera 0's
windows in the engines while camera 1 has a band waiting in the scheduler or behind the ring's
head, and subtracts the number of camera 1's windows in the engines while camera 0 has one
waiting, so only contended time is shared. A camera that runs alone owes nothing for it. The
windows of a flushed frame count as the engine time they held. When the balance is zero the
cameras alternate. With equal bands this is plain alternation, and with unequal bands it shares
engine time rather than bands.

The balance is 32 bits wide and saturates at its ends. The step is registered, and the balance's
sign and its comparison with the claim limit of "Late and urgent frames" are registered too, so the
choice and the ring act on a count two to three cycles old. Windows that take long are admitted in
bursts: once one camera's windows fill the engines, they end together about one latency later, and
the next fill goes to one camera. Counting engine time rather than admissions charges a fill
admitted while the other camera had nothing waiting for the time it holds the engines after that
camera's band is ready. The choice is pipelined over two cycles and is held off for three cycles
after each start.

A band whose windows take long can hold the head of the ring for longer than a frame, and the
balance only acts when a band starts. The ring therefore cuts the head band when the other camera
has been owed engine time for a sixteenth of ``close_timer``, and at least 4,096 cycles, and has a
band waiting in the scheduler or in the reader's slot, so the engines change hands several times
within a close time. The wait counts while the balance favours the other camera, whether or not
that camera has a band waiting, so a camera that falls behind while its next frame's first band is
not yet ready takes the engines as soon as that band is, at the next fill. The cut is made before
the next window, once the head band has admitted a window. The walker stops admitting, the reader
is aborted if it still reads the band, the remaining columns are skipped as for a killed band, and
the rest is handed back as (buffer, scale, band, first window column, first window row). A band of
the head's camera in the reader's slot is cut in the same cycle, before any of its windows, because
it would otherwise take the head next and keep the engines from the other camera. It is handed back
whole: a band that was itself a rest becomes its buffer's rest again, and any other band is taken
off its scale's count of started bands, so it is offered again in its place. The scheduler keeps
one rest per buffer and offers it before any other band of that buffer, and it holds its choice off
for three cycles after a cut, as after a start. A rest reads from the chunk holding its first
window column, the walker closes the columns before that column without windows, and that column
starts at the rest's first row. A cut band is not counted as done, so its frame closes good only
once the rest has been read and admitted. With the product's close timer (2,880,000 cycles) the
wait is 2 ms, and bands at the budget end well within it, so a cut only costs the re-read of at
most 64 columns where windows are so slow that the engines, not the reader, set the pace.

The second stage also looks up the band's width, window columns and last window row from its
scale and index, and registers them with the choice. The ring therefore loads a new band from
registers alone. When the ring looked the geometry up itself, synthesis merged the scale register
into the lookup table as its address register and moved it behind the table, which left the
choice logic, a route across the die and the table in one cycle (13.42 ns in the whole image).

Late and urgent frames
~~~~~~~~~~~~~~~~~~~~~~

When a frame's timer kills it, the windows of that frame still in the engines are flushed unscored.
With windows that take long, these are a whole engine fill (133 windows at 320x256 with 2048 trees
a window), and which camera loses them depends on the phase of its kills against the turns. So
the unit starts no window that could not be scored before its frame's timer fires, and gives a
frame that can take only one more fill the engines first.

It measures the window latency as the cycles from the admission of a window in the first row of a
ring column to the first done report of that column. No other window of the column can be in the
engines at that admission, since the column was retired before its band took it. One sample runs
at a time, a new one starts at the next such admission after it ends, and a flush ends a sample
without a result. A frame whose timer runs is **late** once the timer is at most the latency and
an eighth. A late frame is not eligible for a band, the ring skips the rest of its bands as for a
killed frame, and neither the skipped bands nor a band of it in the reader's slot count as
waiting. Skipped bands are not counted done, so a late frame closes good only if its bands were
all done before; otherwise its timer closes it partial, normally with no window left to flush. A
band whose last window was admitted in the cycles before its frame became late, but which had not
yet left the head, is not counted done either.

A frame whose timer runs and that is not late is **urgent** once the timer is at most the late
limit plus one latency: a fill started now is scored, and a fill started after the current one ends
is not. When both cameras have a band waiting and the next band of only one of them belongs to an
urgent frame, the choice takes that camera unless the other camera is owed more than the **claim
limit**, half the engines' 128 home windows for one latency (64 times the latency, in
window-cycles). The ring cuts the head band at once, without the share wait, when the other camera
has an urgent band waiting, the head's frame is not urgent and the head's camera is owed no more
than the claim limit. An urgent head band is cut for the share only when the other camera's band is
urgent too or the other camera is owed more than the claim limit. The balance counts the urgent
windows as any other, so the other camera is owed them afterwards, and the claim limit keeps an
urgent frame from taking a fill from a camera that is owed more than half a fill already. While no
sample has ended the latency is 0, and no frame is late or urgent. The eighth is a margin for a
latency longer than the sample: a frame that would have admitted and scored its last windows within
that margin of its timer closes partial instead. Frames that complete well within their timer, as
at the budget with the product's timer, meet neither rule.

Ring admission and retirement
-----------------------------

Bands occupy the 64-column ring one after another in column order. The unit keeps two absolute
column counters, modulo 4096: the allocation pointer, where the next band starts, and the retire
pointer R, below which every column is free. A band of width w starting at absolute column S writes
band column c to ring column (S + c) mod 64, and the reader's ``ring_limit`` is
R + 64 - S, clipped to 0 .. w.

At most two bands are in the unit: the head band, whose windows are being admitted, and the
reader's band. A new band is started only when the reader has ended its last band and a slot is
free. The walker admits the head band's windows in column order, then row order, window column c
once ``cols_ready`` is at least c + 16, with ``win_ring_col`` = (S + c) mod 64 and
``win_ring_row`` the window row less 16b. After the last window of a column it marks the column
closed. The last 15 columns of a band start no window and are marked closed once written.

Window column 0 is the exception. It waits until ``cols_ready`` is above 16 or equals the band
width, that is until the reader has also written the band's second chunk. Every other window
column of the band needs that chunk, so column 0 alone would keep 16 windows in the engines for
the 980 cycles the reader spends on it (49 rows of 20 words) and nothing else. While a frame
arrives, most bands find the engines idle, and this wait takes about 0.9% of the busy time out of
the full-size run ("Fetch rate while a frame arrives" below).

The walker loads at most one window a cycle into two registers, the offered window and one behind
it, and loads only while the second is empty, so it never waits on ``win_ready`` in the same
cycle. The column count and the closed mark of each load are applied one cycle later, together,
and the walker ignores ``cols_ready`` for one cycle after a band enters the head slot.

The window stream leaves the unit through an output slice in ``detect_sched``: the offered window
on ``win_*`` and a spare register behind it, with the ready toward the ring taken from the spare's
flag. The engines are placed across the die from the ring, and the slice lets the placer split
that distance between two register stages. A window in the slice has already been counted in its
ring column, so the slice adds a cycle of latency and never changes which columns are held. The
other outputs toward the engines leave from registers already: ``flush_*`` from the flush
sequencer and ``cache_wr_*`` from the smoother's output register. A slice on ``cache_wr_*`` would
also have to carry the chunk end, because ``cols_ready`` may count a column only once its last
cell is in the ring.

Each ring column counts the windows whose first column it is, up when the walker loads a window
and down on each done report. The oldest column retires when it is closed and its count is zero.
A closed column with no window stays so until it retires, so this condition is registered per
column and can only be late. Retiring in order is enough, because a window that uses column j
starts at one of the columns j - 15 .. j, all of which retire before or with j.

The decision to retire is registered as well. It is taken from the free flag of the column at R,
or of column R + 1 while R retires, so columns still retire one a cycle. Each column retires one
cycle after its flag is set, and R, the ring limit and the walker's in-ring test move a cycle later
than before. When the decision was combinational, it ran from R through the 64-way flag select and
the comparison with the allocation pointer into the free flags and closed marks of every column,
eight LUTs in one cycle (12.45 ns in the whole image, seed 4 of the closing run).

Ending a frame early
--------------------

A frame is killed by a bad frame end, a frame start inside it, ``cam_lost`` or ``camera_rst`` while
it is being captured, an SDRAM reset, a band that ends with a read error or an abort, the close
timer, or the disable sequence. The status is lost for ``cam_lost``, bad for the others except
the timer and the disable, which give partial. ``camera_rst`` alone (a camera domain reset) gives
bad. A killed frame goes through these steps:

1. No band of it is started, the walker stops admitting its windows, and if the reader holds its
   band, ``abort`` is raised (registered, one cycle after the kill).
2. Once its windows are no longer in the window registers of the ring or the output slice,
   ``flush_valid`` is sent if any of its windows are in the engines. Flushes go one at a time,
   because ``flush_done`` names no frame.
3. When ``flush_done`` has arrived and every window is reported done, the close is queued.
4. The walker skips the killed band's remaining columns once the reader has ended it, marking each
   closed when its ring slot is free, so the retire pointer passes them.
5. After the close has been taken, the buffer is freed when no slot holds a band of it and the
   reader is not busy on it.

A frame that was killed before it was reported written leaves its buffer unsettled, because a write
command of it may still be offered to the arbiter. The buffer is settled again after 2^DRAIN_BITS
cycles with ``port_up`` high, counted from the end of that frame's capture. A dropped frame makes
its buffer unsettled in the same way. The drain of 65,536 cycles (0.73 ms) is far shorter than two
frame periods, but a frame of the same parity that starts within it is dropped, which happens when
faulty frames end at once at the next VSYNC.

Lost camera
~~~~~~~~~~~

``cam_lost`` or ``camera_rst`` ends the capture of the camera's current frame, which is killed as
lost (or bad without ``cam_lost``), and raises ``channel_flush`` for as long as either is high.
Frames of that camera whose end had already arrived are finished as usual, and the other camera is
not affected. After the camera returns, its frames are numbered from 0 again. A new frame 0 is
dropped if an older frame of the same parity still holds the buffer, and ``drop_new_frame`` keeps
its cells out of that buffer while the older frame's last cells are still written.

SDRAM reset
~~~~~~~~~~~

``sdram_reset_seen`` kills every open frame of both cameras as bad, including frames still being
written. Their later cells are discarded by the writer, and each camera writes again from its next
frame start.

Disable and idle
~~~~~~~~~~~~~~~~

While ``detect_enable`` is low every open buffer is marked stopped. No band of a stopped buffer is
started and no window of it is admitted. When every stopped buffer has no window in the engines,
all of them are killed as partial together, except a frame that is complete by then, which closes
good. ``detect_idle`` is set when detection is disabled, every buffer is free, the ring and the
reader are empty, the engines report idle and no close or flush is waiting. A frame is taken again
only at a frame start while ``detect_enable`` is high, so a new enable takes effect at each
camera's next frame start.

Close port
~~~~~~~~~~

Closes leave one at a time through a register held until ``close_ready``. The closes of each
camera leave in the order of its frame starts, whatever their status, because the candidate unit
ends a frame's collection when its close arrives. Each camera has a queue of eight entries, and
every frame start that opens or drops a frame while detection is enabled adds one, with the frame
number and a dropped flag. The oldest entry of a camera leaves when it is a drop, or when its
frame's buffer is closed. When both cameras have a close ready, camera 0 goes first.

A frame that opens a buffer always finds room, because at most two entries of a camera belong to
open buffers. A drop gets an entry only while fewer than six closes of its camera wait, so a drop
while six wait loses its close. That takes the close port blocked for six frame starts of the
camera.

The readiness of each camera's oldest entry is registered, together with the entry. It is held
low in the cycle in which that camera's close is issued, because the entry leaves the queue only
with that close. A close is therefore issued one cycle after its buffer closes at the earliest,
and two cycles after the previous close of its camera. ``counters`` count every kill by status in the cycle it happens and
every drop while enabled, including a drop whose close is lost.

The order also covers the frame numbering restart. After a camera numbers its frames from 0
again, a new frame 0 can be dropped because the old frame 0 still holds its buffer. Its dropped
close then follows the old frame's close, so the candidate unit never ends the old frame with it.

A bad, lost or dropped close can wait for the close of the camera's previous frame, which that
frame's close timer bounds. It is then issued two cycles after that close. The candidate unit takes
it once the earlier list is published and publishes an empty list at once, so both lists reach the
mailbox within one frame period of the earlier frame's last line. The earlier list is the mailbox's
newest for only a few cycles, however. The host reads the later list and can tell from ``SEQUENCE``
that it missed one, as the interface guide allows ("Mailbox"), and the overlay draws the later,
empty list. In the ``faults`` case of the top-level testbench, the good list of camera 1 frame 1
was replaced after 44 ns by the list of frame 2, which closed lost and was published about 537 us
after the clock cut (frame period 3,852 us).

Decisions
~~~~~~~~~

These points were left open by the unit interfaces and were decided here:

* Dropped frames are closed with status 4, which the candidate units and the host already accept.
* ``camera_rst`` without ``cam_lost`` closes the frame in capture as bad.
* A band of an open frame that ends aborted or with a read error makes the frame bad, since the
  protocol model treats an aborted band of an open frame as an error.
* Only the parity of ``done_frame`` is used. With ``done_camera`` it names the buffer.
* The share between cameras counts engine time, not bands, as described above, and a band that
  holds the head while the other camera is owed engine time is cut rather than waited for.
* Closes of a camera follow its frame starts, so a dropped, bad or lost close never overtakes
  the close of an earlier frame, and a dropped close after a numbering restart never reaches the
  candidate unit while the earlier frame with its number collects candidates.

Verification
------------

``make -f rtl/sched/sched.mk sched-test`` lints the unit with Verilator and Yosys for both
geometries, runs the planted faults and then the testbench cases below. The testbench
(``tb/sched/sched_tb.cpp``) drives ``detect_sched`` with the real band reader and models its
neighbours:

* a writer that writes random cells of every scale of each frame into a memory model in the
  pyramid memory map, one row report a cycle, with rows of later scales running a quarter of a
  frame period past the frame end, discarding a frame for good once its ``drop_buffer`` bit is seen,
  or its ``drop_new_frame`` bit at its first row of a scale;
* client port 1 with 75% command acceptance and 6 to 30 cycles of latency. An SDRAM reset loses
  the memory contents, and ``sdram_reset_seen`` and the fall of ``port_up`` follow it a few cycles
  later, as ``sdram.rst`` allows. Every read granted before the fall ends with error words;
* the ring, with 80% write acceptance;
* engines with 96 slots and random delays of 40 to 1,000 cycles, 1% of windows taking 2,000 to
  10,000 cycles, the window of the oldest ring column never left slower than the others, and
  flushes that report the frame's windows within 30 cycles;
* candidate units that take one close at a time per camera.

It checks every cell of every admitted window (16 columns by 32 rows) against ``smooth_cells`` of
the model, that no ring column is written while an admitted or offered window uses it, that every
window is admitted at most once and, for a good close, that every window of every band was
admitted, that a close comes after every done report of its frame and only with an allowed status,
that every close of a camera comes in the order of its frame starts, that no buffer is written while an
earlier frame holds it or a read of it is in flight, that no window is admitted after a flush, a
close or a disable, the counters, ``channel_flush``, ``detect_idle`` and the valid and ready rules of
every stream. After a disable, at most four windows (the ring's two window registers and the two of
the output slice) may still reach the engines. It also follows the buffer states of the unit and
checks the buffer rules of ``frames.rst``: a row is written only into a buffer that is free or held
by its own frame, a buffer is released and taken again only after its close has been taken, a
dropped close never names a frame number that an open frame holds, and every window, flush and
buffer close belongs to the frame that holds its buffer. Every run ends by disabling detection and
waiting for ``detect_idle``.

The 320x256 cases use a frame period of 160,000 cycles, so the band reads (31,810 words a camera
frame) load the read port to about 40%, close to the 54% of the product. The close timer is 85% of
the period and ``DRAIN_BITS`` is 12. The share wait is then 8,500 cycles, so bands are cut and
their rests read in the cases where both cameras contend for slow windows.

==============  ===============================================================================
Case            What it covers
==============  ===============================================================================
basic           four frames a camera, cameras a third of a period apart, all good
bad             camera 1 frame 2 ends bad half way through
lost            camera 1 lost just after frame 2 starts, while frame 1 is still being scored,
                then back after 40,000 cycles with frames numbered from 0
camreset        ``camera_rst`` alone for 40 cycles in camera 0 frame 1
sdram           SDRAM reset in camera 0 frame 2, port down for 3,000 cycles, reads in flight fail
timer           close timer of 1,500 cycles, every frame closes partial
disable         detection disabled in camera 0 frame 1 and enabled again before frame 4
drop            camera 0 closes held from frame 1 to frame 3, so later frames are dropped
share           eight frames a camera half a period apart, engines at about half the budget
deep_share      eight frames a camera a third of a period apart, 24 engine slots and windows of
                9,000 to 11,000 cycles, so a scale-0 band outlasts the close timer. Every frame
                is partial, and of the windows given to frames 1 to 6 of both cameras each
                camera must have 45 to 55%
slot_share      nine frames a camera, camera 1 84,000 cycles behind, 48 engine slots and windows
                of 9,000 to 11,000 cycles, so the reader ends a scale-0 band and the scheduler
                fills the reader's slot while the band holds the head; camera 1 lost in its
                frame 2 for 100,000 cycles, engines ten times faster from cycle 1,280,000. A
                camera owed more than eight windows of the longest delay in engine time (the
                testbench counts the balance as the unit does), with a ready band of a frame
                that is neither killed nor within 9/8 of the longest window delay of its timer
                (so not late),
                must be given a window within the share wait plus twice the longest window
                delay and a band read (35,600 cycles); the contended engine time after camera 1's
                return must be 45 to 55% to each camera, and a frame with a cut band must close good
short           camera 0 frames 0 to 2 end bad early, each next frame follows 500 cycles later
                while earlier rows still arrive and one write is granted 1,000 cycles late
restart         camera 0 reset in frame 0, a new frame 0 1,000 cycles later, a late write of the
                old frame 0 still to come
relost          both cameras lost in frame 1 while frame 0 is open, back after 2,000 and 20,000
                cycles with frames numbered from 0, camera 1's closes held over its return
reset_at_timer  SDRAM reset two cycles before a close timer fires, close timer 30,000 cycles,
                ``sdram_reset_seen`` 20 cycles after the reset
overtake        camera 0 lost in frame 1 while frame 0 is open, its new frame 0 dropped 3,020
                cycles later, camera 1 frames 101 to 103 ending bad after 5% of their active
                time with each next frame 1,000 cycles later, and later scales running half a
                period past the frame end, so camera 1 frame 103 starts while the dropped close
                of frame 102 waits
1280x720        basic, two frames a camera, period 1,500,000 cycles
==============  ===============================================================================

The reader withdraws an offered read command in the cycle after it stops on an abort or a read
error, as ``doc/spec/bands.rst`` states and the arbiter allows, so the testbench reads the
registered abort (``tb/sched/sched_tb.vlt``) and accepts a withdrawal only then.

All cases pass with seed 1 in ``make -f rtl/sched/sched.mk sched-test`` (2 min 20 s with the
builds). The sixteen 320x256 cases also pass with seeds 2 to 6. Some figures from the seed 1
logs:

==============  =================================================================================
Case            Result
==============  =================================================================================
basic           8 good closes, 32,896 windows, 218,032 words read
lost            frame 101 still open at the loss and closed good 4,805 cycles after it with all
                4,112 windows, frame 102 closed lost 182 cycles later, frames 0 to 2 after the
                return good
disable         the frame in capture closed partial 481 cycles after the disable, once the
                windows of camera 1's open frame were done, and that frame partial 3 cycles
                later, frames from frame 4 on good
drop            camera 0 frames 2 and 3 and camera 1 frame 102 dropped and closed with status 4
                once the close port was free, each after the closes of the frames before it,
                all others good
share           camera 0 14,284 and camera 1 14,077 windows (50.4%), all 16 frames partial, with
                bands cut and their rests read (320,288 words read)
short           camera 0 frames 0 and 1 bad, frames 2 and 3 dropped while a late row of the frame
                two before was still to come (it came at cycles 9,859 and 13,303), frame 4 and
                every camera 1 frame good
restart         old frame 0 bad, new frame 0 dropped 7 cycles after its start with the old
                frame's late row still to come at cycle 47,021, frames 1 to 3 good
relost          camera 0 old frame 0 good with its last rows written while the new frame 0 was
                captured into its parity, then its lost frame 1 and the new frame 0's dropped
                close. Camera 1 frame 100 good once its closes were no longer held, then its lost
                frame 101 and its dropped new frame 0, later frames good
reset_at_timer  camera 0 frame 2 partial with 4,112 windows, because its timer fired before the
                reset was taken, camera 1 frame 102 bad with 637 windows, all other frames
                partial
overtake        camera 0 frame 0 good, frame 1 lost and the new frame 0 dropped, in that order.
                Camera 1 frame 100 good at cycle 218,005, then frame 101 bad and frames 102 to
                104 dropped, each within 400 cycles of the one before
deep_share      frames 1 to 6: camera 0 given 835 and camera 1 827 windows (50.2%), all 16 frames
                partial
slot_share      longest wait of an owed camera 31,276 cycles (bound 35,600), contended engine
                time after the return 51.1% to camera 0, camera 0 frame 7 good after a cut
1280x720        4 good closes, 517,560 windows, 2,212,632 words read
==============  =================================================================================

Before the close queues were added, the close check only held good and partial closes to frame
order. Checking every close, the previous RTL failed ``lost`` (``camera 1 frame 101 closed good
after frame 102``), ``relost`` and the new ``overtake`` case (``camera 1 frame 102 closed dropped
after frame 103``), and passed the other cases.

The testbench also follows the ring's retire decision, both pointers and the column free flags.
In every cycle the column at R, or at R + 1 while R retires, must retire in the next cycle exactly
when its free flag is set and it has been allocated, and R must move only by a retirement. Each
case reports how often the flag of the column after a retiring one rose in the retire cycle or in
the cycle after it, the case in which the registered decision reads the flag before it rises and
retires the column a cycle later. With seed 1, ``basic`` retired 4,136 columns with 4 and 3 such
rises and ``sdram`` 4,566 columns with 9 and 58.

Eight faults are planted by ``sched-plant`` in copies of the RTL or the expected data, and each
must be caught: one expected ring byte changed (caught by the ring cell check), ring columns
retired without waiting for their windows (caught by the column reuse check), a good close
without waiting for the done reports (caught by the close check), a buffer taken again without
the drain time (caught by the write check in ``short``), a camera's oldest close entry used again
in the cycle in which it leaves the queue (``repeat``, caught in ``basic`` by the check that a
close names the frame that holds its buffer, because the repeated close comes after the
release), a closed buffer released before its close is taken (caught by the buffer check in
``relost``), a ring that never retires two columns in a row (``pace``, caught in ``basic`` by
the retire check, which gives all of its first 40 failures, because the ring only runs slower)
and a share cut held while a band of the head's camera is in the reader's slot (``slot``, caught
in ``slot_share`` by the wait check, camera 1 owed 163.3 windows of 11,000 cycles and given
none for 35,601 cycles).
The third one is run with every scale ending at the frame end (``+tail=0``), because with the
later scales running on, the writer's report comes long after the last window is done
and the fault has no effect.

The cases ``short`` to ``reset_at_timer`` reproduce the counterexamples of the protocol model,
and ``overtake`` the overtaking close, as ``frames.rst`` describes.

Not run: a reset of the unit in mid-traffic, a four-state simulation, a coverage measurement and a
simulation with the real writer, arbiter and engines.

Fetch rate while a frame arrives
--------------------------------

The full-size top-level run (``make tb-full``) measures the fetch rate over every cycle in which a
window is in the engines, and it gave 607.6 million fetches a second against the 650 million of
``budgets.rst``. To find where the engines wait, the run was repeated with a copy of the
testbench wrapper that counts, in every core cycle with a window in flight, whether the engines
refused the offered window, took it, or were offered none and why. The copy is not kept in the
repository. Its counts for the four frames a camera of that run are below.

==============================================  ==========  ========
Core cycles with a window in the engines        Cycles      Share
==============================================  ==========  ========
all                                             6,887,805   100%
window offered and refused, engines full        5,022,752   72.9%
window offered and taken                        1,034,540   15.0%
no window, head band waits for ``cols_ready``   780,833     11.3%
no window, no band in the ring                  45,709      0.7%
no window, other                                3,971       0.1%
==============================================  ==========  ========

The loss is the walker waiting for the band reader. A second instrumented run counted the reader
itself. In the cycles in which the walker waited, the reader took 0.98 words a cycle from the
arbiter, its descriptor queue was full 79% of the time and 311 words were owed on average, so it
ran at its own ceiling of one word a cycle (then 0.667 cells a cycle, ``bands.rst``) with neither
the SDRAM pair nor the cache write port holding it back. A chunk of a full band holds 256 windows,
which the engines finish in about 1,700 cycles at the budget table's mean of 24.36 trees, but bands
whose windows leave after a few trees are finished in less than the 1,176 cycles the reader needs
for the chunk. In the other direction, while windows are deep, the reader waited on ``ring_limit``
for 36% of its busy time, because the 64-column ring holds only two chunks ahead of the walker. The
cycle model gives 651.4 million with the reader at 0.55 cells a cycle, but it starts with every
band in memory. While a frame arrives, most bands start with the engines idle and end with them
draining (the run counted 580 such starts), and the reader's ceiling is felt at the start and end
of each.

Holding window column 0 until the second chunk is in (see "Ring admission and retirement")
removed the stretches in which the engines held only that column's 16 windows. It does not make
the frame finish sooner, and it raised the measured rate by 5.3 million a second.

=========================================  =======================  =======================
Run                                        Before                   After
=========================================  =======================  =======================
``make tb-full``, table over SPI           607.6 M/s in 76.531 ms   612.9 M/s in 75.871 ms
table through the engines' port            607.6 M/s in 76.534 ms   613.1 M/s in 75.851 ms
=========================================  =======================  =======================

Every run scored the same 46,503,212 fetches and matched the model in every check except the
fetch rate. The second pair loads the tree table through the engines' table port
(``--table-load port``) instead of SPI, which saves the 49 ms of the SPI load. After the change,
the list of each frame reached the mailbox at most 2,760.0 us (camera 0) and 2,755.5 us (camera 1)
after its last line, against 2,763.6 and 2,768.2 us before, and each output frame still carried
the list of two frames before.

The reader needed more cells per word or more words per cycle. Three changes were open: keep the
boundary cells of each row of a chunk for the next chunk, a client port that delivers more than
one word a core cycle (the SDRAM pair peaks at 1.39), or a deeper ring so that the reader can run
ahead while windows are deep. The band reader now keeps the boundary cells (``bands.rst``,
"Boundary store"), which changes no other unit and raises its ceiling from 0.667 to 0.8 cells a
cycle.

=========================================  =======================  =======================
Run                                        Before the store         With the store
=========================================  =======================  =======================
``make tb-full``, table over SPI           612.9 M/s in 75.871 ms   615.5 M/s in 75.552 ms
=========================================  =======================  =======================

The run scored the same 46,503,212 fetches and passed every other check. The rate rose by only
2.4 million a second, so the same instrumented count was taken again, with the reader's state
added. It is not kept in the repository either.

==============================================  ==========  ========  ==========  ========
Core cycles with a window in the engines        Before      Share     With store  Share
==============================================  ==========  ========  ==========  ========
all                                             6,887,805   100%      6,799,716   100%
window offered and refused, engines full        5,022,752   72.9%     5,247,467   77.2%
window offered and taken                        1,034,540   15.0%     1,034,782   15.2%
no window, reader taking a word                                       381,803     5.6%
no window, reader waiting on ``ring_limit``                           76,088      1.1%
no window, reader idle and no band ready                              48,835      0.7%
no window, other                                                      10,741      0.2%
no window, all                                  830,513     12.1%     517,467     7.6%
==============================================  ==========  ========  ==========  ========

The stretches without a window fell by 38%, but most of the windows they held back now wait in
front of full engines, so the busy time fell by only 1.3%. The reader waited on ``ring_limit`` in
46.9% of its busy cycles, and in 5.6% of the engines' busy cycles no window was offered while the
reader was taking words. The remaining loss is therefore the depth of the ring. The reader
has spare rate on average but cannot store it ahead while windows are deep, and a faster client
port would not change that. The deeper ring is the change left open, and it reaches into the
window cache, the engines' 6-bit ring columns and the scheduler.

Timing and resources
--------------------

``make -f rtl/sched/sched.mk sched-timing`` synthesizes ``detect_sched`` with the band reader and
the 1280x720 geometry, fails on any Yosys warning, and places and routes it out of context at
120 MHz, a third above the 90 MHz core clock. LUTs are the ``TRELLIS_COMB`` cells of nextpnr.

==========================  ==========  =====  =====  =======  ======  ==========
Unit                        Fmax (MHz)  LUTs   FFs    LUT RAM  DP16KD  MULT18X18D
==========================  ==========  =====  =====  =======  ======  ==========
detect_sched with reader    133.14      7,180  3,259  58       2       0
registered retire decision  125.64      7,272  3,272  58       2       0
d5e9597, default seed       126.45      7,792  3,879  59       3       0
d5e9597, seed 1             131.96      7,792  3,879  59       3       0
d5e9597, seed 2             124.83      7,792  3,879  59       3       0
351ddc4, seed 1             129.90      8,275  4,328  59       3       0
351ddc4, seed 2             122.76      8,275  4,328  59       3       0
351ddc4, seed 3             124.24      8,275  4,328  59       3       0
==========================  ==========  =====  =====  =======  ======  ==========

The LUT RAM and the block RAMs belong to the band reader, whose boundary store adds the third. Synthesized without flattening
(``synth_ecp5 -nowidelut -noflatten``), the three modules of this unit take 3,308 LUT4 and 453
carry cells (``sched_ring`` 1,084 and 271, ``sched_pick`` 1,120 and 34, ``detect_sched`` 1,104 and
148) and 2,210 flip-flops. The 64 column counters, the band tables and the two close queues are
most of it.

The critical path is now inside the band reader, from the column register of the smoother's
vertical stage through a row-memory read and a channel sum (7.51 ns). Before the geometry moved
into the band choice and the close tests were registered, the unit reached 129.58 MHz with 7,056
LUTs and 3,003 flip-flops, and its critical path ran from a buffer's window count through the good
close and kill tests to ``close_wanted`` (7.72 ns). In the whole image the same tests had taken
10.74 to 11.07 ns. The close decision now reads only registered flags (``windows_idle``,
``bands_clear`` and ``timer_zero``, each set from the next value of its count), and a close is
issued from the registered head of a close queue.

The second row is commit 84ecf63 with the registered retire decision. Its critical path is the same
smoother path (7.96 ns). In its routed delays the longest path into the retire decision, from the
allocation pointer through the comparison with R, takes 6.00 ns, and no path into the free flags or
the closed marks reaches 6.0 ns.

The last three rows are commit d5e9597, which has the registered retire decision, the reset copy
for the reader's request (``cmd_rst``) and the band reader's boundary store. They come from ``make
-f rtl/sched/sched.mk sched-timing`` with nextpnr's default seed and with ``SCHED_SEED=1`` and
``SCHED_SEED=2``, run on commit aa15146, which leaves these sources as they were. The lowest figure,
124.83 MHz on seed 2, is 39% above the 90 MHz core clock and meets the 120 MHz target. On all three
seeds the critical path is the smoother path from its column register to its output register
(7.58 to 8.01 ns), and no path of the ring or of ``cmd_valid`` is the longest.

The rows of commit 351ddc4 add the band cut, the rests and the share changes (483 LUTs and 449
flip-flops more than at d5e9597). On all three seeds the critical path is again in the band reader, from the
smoother's column register or the unpacker's queue pointer (7.70 to 8.14 ns). The balance update,
which took 8.2 ns with the credit and the admission added in one cycle, now adds one registered
step and is not the longest path.

In the synthesized netlist the ring's ``slot_width`` registers are fed by the ``pick_width``
registers of ``sched_pick`` and the slot control alone, with no scale or share logic in front of
them, so the register between the band choice and the ring survives synthesis.
