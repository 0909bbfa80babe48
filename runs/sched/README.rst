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
the check. This was a known issue of release 1.1, mended in the next section.

The scheduler testbench's ``deep_share`` case, with windows of 9,000 to 11,000 cycles in 24
engine slots, gives camera 0 50.1% of the windows given to frames 1 to 6, and ``share`` 51.0%.
Each cut re-reads the rest from its chunk: the ``deep_share`` case read 228,288 words and
admitted 1,959 windows with the final rule, against 63,840 words and 2,952 windows with
column-boundary cuts after a quarter of ``close_timer``. In that case the testbench's read port
(75% of commands taken, up to 30 cycles of latency) is slower than the product's, and the
top-level case admitted 3,691 windows in both versions.

The engine share while a band of the head's camera waits behind it
------------------------------------------------------------------

On release 1.1 (commit 7dbab51) the ring made no cut while a band of the head's camera sat in
the reader's slot behind the head, so that camera kept the engines until both bands ended or its
timer killed the frame. The slot gets such a band whenever the other camera has nothing ready at
the choice, at the start of each of its frames and after a flush credit. New cases, run on the
RTL of 7dbab51 with the testbenches of this fix::

    sched-test: FAIL at cycle 218548: camera 1 owed 161 windows with a band ready since cycle
        182947 and given none for 35601 cycles                            (slot_share)
    tb: FAIL return share: camera 0 scored 796 windows, camera 1 537 (59.7% to camera 0)
    tb: FAIL return share: camera 0 was given 906 windows, camera 1 666 (57.6% to camera 0)
    tb: FAIL return share: camera 0 scored 777 windows, camera 1 408 (65.6% to camera 0)
                                                                      (return-share-early)
    tb: FAIL engine share: frames 1 to 3: camera 0 scored 546 windows, camera 1 798
        (40.6% to camera 0)                                               (deep-share-1.7)

The first fix cuts a band of the head's camera in the reader's slot in the same cycle as the head
and hands it back whole. That mended the wait (``slot_share`` passes, longest wait 22,667 cycles
against 35,600) but not the scored share. A trace of the balance, the turns, the cuts, the kills
and the flush credits, from ``$display`` lines added to a copy of the RTL (not committed), showed
why: with windows of 2048 trees the eight engines finish their 133 windows together, so each turn
is one engine fill of about 0.75 ms. A timer kill flushes the fill in flight when it is the killed
frame's. With camera 1 1.7 ms behind, about two fills, both cameras' kills fell in camera 1's
turns, and each of its frames was given 266 windows and scored 137. The flush credit gave 130
windows back to camera 1, which shifts the balance by less than the 133 of one turn, so the turns
kept alternating. These rules were tried, each on the top-level cases (camera 0's share; given
and scored where both are checked; bounds 45 to 55%):

===================================================  ======  ======  ======  ======  ===========  ===========
Rule                                                 0.9 ms  1.17    1.4     1.7     return       return-early
===================================================  ======  ======  ======  ======  ===========  ===========
release 1.1                                          50.0    54.4    54.4    40.6    59.7 sc.     57.6 / 65.6
slot band cut and handed back                        .       .       .       .       54.5 sc.     57.6 given
the same, credit limited to counted admissions       50.0    54.4    54.4    59.7    53.8 / 50.8  53.8 / 51.0
the same, the other camera's admissions after a      .       .       .       59.5    .            .
flush also counted
the same with credit limit and that counting         .       .       .       .       56.7 given   .
credit limit and late frames                         pass    pass    pass    56.2    pass         pass
the same, alone admissions repay an owed camera      pass    38.3    pass    56.2    pass         pass
the same, a late frame's camera counted as waiting   pass    pass    pass    56.8    pass         pass
credit limit, late and urgent frames (final)         46.1    53.7    46.6    53.3    53.8 / 53.8  53.8 / 53.8
===================================================  ======  ======  ======  ======  ===========  ===========

