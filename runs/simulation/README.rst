Top-level simulation runs
=========================

Release runs of commit 7dbab51
------------------------------

Commands: ``make tb-long TB_JOBS=5`` and ``make tb-full``, run by ``make release-runs`` in a clone of
commit 7dbab51 with an empty build folder, beside the four routes and the other release checks.
The cases are those of the release runs of commit 8b84b2d below.

=================  ======================  ===========  ========  ==================================
Case               Result                  Simulated    Wall      Failed checks
=================  ======================  ===========  ========  ==================================
``limit-inphase``  listed miss             435.5 ms     1,774 s   fetch rate 637.7 M/s (650)
``limit-phase``    listed miss             448.2 ms     1,834 s   fetch rate 637.7 M/s (650)
``budget-long``    listed miss             435.7 ms     1,795 s   fetch rate 615.6 M/s (650)
``deep-full``      pass                    335.1 ms     1,356 s   none
``cut-full``       pass                    402.4 ms     1,639 s   none
``full``           listed miss             218.2 ms     830 s     fetch rate 615.5 M/s (650)
=================  ======================  ===========  ========  ==================================

On the limit and budget tables every frame closed good and matched the model bit for bit, with
the same counts as on commit 8b84b2d (1,814,424 octave cells, 3,105,360 window scores, 814
candidates, 44 mailbox lists), lists reached the mailbox at most 5.05 ms after the last line, and
every good or partial list stayed readable for at least 65.9 ms. At the budget no band held the
head of the ring for the share wait of 2 ms, and the figures differ from those of 8b84b2d by at
most 0.2 million fetches a second. On the deep table both cameras closed frames 0 and 1 good and
frames 2 to 8 partial, each given 100,671 to 109,481 windows, all 1,954,216 reported window scores
matched the model, and lists reached the mailbox at most 31.99 ms after the last line. In
``cut-full`` camera 1 was flagged lost 232 us after its clock stopped, and camera 0 closed all 11
of its frames good.

Release runs of commit 8b84b2d
------------------------------

Commands: ``make tb-long TB_JOBS=5`` and ``make tb-full``, run by ``make release-runs`` in a clone of
commit 8b84b2d with an empty build folder, beside the four routes and the other release checks.
Each long case sends both cameras at 1280x720, 30 frames a second (3300 x 750 at 74.25 MHz), with
the offsets, drift and phase that "Top-level verification" gives for it.

=================  ======================  ===========  ========  ==================================
Case               Result                  Simulated    Wall      Failed checks
=================  ======================  ===========  ========  ==================================
``limit-inphase``  listed miss             435.1 ms     2,760 s   fetch rate 637.6 M/s (650)
``limit-phase``    listed miss             447.5 ms     2,788 s   fetch rate 637.8 M/s (650)
``budget-long``    listed miss             435.4 ms     2,716 s   fetch rate 615.4 M/s (650)
``deep-full``      pass                    335.1 ms     2,068 s   none
``cut-full``       pass                    402.1 ms     2,452 s   none
``full``           listed miss             218.2 ms     1,308 s   fetch rate 615.5 M/s (650)
=================  ======================  ===========  ========  ==================================

On the limit and budget tables every one of the twelve frames a camera closed good and matched the
model bit for bit: 1,814,424 octave cells, 3,105,360 window scores, 814 candidates, 44 mailbox
lists and every output pixel. Each good or partial list stayed readable in the mailbox for at
least 65.9 ms, two frame periods, and each camera's video left 4 pixel clocks after it arrived.

===========================================  =============  =============  =============
Last line to list published, at most         limit-inphase  limit-phase    budget-long
===========================================  =============  =============  =============
Camera 0                                     4.68 ms        4.45 ms        2.86 ms
Camera 1                                     5.02 ms        2.39 ms        2.79 ms
===========================================  =============  =============  =============

On the deep table both cameras closed frames 0 and 1 good and frames 2 to 8 partial, every one of
the 1,955,066 reported window scores matched the model, lists reached the mailbox at most 31.99 ms
after the last line (bound 33.33 ms), and the fetch rate was 665.6 million a second. In
``cut-full`` camera 1 was flagged lost 232 us after its clock stopped, came back at a frame start
without a reset and closed its following frames good, and camera 0 closed all 11 of its frames
good. ``make tb-full`` passed every check of four frames a camera on the budget table except the
fetch rate (604,808 octave cells, 1,035,120 window scores, 218 candidates).

