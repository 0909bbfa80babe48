Top-level simulation runs
=========================

Full-size run on the budget table
---------------------------------

Command: ``make tb-full`` (Verilator, the ``full`` case of ``tb/top``), design at commit 8c9fb91.
Both cameras send 1280x720 frames at 74.25 MHz with 3300-clock lines and 750-line frames, the
budget table (``tests/cases/table_budget.tbl``, threshold 1986) is loaded over SPI, and the
sensors play the full-size test scenes of ``tools/scenes``. 218.2 ms were simulated in 984 s.

::

    tb: octave cells                     604808        0  pass
    tb: pyramid cells                         8        0  pass
    tb: window scores                   1035120        0  pass
    tb: candidates                          218        0  pass
    tb: published lists                       8        0  pass
    tb: mailbox lists                         8        0  pass
    tb: output video pixels                   8        0  pass
    tb: fetch rate                            1        1  FAIL
    tb:   camera 0 last line to list published: at most 2763.6 us over 4 frames
    tb:   camera 0 output frame 3 (capture 3) carries list 1, age 2
    tb:   fetch rate while any window is in flight: 608.2 million a second

Every channel cell, pyramid cell, window score, candidate, list and output pixel of four frames a
camera matched the reference model bit for bit. Each list reached the mailbox at most 2.76 ms
after its frame's last line, well inside the one-frame bound, and video left each camera 4 pixel
clocks after it arrived.

The fetch-rate check failed: 608.2 million fetches a second against the 650 million target.
The testbench measures over every cycle in which any window is in an engine, so the figure
includes the stretches in which the engines wait for the band reader while the frame is still
arriving; the cycle model, which starts with every band in memory, gives 667 million for the same
engines. The measured figure is the one that counts, and it stays listed as a miss until the band
reader and the ring keep the engines fed.

The list drawn on each output frame is two frames old (frame N carries the list of frame N - 2),
as the arithmetic in the specification's latency section predicts for a list completed 2.76 ms
after the last line, later than the vertical blanking.

Short cases at 320x256
----------------------

Command: ``make tb-short``, design at commit 12e3b8a. The smoke case matched every octave and
pyramid cell, window coverage, frame close, list latency and output pixel, but 32 of 32,896
window scores differed from the model by 12 to 24, all on windows that pass every tree, and the
same windows failed in the stalls, faults and resets cases. The CI scenes average about 45 trees a
window, so the engines' help unit is used far more there than in the full-size scenes, which
showed no mismatch. The resets case also failed one output-frame comparison after a camera-1
reset. Both are listed as known issues until fixed.

The score mismatch was in the testbench, not the design. The short cases load the table by
forcing the engines' table port, and in Verilator 5.046 a forced value follows its variable only
at the variable's next assignment, so record 2046 was written twice and record 2047 never. Every
window that passed all 2048 trees then missed its last leaf (12 or -24 in these scenes). The
loader now changes and forces each record at the falling edge and checks at every transfer that
the port carries the record it holds. With it, all six short cases pass on the same design.