A dot is a case not run with that rule, and "pass" a case that passed without its figure kept.
Late frames (``doc/spec/sched.rst``, "Late and urgent frames") stopped the flushes: in every run
since, no frame was killed with a window in the engines, and at 1.7 ms the windows scored in frames
1 to 3 rose from 1,340 to 1,800 (1,693 with the final rule). What remained was which camera got
the engines at a fill boundary: in the trace of the last rule but one, at 1.7 ms, camera 1's frame
2 could take one more fill before turning late, but camera 0, owed 39 windows, was given that fill,
so the frame scored one fill. Counting the windows
given while the other camera had nothing waiting, in either of two ways, did not help. Giving a
frame within one more fill of turning late the engines first did: each frame then takes its last
usable fill, and the balance still counts it. The final RTL was also run, in the traced copy with
more offsets added to the case table, at 1.0, 1.05, 1.3, 1.5 and 1.6 ms: camera 0 had 54.3, 53.8,
46.2, 54.2 and 53.2%. Since the engines pass by whole fills, three frames of one camera may get one
fill more than the other's, about 7.5% of the windows of three frames, so the figures lie near 46
or 54% rather than at 50%.

The scheduler testbench counts a frame as waiting only until its timer is 9/8 of the longest
window delay, since the unit stops offering a late frame; without that, ``slot_share`` counted
waits of the late frame's camera (46,702 cycles). ``sched-test`` passes all sixteen 320 x 256
cases on seeds 1 to 6 and catches all eight planted faults, including the slot fault (the cut term
with the slot condition restored). ``detect_sched`` alone at 120 MHz (``make sched-timing``)
routes at 129.40, 123.66 and 125.90 MHz on seeds 1 to 3; the worst path of seed 2 is in the band
smoother, which this fix does not change.

The engine share at every camera offset
---------------------------------------

Release 1.2 (commit ba19b0e) was checked at nine camera offsets. Swept from 0.9 to 1.7 ms in steps
of 0.025 ms (``make tb-share-sweep``), the same RTL gave camera 0 46.0 to 61.5% of the windows
scored in frames 1 to 3, with seven offsets outside 45 to 55%, and the return cases failed at seven
of 26 offsets (41.1 to 61.3%)::

    tb: FAIL engine share: frames 1 to 3: camera 0 scored 932 windows, camera 1 671 (58.1% to
        camera 0), each camera must get 45 to 55%                             (deep-share-0.97)
    tb: FAIL engine share: frames 1 to 3: camera 0 scored 931 windows, camera 1 668 (58.2% ...)
                                                                              (deep-share-1.455)
    tb: FAIL return share: camera 0 scored 1060 windows, camera 1 671 (61.2% to camera 0)
                                                                              (return-share-1.15)

A trace of the fills (``$display`` lines in a copy of the RTL, not committed) showed two causes.
The urgent rule gave a frame its last fill whatever the balance, so at these offsets it took the
fill that the balance owed the other camera. And the balance counted an admission only while the
other camera had a band waiting, so a fill of 133 windows admitted a few microseconds before the
other camera's first band was ready held the engines for 0.75 ms and was never counted. At 1.455 ms
that happened once a frame period: the balance rose from 122 to 632 windows in camera 1's favour
over frames 1 to 4, and camera 1 was never given them.