The fetch rate is the only failed check and is listed in ``tests/known_misses.txt``. The band
reader's boundary store raised it from 634.2, 634.6 and 606.6 million a second on commit 84ecf63
(below); ``runs/bands/fetch_rate.rst`` traces what remains.

The same cases on commit a9f6b9e gave the same figures. Their first start in that release run
stopped at once, because ``tb-long`` and ``tb-full`` both built the full-size scenes and one of
them found the generator's binary busy; the release script now builds the scenes once before
them.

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

Long full-size cases on commit 84ecf63
--------------------------------------

Command: ``make tb-long`` (all five cases, side by side) on a clean export of commit 84ecf63, the
RTL of the closing place-and-route run, in a machine loaded with four routes and the release
checks. Each case sends both cameras at 1280x720, 30 frames a second (3300 x 750 at 74.25 MHz)
with offset and drift.

=================  =======================  ===========  ========  ============================
Case               Result                   Simulated    Wall      Failed checks
=================  =======================  ===========  ========  ============================
``limit-inphase``  listed miss              435.4 ms     2,440 s   fetch rate 634.2 M/s (650)
``limit-phase``    listed miss              447.2 ms     2,487 s   fetch rate 634.6 M/s (650)
``budget-long``    listed miss              435.7 ms     2,430 s   fetch rate 606.6 M/s (650)
``deep-full``      pass                     335.1 ms     1,892 s   none
``cut-full``       pass                     402.4 ms     2,224 s   none
=================  =======================  ===========  ========  ============================

On the limit table and the budget table, twelve frames a camera closed good, and all of them
matched the model: 1,814,424 octave cells, 3,105,360 window scores, 814 candidates, 24 published
lists, 24 mailbox lists and every output pixel. Each camera's video left 4 pixel clocks after it
arrived, and the list drawn on each output frame was two frames old.

===========================================  =============  =============  =============
Last line to list published, at most         limit-inphase  limit-phase    budget-long
===========================================  =============  =============  =============
Camera 0                                     4.86 ms        4.53 ms        3.04 ms
Camera 1                                     5.22 ms        2.47 ms        2.97 ms
===========================================  =============  =============  =============

On the deep table both cameras closed frames 0 and 1 good and frames 2 to 8 partial. Every one of
the 1,950,285 reported window scores matched the model, each partial list matched the model's
lists on exactly the reported windows, lists reached the mailbox at most 31.99 ms after the last
line (bound 33.33 ms), the video never slipped, the equal-share check passed on all seven partial
frame pairs, and the fetch rate was 664.4 million a second.

In ``cut-full``, camera 1's clock stopped in the middle of its frame 2 for 75 ms. The camera was
flagged lost 168 us after the cut, came back at a frame start without a reset and closed its
following frames good; no box from before the cut was drawn afterwards. Camera 0 closed all 11 of
its frames good and bit-exact.

The fetch rate is the only failed check, and it is listed in ``tests/known_misses.txt``, so the
three cases count as neither passed nor failed. The cause is the band reader's rate
(``doc/design_review.rst`` row D10).

Long full-size cases on commit 66ccf89
--------------------------------------

Commands: ``make tb-limit-inphase``, ``tb-limit-phase``, ``tb-deep-full``, ``tb-cut-full`` and
``tb-budget-long``, four at a time on a shared machine. The design is commit 66ccf89 with
uncommitted changes: the cases ran in an export of that commit (``git archive``) with this
change's testbench files, ``table_limit.tbl`` and its threshold file added, so the RTL is exactly
the committed one. ``limit-inphase``, ``limit-phase`` and ``cut-full`` ran on an earlier state of
those files, which differs only in the rule of ``deep-full``, the reset accesses and the latency
figure described below. Each case loads its table through the table port and sends frames 0 onward of
the full-size test scenes at 3300 x 750 clocks and 74.25 MHz, with the offsets, drift and phase
that "Top-level verification" gives for it.

=================  =======  ===========  ========  =======================================
Case               Result   Simulated    Wall      Failed checks
=================  =======  ===========  ========  =======================================
``limit-inphase``  fail     435.2 ms     3,363 s   fetch rate (636.7 million a second)
``limit-phase``    fail     447.5 ms     3,481 s   fetch rate (635.5 million a second)
``deep-full``      pass     335.1 ms     2,509 s   none
``cut-full``       pass     402.4 ms     3,017 s   none
``budget-long``    fail     435.7 ms     3,156 s   fetch rate (607.3 million a second)
=================  =======  ===========  ========  =======================================

