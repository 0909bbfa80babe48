Murphi model runs
=================

The buffer ownership model failed six times on its way to a clean run, each time on a
counterexample that showed a rule the plan had not stated. The writer could take a frame's first
row before the frame control had seen its start, a report of a lost frame could reach a buffer
already released, the close of a lost frame could be in flight when the recovered camera's frame
0 took the same buffer, cells of a dropped or early-closed frame could reach a buffer retaken by a
later frame of its parity, clearing that mark on the old frame's ``frame_written`` was too early,
and a read issued just after an SDRAM reset returned lost cells for a frame the timer then closed
as partial. The fixes (the drain time, the close taken in the cycle it is sent, ignored stray
reports, ``port_up`` low until the reset is taken) are in the unit document, section "Model
checking".

The first complete runs were far too large. With two rows and bands a frame, an unbounded
environment and every hand-off as a queued message, the verifier stopped after 149 million states
and 1,198 s on a counterexample. Bounding the environment, taking the pulses that have no ready
as immediate hand-offs, and marking a released buffer's cells invalid brought four frames to 76
million states and 623 s with no error, still past the five-minute limit. The committed model
sends three frames, which keeps every counterexample above reachable: each planted bug in
``murphi/planted.txt`` is still found within a second.

The ring model passed at its first complete run. When the outstanding counts were moved from the
window load to the engines' take to shorten a timing path, the model was changed with the RTL,
gaining the check of the window register in the retirement condition, and passed again with the
same 196,025 states. Without that check it fails with ``ring column rewritten while in use``.

Lines from the reports (``make model``, two threads)::

    model: buffer_protocol passed, 14966835 states, 76260979 rules fired in 138s., 138 s
    model: ring_pipeline passed, 196025 states, 1791420 rules fired in 28s., 28 s

and from ``make model-planted``::

    model: planted_buffer_protocol failed as planted: write into a buffer owned by another frame
    model: planted_buffer_protocol failed as planted: reader works on a frame that holds its buffer
    model: planted_ring_pipeline failed as planted: pointers in ring order
    model: planted_ring_pipeline failed as planted: ring column rewritten while in use
    model: planted_ring_pipeline failed as planted: a flushed frame leaves the engines

=====================================================  ============  ==========  ==========
Buffer model run                                       States        Time        Result
=====================================================  ============  ==========  ==========
2 rows, unbounded environment, queued closes           148,903,348   1,198 s     error found
1 row, 4 frames, hand-offs, invalid cells on release   75,957,520    623 s       no error,
                                                                                 too long
1 row, 3 frames (committed)                            14,966,835    138 s       no error
=====================================================  ============  ==========  ==========

Unchecked: the second camera, the disable sequence and more than one row a frame in the buffer
model, and ring sizes above 8 columns in the ring model. The liveness check of Rumur was tried on
the buffer model and dropped, because proving it took longer than the search; the bounded
environment and the settled-end rule check deadlock instead.