The balance now counts engine time: each cycle, the windows of one camera in the engines while
the other camera has a band waiting. The share wait counts while the balance favours the other
camera, so a camera that falls behind while its next frame's first band is not ready takes the
next fill once it is. An urgent frame goes first only while the other camera is owed no more than
half the engines for one latency (the claim limit), and the flush credit is gone, since a flushed
window counts as the engine time it held. These rules were tried on the sweep, each in the traced
copy (camera 0's share over the 33 offsets, and the return sweep where it was run):

=============================================================  ===========  =======  ===========
Rule                                                           Share        Outside  Return fails
=============================================================  ===========  =======  ===========
release 1.2: admissions, urgent first whatever the balance     46.0-61.5    7        7 of 26
admissions, no urgent rule                                     46.1-56.6    5        .
the same, share wait counted while the other is favoured       45.5-57.1    5        .
admissions, urgent within a claim of 64 windows, that wait     41.9-59.9    4        .
the same with an urgent limit of twice the late limit          41.1-61.0    9        .
admissions while the other camera has a frame open, within     40.1-58.1    2        .
512 windows, claim
admissions, uncounted windows in the engines counted when the  39.8-57.6    7        .
other camera starts to wait, claim, favoured wait
engine time, no urgent rule                                    37.7-53.1    10       .
the same, favoured wait                                        39.0-53.2    4        .
engine time, urgent first whatever the balance                 45.5-68.4    12       .
the same, favoured wait                                        39.2-61.3    6        .
engine time, claim limit (flush credit kept)                   45.1-53.9    0        2
the same, favoured wait                                        45.1-53.9    0        1
engine time, claim limit, urgent limit twice the late limit    45.1-53.3    0        4
engine time while the other camera has a frame open, within    45.5-54.4    0        22
512 latencies, claim, that urgent limit
engine time counted twice while only the other camera waits    43.3-54.5    4        .
engine time, claim limit, favoured wait, no credit             45.2-53.9    0        2
the same, balance held within 256 latencies                    38.5-57.1    3        2
the same, balance held within 1,024 latencies                  30.3-53.9    3        2
=============================================================  ===========  =======  ===========

A dot is a sweep not run with that rule. Counting admissions, in any of four ways, left at least
two offsets outside the bounds. Counting engine time without the claim limit lost a frame's last
fill at some offsets, and the urgent rule without it took fills from an owed camera again.

The rule chosen is the one before the last two rows: engine time, the claim limit, the share wait
counted while the other camera is favoured, and no flush credit (commit 5cc8364). On that RTL the
sweep gives camera 0 45.2 to 53.9% at all 33 offsets, ``deep-share-0.97`` 50.0% and
``deep-share-1.455`` 50.6%, ``return-share-1.15`` 49.8% of the windows given and scored, and the
return cases pass at 24 of 26 offsets. They miss at 1.50 ms
(camera 0 given and scored 791 windows, camera 1 1,012, 43.9%) and at 1.55 ms (1,014 and 800,
55.9%), which ``tests/known_misses.txt`` lists.

The figures lean towards camera 1, the later camera: 20 of the 33 offsets lie between 45.2 and
47.0%. An account of the engine time in a traced copy of the rule without the favoured wait, at
1.1 ms over about four frame periods, split by whether the other camera waited, shows why.
Contended time came out even (613 and 584 window latencies), but camera 1 used 637 window
latencies of the engines while camera 0 had nothing waiting, and camera 0 only 304 while camera 1
had nothing waiting. The last fill of a camera 1 frame, taken just before it turns late, runs on
into the stretch in which only camera 0 has bands. The balance charges camera 1 for it and repays
camera 0 in contended time, but it does not count the stretches in which only one camera waits,
so camera 1 keeps the larger share of those. Counting such time twice (the row "counted twice") and counting all time
in which the other camera has a frame open (the row "has a frame open") were tried; both missed
elsewhere.

Because the balance shares engine time, a camera whose windows take longer is given fewer of them.
In ``deep-full`` on the chosen rule, as on the same rule without the favoured wait, the first frame
pair to close partial gave camera 0 98,981 windows and camera 1 119,506, outside the long case's
bound of 9,760 apart, and each later pair gave camera 1 1,033 to 6,986 more (release 1.2: 49.7 to
50.3% of each pair). ``tests/known_misses.txt`` lists it. A copy that dropped a camera's claim
when its frame closed good gave the first pair 98,981 and 120,458, so the engine time counted while
frames 0 and 1 completed is not what sets it. Holding the balance within 256
latencies brought that pair to 109,481 and 108,655 but put three offsets of the sweep outside 45
to 55% (38.5% at 1.525 ms), and 1,024 latencies did too (30.3% at 1.575 ms). Neither bound is
built.