On the limit table (30.10 to 31.85 trees a window) every frame of both cameras closed good, in
phase and 0.37 frame periods apart. All twelve frames a camera matched the model bit for bit:
1,814,424 octave cells, 24 pyramids, 3,105,360 window scores, 814 candidates, 24 published and 24
mailbox lists and 24 output frames, with 64.4 million output clocks compared for sync. The only
failed check is the fetch rate, which stays below the 650 million a second that the budget
assumes, although no frame was cut short by it.

===========================================  ==============  ==============  ==============
Figure                                       limit-inphase   limit-phase     bound
===========================================  ==============  ==============  ==============
camera 0 last line to list in the mailbox    4.88 ms         4.49 ms         33.33 ms
camera 1 last line to list in the mailbox    5.08 ms         2.44 ms         33.33 ms
video delay, both cameras                    4 clocks        4 clocks        6,600 clocks
age of the list drawn                        2 frames        2 frames        1 or 2
last lines of a frame pair apart             27.5 us         12,373 us       44.4 us in phase
fetch rate while any window is in flight     636.7 M/s       635.5 M/s       650 M/s
===========================================  ==============  ==============  ==============

``budget-long`` ran the same way on the budget table and also closed all twelve frames a camera
good and bit-exact, with lists in the mailbox at most 3.01 ms after the last line and the same
failed fetch rate (607.3 million a second). As in the earlier full-size run, the figure includes
the stretches in which the engines wait for bands while a frame arrives, and these weigh more on
the lighter table.

In ``limit-inphase`` each frame pair ended within 27.5 us, and windows of both cameras' frames were
in the engines together after both last lines in all ten pairs. The lists take about 2 ms longer
than on the budget table. The "last line to list read over SPI" line of these logs is up to 34 ms
because it counted the two frames that only carry the last lists, whose interrupts the harness no
longer serves. The harness now leaves those frames out of both latency figures.

The deep table (55 to 57 trees a window on these frames) closed frames 0 and 1 of both cameras
good, because the engines' backlog builds up over the first frames, and frames 2 to 8 partial.
Every one of the 1,954,631 reported windows matched the model, and each partial list matched the
model's list on exactly the windows that were reported. Lists reached the mailbox at most 32.0 ms
after the last line, the close timer of one frame period less 1.37 ms, and no output clock
slipped. The cameras were given 49.7% to 50.7% of the windows of each partial frame pair (camera
0 given 100,670 to 110,371 windows a frame), inside the bound of two 4,880-window bands.

::

    tb:   frame 3: camera 1 last line +15.5 us from camera 0's, windows 101781 and 102891 admitted, 101781 and 102766 reported, tails met in the engines
    tb:   fetch rate while any window is in flight: 665.4 million a second (213626132 fetches in 321.048 ms)

The first try of ``deep-full`` expected frames 1 to 4 partial and failed on frame 1 of both
cameras, which closed good. The case was wrong, not the design, and now allows good frames until a
camera's first partial frame and requires every later frame to be partial.

In ``cut-full``, camera 1's clock stopped 16.7 ms into its frame 2 for 75 ms. The camera was
flagged lost 168 us after the cut, its frame 2 closed lost, frames 3 and 4 were never started,
and frame 5 started numbered 0, 8.3 ms after the clock came back, and closed good. The first
list drawn on camera 1 after the cut was that of the new frame 0, and camera 0 lost nothing: its
eleven frames closed good and matched the model. Lists reached the mailbox at most 3.0 ms after
the last line on both cameras.

Not run: these cases on any later RTL, and ``tb-long`` as one target.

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

With the reset accesses added to the ``resets`` case (a pixel on the first pixel clock after each
camera's pixel logic leaves reset), ``make tb-short`` on the same export of commit 66ccf89 passed
all six cases in 1,012 s two at a time: harness 0 s, smoke 181 s, stalls 189 s, faults 337 s,
resets 408 s and table 494 s. An earlier try of the pixel access moved the sensor back to the
start of the line it was sending, which sent that line twice, and the output frame after the
camera 1 reset differed from the model in 39,509 pixels. The sensor now moves forward. A read
forced onto the writer's SDRAM port after the SDRAM reset was granted again every cycle once
released, because the released port net kept the forced value, so that access was dropped.
