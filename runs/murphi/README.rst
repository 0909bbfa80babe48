Murphi model runs
=================

Buffer protocol model
---------------------

The buffer ownership model failed six times on its way to a clean run, each time on a
counterexample that showed a rule the plan had not stated. The writer could take a frame's first
row before the frame control had seen its start, a report of a lost frame could reach a buffer
already released, the close of a lost frame could be in flight when the recovered camera's frame
0 took the same buffer, cells of a dropped or early-closed frame could reach a buffer retaken by a
later frame of its parity, clearing that mark on the old frame's ``frame_written`` was too early,
and a read issued just after an SDRAM reset returned lost cells for a frame the timer then closed
as partial. ``doc/spec/frames.rst`` lists the rules that followed and how ``detect_sched`` holds
each one.

The first complete runs were far too large. With two rows and bands a frame, an unbounded
environment and every hand-off as a queued message, the verifier stopped after 149 million states
and 1,198 s on a counterexample. Bounding the environment, taking the pulses that have no ready
as immediate hand-offs, and marking a released buffer's cells invalid brought four frames to 76
million states and 623 s with no error, still past the five-minute limit. The committed model
sends three frames, which keeps every counterexample above reachable.

=====================================================  ============  ==========  ==========
Buffer model run                                       States        Time        Result
=====================================================  ============  ==========  ==========
2 rows, unbounded environment, queued closes           148,903,348   1,198 s     error found
1 row, 4 frames, hand-offs, invalid cells on release   75,957,520    623 s       no error,
                                                                                 too long
1 row, 3 frames (committed)                            14,966,835    136 s       no error
=====================================================  ============  ==========  ==========

Ring pipeline model
-------------------

The earlier ring model followed a band table with four pointers from a design that is not in the
image, so it said nothing about ``sched_ring``. It was rewritten to follow ``sched_ring.v``
register by register, with the output slice, done register, window counts and flush sequencer of
``detect_sched.v``.

The first complete run kept a liveness property ("every run can finish"), a scheduler and a flush
answer that could each wait, and a 5-column first band. It was still searching after 300 s, with
1.22 million states explored and 170,000 in the queue. Letting the scheduler and the engines act
as soon as they can and narrowing the first band to 4 columns brought the search to 1.27 million
states in 128 s, but Rumur then proved the liveness constraints at about 1,300 a second and had
1.18 million left at 300 s. The liveness property was therefore replaced by a deadlock check:
inputs are offered only when they change something, at most eight cycles in a row may pass
without progress, and a state with no rule enabled is reported. The first run of that check
stopped on a false deadlock, a retirement run of six columns that counted as quiet cycles.
Retirements and the other pipeline steps now count as progress. One frame is killed per run.

One error came from the model itself: it took the column of a count update after the walker had
moved to the next column, and the invariant on the column counts failed. After that fix the
model passed with no error in ``sched_ring``.

=====================================================  ============  ==========  ==========
Ring model run                                         States        Time        Result
=====================================================  ============  ==========  ==========
liveness, waiting scheduler and flush answer           1,220,000     300 s       cut while
                                                       explored                  searching
liveness, eager scheduler and flush answer, 4 columns  1,266,288     300 s       cut while
                                                                                 proving
deadlock check, quiet cycles only without inputs       451,610       26 s        false
                                                                                 deadlock
deadlock check, pipeline steps count (committed)       457,560       28 s        no error
=====================================================  ============  ==========  ==========

Per-camera close order
----------------------

Closes of one camera now leave in frame-start order, whatever their status, so the buffer model
sends closes in frame order and stops a run in which a close overtakes an earlier one of its
camera (a seventh planted bug). The first version of that step queued every close, and the run
went past the five-minute limit. Sending a close in the same step when no earlier close of its
camera is waiting brought it back under. The ring model gained the rule that window column 0 of
a band waits for the band's second chunk.

=====================================================  ============  ==========  ==========
Run                                                    States        Time        Result
=====================================================  ============  ==========  ==========
buffer model, closes queued in frame order             23,640,024    568 s       no error,
                                                                                 too long
buffer model, close sent in the same step (committed)  18,274,209    189 s       no error
ring model, column 0 waits for the second chunk        350,646       23 s        no error
=====================================================  ============  ==========  ==========

These runs were made under a machine load of about 30, so their times are longer than an idle run
would give. ``make model-planted`` caught all seven planted bugs.

Removing the retirement term from the registered free flag, or the new-band flag after a band
enters an empty ring, also leaves the model without an error. Both terms stay in the RTL.

Reports
-------

Lines from ``make model`` (two threads)::

    model: buffer_protocol passed, 14966835 states, 76260979 rules fired in 136s., 136 s
    model: ring_pipeline passed, 457560 states, 2358767 rules fired in 28s., 28 s

and from ``make model-planted``::

    model: planted_buffer_protocol failed as planted: write into a buffer owned by another frame
    model: planted_buffer_protocol failed as planted: reader works on a frame that holds its buffer
    model: planted_ring_pipeline failed as planted: ring column rewritten while in use
    model: planted_ring_pipeline failed as planted: a flushed frame leaves the engines
    model: planted_ring_pipeline failed as planted: window reaches the engines after its frame's flush
    model: planted_ring_pipeline failed as planted: deadlock

Unchecked: the second camera, the disable sequence, dropped-frame closes and more than one row a
frame in the buffer model. In the ring model, the disable hold, read errors, a second kill in one
run, overlapping chunks in the reader and rings above 8 columns. Rumur's liveness check was tried
on both models and dropped, because its proof took longer than the search.
